# ==============================================================================
# eco_sram_gates.tcl : SRAM clock gates on the routed block
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/top/config.tcl
source flow/top/tree.tcl

set gate_master ICGx1_ASAP7_75t_R

read_libraries 1
read_tile_libraries
open_stage $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set scale [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The fill is placed again by the final stage, at the same sites where the
# rows are unchanged
set cells [cell_states]
set nets  [net_states]
remove_fillers
set start_cells [cell_states]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Shift enable nets
# ------------------------------------------------------------------------------

# Every net that carries scan_en through buffers alone, so that each gate
# takes its test enable from the nearest one
set scan_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# Each gate goes in front of the SRAM's own clock buffer, on the tree net
# that fed the buffer, so that the buffer still drives the macro's 25 fF
# pin. Behind the buffer the gate would have to drive the pin itself, which
# put the macro 55 to 90 ps later in trials; in front, only the gate's own
# delay is added.
set master [[ord::get_db] findMaster $gate_master]
set gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set ram_name [$inst getName]
  if {![regsub {\.u_ram$} $ram_name {} wrapper]} {
    error "SRAM $ram_name is not a wrapper's u_ram"
  }

  set clock_pin [$inst findITerm clk]
  set buffer    [[driver_of [$clock_pin getNet]] getInst]
  set buffer_in [$buffer findITerm A]
  set tap       [$buffer_in getNet]
  $buffer setDoNotTouch 0
  $tap setDoNotTouch 0

  set gate [odb::dbInst_create $block $master $wrapper.u_clock_gate.u_icg]
  lassign [$buffer getLocation] x y
  $gate setOrient [$buffer getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set gated_net [odb::dbNet_create $block $wrapper.ram_clk]
  $gated_net setSigType CLOCK
  [$gate findITerm CLK] connect $tap
  [$gate findITerm GCLK] connect $gated_net
  $buffer_in disconnect
  $buffer_in connect $gated_net

  set enable_net [[$inst findITerm ce_in] getNet]
  [$gate findITerm ENA] connect $enable_net
  lassign [pin_centre $buffer_in] pin_x pin_y
  lassign [nearest_net $scan_nets $pin_x $pin_y] scan_net scan_distance
  [$gate findITerm SE] connect $scan_net

  lappend gates [list $gate $buffer $tap $enable_net $scan_net $scan_distance $clock_pin]
}

legalize_changed_cells $start_cells
global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set changes  [cell_changes $start_cells]
set rerouted [changed_nets $nets $changes]
destroy_wires $rerouted
route_changed_nets $build_dir/gates.route.drc.rpt $build_dir/gates.congestion.rpt
set rerouted [lsort -unique [concat $rerouted $eco_access_nets]]

foreach entry $gates {
  lassign $entry gate buffer
  $buffer setDoNotTouch 1
  [[$buffer findITerm A] getNet] setDoNotTouch 1
  set_dont_touch [get_cells [$gate getName]]
}

set violations [routing_violations $build_dir/gates.drc.rpt]
set antennas   [check_antennas -report_file $build_dir/gates.antenna.rpt]
if {$violations} {
  record_failure "$violations routing violations after the gates were routed, see $build_dir/gates.drc.rpt"
}
if {$antennas} {
  record_failure "$antennas antenna violations after the gates were routed, see $build_dir/gates.antenna.rpt"
}

# The repair stage reads this database under the routed stage's name
save_stage $build_dir/route

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $build_dir/gates.rpt w]
puts $channel [format "%-46s %-20s %7s %7s  %-24s %-9s %s" gate location_um ram_um buffer_um clock_net enable_net test_enable_net]
foreach entry $gates {
  lassign $entry gate buffer tap enable_net scan_net scan_distance clock_pin
  lassign [$gate getLocation] x y
  lassign [pin_centre [$gate findITerm GCLK]] gate_x gate_y
  lassign [pin_centre [$buffer findITerm A]] buffer_x buffer_y
  lassign [pin_centre $clock_pin] ram_x ram_y
  puts $channel [format "%-46s %-20s %7.1f %7.1f  %-24s %-9s %s (%.1f um)" [$gate getName] \
    [format "%.3f %.3f" [expr {$x / double($scale)}] [expr {$y / double($scale)}]] \
    [expr {abs($gate_x - $ram_x) + abs($gate_y - $ram_y)}] \
    [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}] \
    [$tap getName] [$enable_net getName] [$scan_net getName] $scan_distance]
}

set removed_fill [expr {[dict size $cells] - [dict size $start_cells]}]
puts $channel "\nfill cells removed for the final stage to place again: $removed_fill"
foreach kind {inserted resized moved removed} {
  set entries [dict get $changes $kind]
  puts $channel "cells $kind: [llength $entries]"
  foreach entry $entries {
    puts $channel "  [join $entry {  }]"
  }
}
puts $channel "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $channel "  $name"
}
puts $channel "routing violations: $violations"
puts $channel "antenna violations: $antennas"
close $channel

finish_checks
