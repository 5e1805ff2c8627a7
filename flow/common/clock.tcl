# ==============================================================================
# clock.tcl : clock tree figures
# ==============================================================================

# Clock pins of the edge-triggered registers whose data comes from an input
# or goes to an output. The scan enable reaches every flop, so it is left out.
proc port_register_clock_pins {} {
  set inputs [lsearch -all -inline -not -exact \
    [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
  set registers {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "output" || [get_property $pin is_clock]} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set pins {}
  foreach name [lsort -unique $registers] {
    set pin [get_pins -quiet [list $name/CLK]]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_spread {pins property} {
  set values [lmap pin $pins { get_property $pin $property }]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $mean $high [expr {max($high - $mean, $mean - $low)}]
}

# Register clock arrivals, late (slow corner) and early (fast corner), with
# derates and without CRPR, the slowest clock pin slew, and the spread of the
# port registers around their mean.
# The spare flops' clock pins are tied and have no arrival.
proc report_clock_tree {report_file} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match spare_g* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  set ports     [port_register_clock_pins]
  set channel [open $report_file w]
  puts $channel [format "%-22s %6s %8s %8s %8s %10s" group pins min_ps mean_ps max_ps spread_ps]
  foreach {label pins property} [list \
      "registers late"  $registers arrival_max_rise \
      "registers early" $registers arrival_min_rise \
      "port regs late"  $ports     arrival_max_rise \
      "port regs early" $ports     arrival_min_rise] {
    lassign [arrival_spread $pins $property] low mean high spread
    puts $channel [format "%-22s %6d %8.1f %8.1f %8.1f %10.1f" $label [llength $pins] $low $mean $high $spread]
  }
  set slews [lmap pin $registers { get_property $pin slew_max_rise }]
  puts $channel [format "%-22s %6d %26.1f" "clock pin slew" [llength $slews] [tcl::mathfunc::max {*}$slews]]
  puts $channel ""
  close $channel
  foreach corner [sta::corners] {
    report_clock_skew -corner [$corner name] >> $report_file
  }
}
