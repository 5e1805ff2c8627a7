# ==============================================================================
# cts.tcl : block clock tree and hold repair
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/top/config.tcl
source flow/top/chains.tcl
source flow/top/tree.tcl

read_libraries 1
read_tile_libraries
open_stage $build_dir/stitch.odb
read_constraints $sdc_file
set_layout_rc $signal_layers $clock_layers
set_cell_choices

# The platform estimates clock wire at 51 ohm/um, while the tree is routed on
# M4 and above (19 ohm/um or less), so the estimate takes M5.
set_wire_rc -clock -layer $clock_wire_layer

set block   [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]

# ------------------------------------------------------------------------------
# Sinks of clk
# ------------------------------------------------------------------------------

# The tiles get the planned arms, the SRAMs hang on the register tree once it
# is built, and the registers and clock gates get the tree builder's tree.
# Where the RTL gates an SRAM's clock, the gate hangs on the register tree
# in the SRAM's place, and its own clock net is built below.
set tile_pins  {}
set sram_pins  {}
set spine_pins {}
set sram_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    set gated_pin [gated_sram_pin $inst]
    if {$gated_pin ne ""} {
      lappend sram_gates [list $iterm $gated_pin]
    } else {
      lappend spine_pins $iterm
    }
  } elseif {[$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend tile_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $tile_pins $sram_pins $spine_pins {*}$sram_gates] {
  $iterm disconnect
}
puts "clk sinks: [llength $tile_pins] tiles, [llength $sram_pins] SRAMs, [llength $sram_gates] SRAM clock gates,\
  [llength $spine_pins] registers and gates"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# One trunk from the port on the south edge up the spine's centre line to the
# hub at the mid-height of the tile clock pins
set columns [lmap tiles [tile_columns] {
  lmap tile $tiles { list $tile [clock_pin $tile] {*}[pin_centre [clock_pin $tile]] }
}]
set pin_heights {}
foreach column $columns {
  foreach entry $column {
    lappend pin_heights [lindex $entry 3]
  }
}
set scale    [$block getDefUnits]
set middle   [expr {[[$block getDieArea] xMax] / 2.0 / $scale}]
set hub_y    [mean $pin_heights]
set south_y  [expr {[[$block getCoreArea] yMin] / double($scale)}]

set trunk_south  [place_clock_buffer clk_trunk_south_buffer $trunk_buffer $middle $south_y]
set trunk_middle [place_clock_buffer clk_trunk_middle_buffer $trunk_buffer $middle [expr {($south_y + $hub_y) / 2}]]
set hub          [place_clock_buffer clk_hub_buffer $trunk_buffer $middle $hub_y]
[$trunk_south findITerm A] connect $clk_net
drive_pins $trunk_south  clk_trunk_south  [list [$trunk_middle findITerm A]]
drive_pins $trunk_middle clk_trunk_middle [list [$hub findITerm A]]
set placed_buffers [list $trunk_south $trunk_middle $hub]

# ------------------------------------------------------------------------------
# Arms to the tile clock pins
# ------------------------------------------------------------------------------

# Each column has an arm node in its channel at the hub's height, which feeds
# one node for each pair of tiles at the pair's mid-height. Every node drives
# exactly two loads at mirrored distances.
set arm_inputs {}
foreach column $columns side {west east} {
  set pin_x  [lindex $column 0 2]
  set arm_x  [expr {$pin_x < $middle ? $pin_x + $channel / 2 : $pin_x - $channel / 2}]
  set arm    [place_clock_buffer clk_arm_${side}_buffer $trunk_buffer $arm_x $hub_y]
  lappend placed_buffers $arm
  lappend arm_inputs [$arm findITerm A]

  set pair_inputs {}
  foreach {south north} $column half {south north} {
    set pair_y [expr {([lindex $south 3] + [lindex $north 3]) / 2}]
    set node   [place_clock_buffer clk_arm_${side}_${half}_buffer $trunk_buffer $arm_x $pair_y]
    lappend placed_buffers $node
    lappend pair_inputs [$node findITerm A]
    drive_pins $node clk_arm_${side}_$half [list [lindex $south 1] [lindex $north 1]]
  }
  drive_pins $arm clk_arm_$side $pair_inputs
}

# ------------------------------------------------------------------------------
# Spine tree
# ------------------------------------------------------------------------------

# The spine root sits beside the hub. Delay buffers are added in front of it
# once the tree is built, to bring the registers to the tiles' port registers.
set spine_root [place_clock_buffer clk_spine_root $clock_root_buffer $middle $hub_y]
$spine_root setPlacementStatus PLACED
drive_pins $hub clk_hub [concat $arm_inputs [list [$spine_root findITerm A]]]
drive_pins $spine_root clk_spine $spine_pins

# Nets behind the spine's clock gates are built too, else they stay unbuffered
set sram_gate_insts [lmap entry $sram_gates { [lindex $entry 0] getInst }]
set tree_nets {clk_spine pclk}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gate_insts} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# ------------------------------------------------------------------------------
# Clock gates and SRAMs
# ------------------------------------------------------------------------------

# The gates move up to the spine root, where their own trees can be brought
# to the registers' arrival. Left on the leaves, the gated registers came
# about 200 ps after the others.
set spine_net [$block findNet clk_spine]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $spine_net
  lappend gates $inst
}

# Ungated leaf buffers of the spine tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [clock_source [$inst findITerm Y]] ne "clk"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] &&
        ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {!$registers} continue
  set gated 0
  set upstream [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $upstream ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$upstream getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set upstream [$input getNet]
  }
  if {!$gated} {
    lappend leaves [list $inst {*}[pin_centre [$inst findITerm Y]]]
  }
}
if {![llength $leaves]} {
  error "the spine tree has no ungated leaf for the SRAMs"
}

# Each SRAM clock pin (25 fF) gets a buffer of its own at the pin, beside the
# nearest leaf buffer and fed from the same net, so that it loads no leaf.
# A gated SRAM's gate stands beside that buffer and drives it, so that the
# buffer still drives the pin; the gate takes the leaf's net, or a net
# further up the tree ($sram_tap_levels), and is balanced below.
set sram_sinks [lmap pin $sram_pins { list $pin "" }]
foreach entry $sram_gates {
  lassign $entry gate_pin pin
  lappend sram_sinks [list $pin [$gate_pin getInst]]
}
set sram_buffers {}
set gated_srams  {}
foreach sink $sram_sinks {
  lassign $sink pin gate
  lassign [pin_centre $pin] x y
  set best ""
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance]
    }
  }
  set leaf   [lindex $best 0]
  set name   "clk_sram_[llength $sram_buffers]"
  set buffer [place_clock_buffer ${name}_buffer $sram_buffer $x $y]
  $buffer setPlacementStatus PLACED
  if {$gate eq ""} {
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  } else {
    set tap [tree_net_above [[$leaf findITerm A] getNet] $sram_tap_levels]
    lassign [$buffer getLocation] buffer_x buffer_y
    $gate setLocation $buffer_x $buffer_y
    $gate setOrient [$buffer getOrient]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $tap
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    lappend gated_srams [list $gate [get_pins "[[$pin getInst] getName]/clk"]]
    puts [format "%s: gate on %s" [$gate getName] [$tap getName]]
  }
  drive_pins $buffer $name [list $pin]
  lappend sram_buffers $buffer
  lappend placed_buffers $buffer
  puts [format "%s/clk beside %s, %.1f um away" [[$pin getInst] getName] [$leaf getName] [lindex $best 1]]
}

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which only exists once
# the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# The spine registers aim at the arrival of the tiles' port registers, which
# is the tile clock pin arrival plus the tile's own insertion.
set tile_clock_pins [lmap pin $tile_pins { get_pins "[[$pin getInst] getName]/clk" }]
set gated_groups    [lmap gate $gates { registers_behind [[$gate findITerm GCLK] getNet] }]
set gated_pins      [concat {*}$gated_groups]
set spine_clock_pins {}
foreach pin [registers_behind $spine_net] {
  if {$pin ni $gated_pins} {
    lappend spine_clock_pins $pin
  }
}

set tile_arrival   [mean [lmap pin $tile_clock_pins { get_property $pin arrival_max_rise }]]
set tile_slew      [mean [lmap pin $tile_clock_pins { get_property $pin slew_max_rise }]]
set tile_insertion [tile_clock_insertion [dict get $tile_libs ss] $tile_slew]
set target         [expr {$tile_arrival + $tile_insertion + $spine_clock_offset}]

set delays [add_clock_delay clk_spine_root/A $spine_clock_pins $target [list $middle $hub_y] clk_spine_delay]
set placed_buffers [concat $placed_buffers $delays]
puts [format "spine registers: %d delay buffers, %.1f ps against %.1f ps (tile pins %.1f + insertion %.1f)" \
  [llength $delays] [mean_arrival $spine_clock_pins] $target $tile_arrival $tile_insertion]

foreach gate $gates registers $gated_groups {
  set delays [add_clock_delay "[$gate getName]/CLK" $registers $target [pin_centre [$gate findITerm CLK]] clk_gate_delay]
  set placed_buffers [concat $placed_buffers $delays]
  puts [format "%s: %d registers, %d delay buffers, %.1f ps" [$gate getName] [llength $registers] \
    [llength $delays] [mean_arrival $registers]]
}

# Each gated SRAM's clock pin aims at the same target, later by
# $sram_clock_offset where the SRAM's paths call for it
foreach entry $gated_srams {
  lassign $entry gate pin
  set delays [add_clock_delay "[$gate getName]/CLK" [list $pin] [expr {$target + $sram_clock_offset}] \
    [pin_centre [$gate findITerm CLK]] clk_sram_delay]
  set placed_buffers [concat $placed_buffers $delays]
  set_dont_touch [get_cells [$gate getName]]
  puts [format "%s: %d delay buffers, %.1f ps at the SRAM" [$gate getName] [llength $delays] [mean_arrival [list $pin]]]
}

# The planned trunk, arms and delay buffers stay as built
foreach inst $placed_buffers {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin $build_dir/cts.shift.timing.rpt
buffer_bare_inputs $driver_cell $test_ports

detailed_placement
global_connect

estimate_parasitics -placement
report_stage         $build_dir/cts.timing.rpt
report_clock_tree    $build_dir/cts.clock.rpt
report_clock_plan    [clock_plan_groups] $build_dir/cts.tree.rpt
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
check_clock_plan [clock_plan_groups] $tile_pin_spread $insertion_limit
finish_checks
