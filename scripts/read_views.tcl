# ==============================================================================
# read_views.tcl : hand-off netlist, SPEF and SDC read together
# ==============================================================================

source flow/common/platform.tcl
source scripts/annotation.tcl
source scripts/handoff_views.tcl

set_thread_count $threads

set design   $::env(READ_DESIGN)
set corner   $::env(READ_CORNER)
set mode     $::env(READ_MODE)
set netlist  $::env(READ_NETLIST)
set spef     $::env(READ_SPEF)
set sdc      $::env(READ_SDC)
set macro_libs [expr {[info exists ::env(READ_MACRO_LIBS)] ? $::env(READ_MACRO_LIBS) : ""}]
set macro_lefs [expr {[info exists ::env(READ_LEFS)] ? $::env(READ_LEFS) : ""}]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAILED: $text"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_handoff_level $design $corner $netlist $macro_libs $macro_lefs

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set bare [loaded_drivers_without_parasitics [file rootname $::env(READ_LOG)].annotation.rpt]
if {[llength $bare]} {
  fail "[llength $bare] loaded nets without parasitics, such as [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every clock of the mode must reach registers
foreach clock [all_clocks] {
  if {![llength [all_registers -clock $clock]]} {
    fail "clock [get_full_name $clock] reaches no register"
  }
}

# Ports that no timed path reaches are listed, since constant outputs and
# the test inputs that a mode holds by case analysis have none
set untimed {}
foreach port [all_inputs -no_clocks] {
  if {![llength [find_timing_paths -from $port -path_delay max]]} {
    lappend untimed [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if {![llength [find_timing_paths -to $port -path_delay max]]} {
    lappend untimed [get_full_name $port]
  }
}
puts "ports without a timed path: [llength $untimed] [lrange $untimed 0 7]"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set cells [llength [get_cells *]]
set nets  [llength [get_nets *]]
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "read %s %s %s: %d instances, %d nets, setup %.1f ps, hold %.1f ps" \
  $design $mode $corner $cells $nets $setup $hold]

if {[llength $failures]} {
  exit 1
}
