# ==============================================================================
# check_tile_clock.tcl : tile clock insertion and port-register arrivals
# ==============================================================================

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/tile/config.tcl
source scripts/annotation.tcl
source scripts/targets.tcl

set corner $::env(CLOCK_CORNER)
set base   $::env(CLOCK_REPORT)

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAILED: $text"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# One corner a run, because with several loaded an arrival is the worst
# of them all
read_libraries 0 [list $corner]
open_stage $build_dir/final.odb

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/final.$corner.spef

foreach query $::unmatched_queries {
  fail "constraint matches nothing: $query"
}
set bare [loaded_drivers_without_parasitics $base.annotation.rpt]
if {[llength $bare]} {
  fail "[llength $bare] nets without parasitics, such as [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# The spare flops' clock pins are tied and have no arrival
set registers {}
set register_cells {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_g* $name]} continue
  lappend registers $pin
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] $name
}
set ports [port_register_clock_pins]
if {![llength $registers]} {
  fail "no register clock pins found"
}
if {![llength $ports]} {
  fail "no port registers found"
}

# Every port but the clock and the test inputs must end on registers alone
proc register_count {pins port_name} {
  set count 0
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      fail "port $port_name reaches port [get_full_name $pin] through logic alone"
      continue
    }
    if {[dict exists $::register_cells [get_full_name [get_cells -of_objects $pin]]]} {
      incr count
    } else {
      fail "port $port_name meets [get_full_name $pin], which is no register"
    }
  }
  if {!$count} {
    fail "port $port_name reaches no register"
  }
}

set port_count 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in $test_ports} continue
  register_count [get_fanout -from $port -endpoints_only -flat] $name
  incr port_count
}
foreach port [all_outputs] {
  register_count [get_fanin -to $port -startpoints_only -flat] [get_full_name $port]
  incr port_count
}
if {!$port_count} {
  fail "the tile has no data ports"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Returns {earliest pin, earliest, latest pin, latest, mean}. A pin without
# a finite arrival fails the check.
proc arrival_range {pins property} {
  set low_pin  ""
  set high_pin ""
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no $property at [get_full_name $pin] ($value)"
      continue
    }
    if {$low_pin eq "" || $value < $low} {
      set low_pin [get_full_name $pin]
      set low $value
    }
    if {$high_pin eq "" || $value > $high} {
      set high_pin [get_full_name $pin]
      set high $value
    }
    set sum [expr {$sum + $value}]
    incr count
  }
  if {!$count} {
    return {}
  }
  list $low_pin $low $high_pin $high [expr {$sum / $count}]
}

set channel [open $base.rpt w]
puts $channel [format "%-16s %-6s %6s %8s %8s %8s %10s  %s" group corner pins min_ps mean_ps max_ps spread_ps latest]

set figures {}
foreach {label pins property} [list \
    "registers late"  $registers arrival_max_rise \
    "registers early" $registers arrival_min_rise \
    "port regs late"  $ports     arrival_max_rise \
    "port regs early" $ports     arrival_min_rise] {
  set range [arrival_range $pins $property]
  if {![llength $range]} {
    fail "no arrivals for $label at $corner"
    continue
  }
  lassign $range low_pin low high_pin high mean
  puts $channel [format "%-16s %-6s %6d %8.1f %8.1f %8.1f %10.1f  %s" $label $corner [llength $pins] \
    $low $mean $high [expr {$high - $low}] $high_pin]
  dict set figures $label $range
}
puts $channel ""

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The insertion is held at SS with the late derate, where it is longest
set summary "$corner:"
if {$corner eq "ss" && [dict exists $figures "registers late"]} {
  lassign [dict get $figures "registers late"] low_pin low high_pin high
  append summary [format " latest arrival %.1f ps (limit %d)," $high $tile_insertion_limit]
  if {$high > $tile_insertion_limit} {
    fail [format "clock insertion %.1f ps at %s, more than %d ps, at %s" \
      $high $corner $tile_insertion_limit $high_pin]
  }
}

# Late arrivals with late ones, early with early, so that the derates do
# not count as spread
foreach label {"port regs late" "port regs early"} {
  if {![dict exists $figures $label]} continue
  lassign [dict get $figures $label] low_pin low high_pin high
  set spread [expr {$high - $low}]
  append summary [format " %s spread %.1f ps (limit %d)," [lindex $label end] $spread $port_arrival_spread]
  if {$spread > $port_arrival_spread} {
    fail [format "port-register arrivals (%s) spread over %.1f ps at %s, more than %d ps, from %s at %.1f ps to %s at %.1f ps" \
      [lindex $label end] $spread $corner $port_arrival_spread $low_pin $low $high_pin $high]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
} else {
  puts $channel "PASS $corner"
}
close $channel

puts [string trimright $summary ,]
if {[llength $failures]} {
  exit 1
}
