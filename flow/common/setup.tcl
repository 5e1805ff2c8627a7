# ==============================================================================
# setup.tcl : libraries, stages and constraints for layout
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

proc read_libraries {{with_srams 0} {corner_list ""}} {
  global corners
  if {$corner_list eq ""} {
    set corner_list $corners
  }
  define_corners {*}$corner_list
  foreach corner $corner_list {
    set files [liberty_files $corner]
    if {$with_srams} {
      set files [concat $files [sram_liberty_files]]
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_views {{with_srams 0}} {
  global tech_lef cell_lefs sram_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$with_srams} {
    foreach lef $sram_lefs {
      read_lef $lef
    }
  }
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

proc open_stage {path} {
  if {![file exists $path]} {
    error "missing stage database $path"
  }
  read_db $path
}

# The ODB is read by the later layout stages, and the DEF by the viewer, the
# sign-off and other tools.
proc save_stage {base} {
  file mkdir [file dirname $base]
  write_db  $base.odb
  write_def $base.def
}

# ------------------------------------------------------------------------------
# Constraints, parasitics and cell choices
# ------------------------------------------------------------------------------

# Object queries are wrapped while the SDC is read, so that a pattern which
# finds nothing is recorded instead of passing with a warning.
set unmatched_queries {}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc} {
  global sdc_queries unmatched_queries
  namespace eval ::plain_query {}
  foreach query $sdc_queries {
    rename ::$query ::plain_query::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_query::QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $sdc
  } finally {
    foreach query $sdc_queries {
      rename ::$query {}
      rename ::plain_query::$query ::$query
    }
  }
}

# The flow times the test inputs as plain inputs, so that repair buffers their
# nets and the shift paths get hold repair. The sign-off runs hold them per
# mode. Given a clock, an input is timed from its edge, because a static test
# input should not pull on the functional placement.
proc free_test_inputs {ports {clock ""}} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
    if {$clock ne ""} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
}

# Setup repair may take out a port's input buffer and leave the port driving
# logic, which the sign-off counts as an unbuffered port. Each such port gets
# a buffer of its own again, beside its pin. Ports that every mode holds
# constant are left as they are. Returns the ports buffered.
proc buffer_bare_inputs {buffer_cell held_ports {dry_run 0}} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $held_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    set logic 0
    foreach iterm $loads {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} continue
    lappend bare [$bterm getName]
    if {$dry_run} continue
    set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set box [$bterm getBBox]
    set scale [[ord::get_db_block] getDefUnits]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name ${name}_port_buffer -net_name ${name}_port \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
  }
  if {[llength $bare]} {
    puts "input ports buffered again: $bare"
  }
  return $bare
}

proc set_layout_rc {signal_layers clock_layers} {
  global rc_tcl
  source $rc_tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc set_cell_choices {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# Hold repair may use the delay cells, which give two to three times a
# buffer's delay for the area. They are barred elsewhere with the other
# fractional drives.
proc repair_hold_timing {margin} {
  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {report_file} {
  set channel [open $report_file w]
  puts $channel [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner [lmap corner [sta::corners] { $corner name }] {
    puts $channel [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $channel
  report_checks -path_delay max -corner [[lindex [sta::corners] 0] name] -group_path_count 5 \
    -fields {fanout capacitance slew} >> $report_file
}

# Cell count and area by threshold voltage, taps and fill left out
proc report_vt_share {report_file} {
  set counts {}
  set areas  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts $flavor
    if {[dict exists $areas $flavor]} {
      set area [expr {$area + [dict get $areas $flavor]}]
    }
    dict set areas $flavor $area
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set channel [open $report_file w]
  puts $channel [format "%-6s %8s %8s %10s" flavor cells share area_um2]
  foreach flavor [lsort [dict keys $counts]] {
    puts $channel [format "%-6s %8d %7.1f%% %10.1f" $flavor [dict get $counts $flavor] \
      [expr {100.0 * [dict get $counts $flavor] / $total}] [dict get $areas $flavor]]
  }
  close $channel
}

# Standard cells over the core, fill and decap left out, without and with
# the taps
proc report_utilization {report_file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  set taps  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      set taps [expr {$taps + $area}]
    } elseif {[string match CORE* [$master getType]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set scale [expr {double([$block getDefUnits]) ** 2}]
  set channel [open $report_file w]
  puts $channel [format "%-20s %10s %8s" item area_um2 percent]
  puts $channel [format "%-20s %10.1f %8s" core [expr {$core_area / $scale}] ""]
  puts $channel [format "%-20s %10.1f %7.1f%%" cells [expr {$cells / $scale}] [expr {100 * $cells / $core_area}]]
  puts $channel [format "%-20s %10.1f %7.1f%%" "cells and taps" [expr {($cells + $taps) / $scale}] \
    [expr {100 * ($cells + $taps) / $core_area}]]
  close $channel
}
