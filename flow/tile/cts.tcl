# ==============================================================================
# cts.tcl : fit tile clock tree and hold repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/tile/config.tcl

read_libraries
open_stage $build_dir/detail_place.odb
read_constraints $sdc_file
free_test_inputs $test_ports clk
set_layout_rc $signal_layers $clock_layers
set_cell_choices

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The platform estimates clock wire at 51 ohm/um, while the tree is routed on
# M4 and M5 (19 ohm/um), so the estimate takes M5.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Clock buffers draw the most current of any cell, and a cluster of them
# midway between two straps sets the tile's static drop. Each is moved to
# within the reach of the nearest VDD strap, and legalized with the rest.
if {$clock_strap_reach > 0} {
  set block  [ord::get_db_block]
  set reach  [expr {round($clock_strap_reach * [$block getDefUnits])}]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $strap_layer} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set strap  [lindex $straps 0]
    foreach x $straps {
      if {abs($x - $centre) < abs($strap - $centre)} {
        set strap $x
      }
    }
    if {abs($centre - $strap) <= $reach} continue
    set target [expr {$centre > $strap ? $strap + $reach : $strap - $reach}]
    $inst setLocation [expr {[$box xMin] + $target - $centre}] [$box yMin]
    incr moved
  }
  puts "clock buffers moved toward the straps: $moved"
}

# Port budgets count from the mean register arrival, which only exists once
# the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $sdc_file
free_test_inputs $test_ports clk
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_timing $hold_margin
detailed_placement
global_connect

estimate_parasitics -placement
report_stage         $build_dir/cts.timing.rpt
report_clock_tree    $build_dir/cts.clock.rpt
report_design_area > $build_dir/cts.area.rpt
report_cell_usage  > $build_dir/cts.cells.rpt
report_vt_share      $build_dir/cts.vt.rpt

save_stage $build_dir/cts

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $build_dir/cts.legal.rpt}]} {
  record_failure "illegal placement, see $build_dir/cts.legal.rpt"
}
check_constraints $build_dir/cts.setup.rpt
check_supplies {VDD VSS} 1
finish_checks
