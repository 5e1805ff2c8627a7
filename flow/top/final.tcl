# ==============================================================================
# final.tcl : block fill, extraction and final timing
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/top/config.tcl
source flow/top/chains.tcl
source flow/top/tree.tcl

read_libraries 1 $view_corners
read_tile_libraries $tile_view_libs
open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage $build_dir/final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/final.v

# Chains traced again after the tree and the repairs
set chains [trace_block_chains [port_bits scan_in*] [port_bits scan_out*] [read_tile_chains $tile_chains]]
write_chain_report $chains $build_dir/final.chains.rpt 0

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Failures are reported here and end the run after the reports
if {[catch {check_placement -verbose -report_file_name $build_dir/final.legal.rpt}]} {
  record_failure "illegal placement, see $build_dir/final.legal.rpt"
}
detailed_route -check_only -output_drc $build_dir/final.drc.rpt
set channel [open $build_dir/final.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} {
  record_failure "$violations routing violations, see $build_dir/final.drc.rpt"
}
set antennas [check_antennas -report_file $build_dir/final.antenna.rpt]
if {$antennas} {
  record_failure "$antennas antenna violations, see $build_dir/final.antenna.rpt"
}
check_supplies {VDD VSS} 1

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so every corner gets the same SPEF
extract_parasitics -ext_model_file $rcx_rules
foreach corner $view_corners {
  write_spef $build_dir/final.$corner.spef
}
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/final.$corner.spef
}

report_stage         $build_dir/final.timing.rpt
report_clock_tree    $build_dir/final.clock.rpt
report_clock_plan    [clock_plan_groups] $build_dir/final.tree.rpt
report_design_area > $build_dir/final.area.rpt
report_cell_usage  > $build_dir/final.cells.rpt
report_vt_share      $build_dir/final.vt.rpt
report_utilization   $build_dir/final.utilization.rpt
check_clock_plan     [clock_plan_groups] $tile_pin_spread $insertion_limit

finish_checks
