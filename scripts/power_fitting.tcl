# ==============================================================================
# power_fitting.tcl : block power at TT from measured activity
# ==============================================================================

source flow/common/platform.tcl
source scripts/annotation.tcl

set_thread_count $threads

set block_netlist $::env(POWER_BLOCK_NETLIST)
set block_spef    $::env(POWER_BLOCK_SPEF)
set tile_netlist  $::env(POWER_TILE_NETLIST)
set tile_spef     $::env(POWER_TILE_SPEF)
set sdc           $::env(POWER_SDC)
set period_ps     $::env(POWER_PERIOD_PS)
set result_base   $::env(POWER_OUT)
set spine_file    [expr {[info exists ::env(POWER_SPINE)] ? $::env(POWER_SPINE) : ""}]
set dumps         [expr {[info exists ::env(POWER_DUMPS)] ? $::env(POWER_DUMPS) : ""}]
set dump_scope    [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : ""}]
set begin_ps      [expr {[info exists ::env(POWER_BEGIN_PS)] ? $::env(POWER_BEGIN_PS) : ""}]
set end_ps        [expr {[info exists ::env(POWER_END_PS)] ? $::env(POWER_END_PS) : ""}]

# The sign-off runs the clock within 1% of the SDC's period
set period_tolerance 0.01
set annotated_share  0.95

proc fail {text} {
  puts "POWER_FITTING_FAIL $text"
  exit 1
}

file mkdir [file dirname $result_base]
set results [open $result_base.results w]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [list $block_netlist $tile_netlist $sdc $block_spef $tile_spef] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# No LEF is read, so each tile instance is linked to the tile's netlist and
# its cells are analysed with the block's
foreach file [concat [liberty_files tt] [sram_liberty_files]] {
  read_liberty $file
}
read_verilog $block_netlist
read_verilog $tile_netlist
link_design -hier sft_top

set tiles [get_cells -quiet * -filter "ref_name == sft_tile"]
if {![llength $tiles]} {
  fail "no tile instance in $block_netlist"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is linked as a box, not as the tile's netlist"
  }
  puts $results "tile [get_full_name $tile]"
}
foreach sram [get_cells -quiet * -filter "ref_name =~ fakeram_*"] {
  puts $results "sram [get_full_name $sram]"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  fail "$sdc creates no clock clk"
}
set sdc_period [get_property $clock period]
puts $results "sdc_period_ps $sdc_period"
if {abs($sdc_period - $period_ps) > $period_tolerance * $sdc_period} {
  fail [format "clk is simulated at %.1f ps, the SDC gives %.1f ps" $period_ps $sdc_period]
}

read_spef $block_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
set bare [loaded_drivers_without_parasitics $result_base.parasitics.rpt]
if {[llength $bare]} {
  fail "[llength $bare] nets without parasitics, such as [lindex $bare 0]"
}

if {$spine_file eq "" && $dumps eq ""} {
  close $results
  puts "POWER_FITTING_READY"
  exit 0
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Spine nets carry counted toggles and high time. Each value goes to the
# leaf pins of its net, those behind the tile ports included, and to its
# input port.
if {![file readable $spine_file]} {
  fail "no spine activity $spine_file"
}
set channel [open $spine_file]
set nets  0
set check {}
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3} {
    fail "unparsed spine activity line: $line"
  }
  lassign $line name density duty
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    fail "spine net $name is not in $block_netlist"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
      continue
    }
    # The pins behind a tile's port are on the tile's own net, which its
    # dump names only as the port
    set inner [get_nets -quiet [get_full_name $pin]]
    if {[llength $inner]} {
      lappend pins {*}[get_pins -quiet -of_objects $inner -filter "is_hierarchical == false"]
    }
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    if {$density > 0 && ![llength $check]} {
      set check [list [lindex $pins 0] $density]
    }
  }
  incr nets
}
close $channel
puts $results "spine_nets $nets"

# A density is given per time unit of the design, which the first active
# net must show as transitions per second
if {![llength $check]} {
  fail "no spine net toggles in $spine_file"
}
lassign $check pin density
set per_second [lindex [get_property $pin activity] 0]
if {abs($per_second - $density * 1e12) > 1e-3 * $density * 1e12} {
  fail "[get_full_name $pin] reads $per_second transitions per second for a density of $density per ps"
}

foreach dump $dumps {
  if {![file readable $dump]} {
    fail "no dump $dump"
  }
  if {$begin_ps ne ""} {
    read_vcd -nets -scope $dump_scope -begin_time $begin_ps -end_time $end_ps $dump
  } else {
    read_vcd -nets -scope $dump_scope $dump
  }
}

report_activity_annotation -report_unannotated > $result_base.annotation.rpt
set annotated   0
set unannotated 0
set channel [open $result_base.annotation.rpt]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} continue
  lassign $line source count
  if {$source eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
close $channel
puts $results "annotated_pins $annotated"
puts $results "unannotated_pins $unannotated"
if {$annotated == 0 || $annotated < $annotated_share * ($annotated + $unannotated)} {
  fail "activity for $annotated of [expr {$annotated + $unannotated}] pins, less than [expr {round(100 * $annotated_share)}]%"
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 6 > $result_base.power.rpt
report_power -digits 6 -instances [get_cells -hierarchical * -filter "is_hierarchical == false"] \
  > $result_base.instances.rpt

close $results
puts "POWER_FITTING_DONE"
