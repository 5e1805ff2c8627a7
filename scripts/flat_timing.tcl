# ==============================================================================
# flat_timing.tcl : block timed flat with the tiles' netlists
# ==============================================================================

source flow/common/platform.tcl
source scripts/annotation.tcl

set_thread_count $threads

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set report_dir   $::env(FLAT_DIR)
set sdc          $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)

# Clock plan of the block
set insertion_limit 595
set skew_limit      100
set tile_pin_spread 10

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAILED: $text"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# No LEF is read, so the design is linked from Liberty for timing alone, and
# every tile instance takes the tile's netlist in place of its view.
foreach file [concat [liberty_files $corner] [sram_liberty_files]] {
  read_liberty $file
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design -hier sft_top

set tiles      [get_cells -quiet * -filter "ref_name == sft_tile"]
set tile_names [lmap tile $tiles { get_full_name $tile }]
if {![llength $tiles]} {
  fail "no tile instance in $top_netlist"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is linked as a box, not as the tile's netlist"
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $top_spef
foreach name $tile_names {
  read_spef -path $name $tile_spef
}

file mkdir $report_dir
set base $report_dir/$mode.$corner
set bare [loaded_drivers_without_parasitics $base.annotation.rpt]
if {[llength $bare]} {
  fail "[llength $bare] nets without parasitics, such as [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set channel [open $base.rpt w]
puts $channel [format "%-6s %-6s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
puts $channel [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $channel ""

if {$setup_wns < 0} {
  fail [format "setup slack %.1f ps in %s at %s" $setup_wns $mode $corner]
}
if {$hold_wns < 0} {
  fail [format "hold slack %.1f ps in %s at %s" $hold_wns $mode $corner]
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Late arrivals at the slow corner, early ones at the fast corner, each with
# the derates of the SDC
set arrival [expr {$corner eq "ff" ? "arrival_min_rise" : "arrival_max_rise"}]

set groups {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set in_tiles {}
  set in_spine {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
      lappend in_tiles $pin
    } else {
      lappend in_spine $pin
    }
  }
  lappend groups "$name tile registers" $in_tiles "$name spine registers" $in_spine \
    "$name all registers" [concat $in_tiles $in_spine]
}
lappend groups "tile clock pins" [lmap name $tile_names { get_pins $name/clk }]

puts $channel [format "%-24s %6s %8s %8s %8s %8s" group pins min_ps mean_ps max_ps spread_ps]
foreach {label pins} $groups {
  if {![llength $pins]} continue
  set values [lmap pin $pins { get_property $pin $arrival }]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $channel [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $pins] $low $mean $high \
    [expr {$high - $low}]]
  dict set spreads $label [list $low $high]
}
puts $channel ""

# The clock plan is held at the slow corner, where the insertion is longest
if {$corner eq "ss"} {
  lassign [dict get $spreads "clk all registers"] low high
  if {$high > $insertion_limit} {
    fail [format "clk insertion %.1f ps, more than %d ps" $high $insertion_limit]
  }
  if {$high - $low > $skew_limit} {
    fail [format "clk skew across the block %.1f ps, more than %d ps" [expr {$high - $low}] $skew_limit]
  }
  lassign [dict get $spreads "tile clock pins"] low high
  if {$high - $low > $tile_pin_spread} {
    fail [format "tile clock pins spread over %.1f ps, more than %d ps" [expr {$high - $low}] $tile_pin_spread]
  }
}

# ------------------------------------------------------------------------------
# Paths across the tile edges
# ------------------------------------------------------------------------------

set tile_inputs  {}
set tile_outputs {}
foreach name $tile_names {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend tile_outputs $pin
    } elseif {[get_full_name $pin] ne "$name/clk"} {
      lappend tile_inputs $pin
    }
  }
}
close $channel

report_checks -path_delay max -group_path_count 5 -format end > $base.worst.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $base.worst.rpt

file delete $base.paths.rpt
foreach {label pins} [list "into the tiles" $tile_inputs "out of the tiles" $tile_outputs] {
  foreach {check delay} {setup max hold min} {
    set channel [open $base.rpt a]
    puts $channel "Worst $check paths $label"
    close $channel
    report_checks -through $pins -path_delay $delay -group_path_count 3 -format end >> $base.rpt
    report_checks -through $pins -path_delay $delay -fields {fanout slew} >> $base.paths.rpt
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set channel [open $base.rpt a]
puts $channel ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
} else {
  puts $channel "PASS $mode $corner"
}
close $channel

puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {[llength $failures]} {
  exit 1
}
