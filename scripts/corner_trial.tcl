# ==============================================================================
# corner_trial.tcl : monitor placed and routed in the block's corner
# ==============================================================================

source flow/common/platform.tcl

set_thread_count $threads

set orient      $::env(TRIAL_ORIENT)
set shift       $::env(TRIAL_SHIFT)
set report_file $::env(TRIAL_REPORT)
lassign $::env(TRIAL_ORIGIN) block_x block_y
lassign $::env(TRIAL_CORNER) corner_x1 corner_y1 corner_x2 corner_y2

set results {}
proc result {name passed text} {
  lappend ::results [list $name $passed $text]
  puts [format "%-4s  %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# ------------------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------------------

# The technology is the kit's own with its OVERLAP layer declared, which the
# kit leaves commented out. Without it the block's footprint is its bounding
# rectangle.
read_lef $::env(TRIAL_TECH_LEF)
read_lef [lindex $cell_lefs 0]
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(TRIAL_MONITOR_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design corner_trial

set block_master [[ord::get_db] findMaster sft_top]
set width  [expr {[$block_master getWidth] / 1000.0}]
set height [expr {[$block_master getHeight] / 1000.0}]
set margin 10.8
set die_x  [expr {$block_x + $width + $margin}]
set die_y  [expr {$block_y + $height + $margin}]

initialize_floorplan -site $place_site -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y]
source $tracks_tcl

# ------------------------------------------------------------------------------
# Block and monitor
# ------------------------------------------------------------------------------

# The corner is the block's northeast one in R0
place_inst -name u_block -location [list $block_x $block_y] -orientation $orient -status FIXED

switch $orient {
  R0   { set corner [list $corner_x1 $corner_y1 $corner_x2 $corner_y2] }
  MX   { set corner [list $corner_x1 [expr {$height - $corner_y2}] $corner_x2 [expr {$height - $corner_y1}]] }
  MY   { set corner [list [expr {$width - $corner_x2}] $corner_y1 [expr {$width - $corner_x1}] $corner_y2] }
  R180 { set corner [list [expr {$width - $corner_x2}] [expr {$height - $corner_y2}] \
                          [expr {$width - $corner_x1}] [expr {$height - $corner_y1}]] }
  default { error "corner_trial: no corner rule for orientation $orient" }
}
lassign $corner x1 y1 x2 y2
set north [expr {$y2 >= $height - 0.001}]
set east  [expr {$x2 >= $width - 0.001}]
set monitor_x [expr {$block_x + $x1 + ($east ? -$shift : $shift)}]
set monitor_y [expr {$block_y + $y1}]
place_inst -name u_monitor -location [list $monitor_x $monitor_y] -orientation R0 -status FIXED
puts [format "block %s at %.3f %.3f, monitor at %.3f %.3f" $orient $block_x $block_y $monitor_x $monitor_y]

set placement_faults [catch {check_placement -verbose} message]
result placement [expr {!$placement_faults}] \
  [expr {$placement_faults ? "the monitor overlaps the block" : "the monitor is legal against the block"}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# sense leaves across the corner's open edge in y and ctrl across its open
# edge in x, each at the monitor's middle
set middle_x [expr {$monitor_x + 12.5}]
set middle_y [expr {$monitor_y + 12.5}]
place_pin -pin_name sense -layer M5 -location [list $middle_x [expr {$north ? $die_y : 0}]] -pin_size {0.024 0.2} \
  -force_to_die_boundary
place_pin -pin_name ctrl  -layer M4 -location [list [expr {$east ? $die_x : 0}] $middle_y] -pin_size {0.2 0.024} \
  -force_to_die_boundary

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7

# A route that cannot start is a failed trial, not a crash
if {[catch {global_route} message]} {
  result routing 0 "global routing failed, no track into the monitor"
} else {
  detailed_route -output_drc $::env(TRIAL_DRC) -droute_end_iter 20

  set markers 0
  set drc [open $::env(TRIAL_DRC)]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $drc
  result routing [expr {$markers == 0}] "$markers violations of the router's rules"
}

# Each net must reach from the monitor's pin to its port
foreach name {sense ctrl} {
  set net  [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    result wire_$name 0 "no wire"
    continue
  }
  set box [$wire getBBox]
  set pin_box [[[[ord::get_db_block] findInst u_monitor] findITerm $name] getBBox]
  set reach [expr {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin]
                   && [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]}]
  if {$name eq "ctrl"} {
    set edge [expr {$east ? [$box xMax] >= round($die_x * 1000) - 1 : [$box xMin] <= 1}]
  } else {
    set edge [expr {$north ? [$box yMax] >= round($die_y * 1000) - 1 : [$box yMin] <= 1}]
  }
  result wire_$name [expr {$reach && $edge}] [format "wire box %.3f %.3f %.3f %.3f um" \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

write_def $::env(TRIAL_DEF)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set failed [llength [lsearch -all -index 1 $results 0]]
set out [open $report_file w]
puts $out "trial $orient, block at $block_x $block_y, monitor moved $shift um into the block"
foreach entry $results {
  lassign $entry name passed text
  puts $out [format "%-4s  %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}
puts $out [expr {$failed ? "trial failed: $failed of [llength $results] parts" : "trial passed: [llength $results] parts"}]
close $out
puts [expr {$failed ? "trial failed" : "trial passed"}]
