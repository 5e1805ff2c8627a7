# ==============================================================================
# eco.tcl : timing repair and incremental reroute of a routed stage
# ==============================================================================

set signoff_modes {func shift}

# Setup repair aims past zero, because after the incremental route the
# extracted timing read up to 0.04 ps of miss where the repair read none
set eco_setup_margin 5

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Worst slack of each corner and the failing checks under the constraints
# that are loaded
proc timing_figures {} {
  set figures [dict create]
  foreach corner $::corners {
    dict set figures setup_wns $corner [worst_slack -max -corner $corner]
    dict set figures hold_wns  $corner [worst_slack -min -corner $corner]
  }
  dict set figures setup_ends  [sta::endpoint_violation_count max]
  dict set figures hold_ends   [sta::endpoint_violation_count min]
  dict set figures slew        [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout      [sta::max_fanout_violation_count]
  return $figures
}

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc routing_violations {report_file} {
  detailed_route -check_only -output_drc $report_file
  set channel [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ------------------------------------------------------------------------------
# Sign-off modes
# ------------------------------------------------------------------------------

# Body of the run that the stage starts for each mode: the database under
# the mode's own SDC, with the SPEF of the stage
proc time_signoff_mode {} {
  open_stage $::env(ECO_DATABASE)
  set ::clock_tree_built 1
  read_constraints constraints/$::design.$::env(ECO_MODE).sdc
  set_propagated_clock [all_clocks]
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set channel [open $::env(ECO_FIGURES) w]
  puts $channel [timing_figures]
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_FIGURES).limits
}

# Each mode and corner is timed in a run of its own, as the sign-off times
# them. With both modes loaded into one run, hold at FF read up to 2.4 ps
# away from what a run of its own reads; with both corners loaded, the port
# budgets took the slow corner's reference pin, and a tile input read 4.9 ps
# of hold at FF where the sign-off read -0.4 ps.
proc time_signoff_modes {database spef phase} {
  global eco_dir eco_limits
  set figures [dict create]
  foreach mode $::signoff_modes {
    set merged [dict create]
    set limits {}
    foreach corner $::corners {
      set base $eco_dir/$phase.$mode.$corner
      exec env ECO_MODE=$mode ECO_CORNER=$corner ECO_DATABASE=$database ECO_SPEF=$spef ECO_FIGURES=$base.figures \
        [info nameofexecutable] -no_splash -exit $::eco_script >& $base.log
      set values [read_text $base.figures]
      foreach key {setup_wns hold_wns} {
        dict set merged $key $corner [dict get $values $key $corner]
      }
      foreach key {setup_ends hold_ends slew capacitance fanout} {
        dict incr merged $key [dict get $values $key]
      }
      set text [string trim [read_text $base.figures.limits]]
      if {$text ne ""} {
        lappend limits $text
      }
    }
    dict set figures $mode $merged
    dict set eco_limits $phase $mode [join $limits \n]
  }
  return $figures
}

# Kinds of repair that the figures of every mode ask for. Slack is judged
# against zero, as sign-off judges it, and the repairs then aim at the
# level's margins.
proc repairs_needed {figures} {
  set kinds {}
  dict for {mode values} $figures {
    foreach corner $::corners {
      if {[dict get $values setup_wns $corner] < 0} { lappend kinds setup }
      if {[dict get $values hold_wns $corner] < 0}  { lappend kinds hold }
    }
    if {[dict get $values slew] || [dict get $values capacitance] || [dict get $values fanout]} {
      lappend kinds limits
    }
  }
  return [lsort -unique $kinds]
}

proc failing_checks {figures} {
  set total 0
  dict for {mode values} $figures {
    foreach key {setup_ends hold_ends slew capacitance fanout} {
      incr total [dict get $values $key]
    }
  }
  return $total
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
  }
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc net_states {} {
  set states [dict create]
  foreach net [signal_nets] {
    dict set states [$net getName] [net_pins $net]
  }
  return $states
}

# Only cells that the repair added, resized or moved are legalized. The
# others are locked for the placer and set back to PLACED after it.
proc legalize_changed_cells {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_changes {states} {
  set changes [dict create inserted {} resized {} moved {} removed {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [cell_state $inst]
    if {![dict exists $states $name]} {
      dict lappend changes inserted [list $name [lindex $state 0]]
    } elseif {[lindex [dict get $states $name] 0] ne [lindex $state 0]} {
      dict lappend changes resized [list $name [lindex [dict get $states $name] 0] [lindex $state 0]]
    } elseif {[dict get $states $name] ne $state} {
      dict lappend changes moved [list $name [lindex $state 0]]
    }
  }
  dict for {name state} $states {
    if {![dict exists $present $name]} {
      dict lappend changes removed [list $name [lindex $state 0]]
    }
  }
  return $changes
}

# Nets that are new, whose pins changed, or that reach a cell which was
# added, resized or moved
proc changed_nets {states changes} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $states $name] || [dict get $states $name] ne [net_pins $net]} {
      dict set names $name 1
    }
  }
  foreach kind {inserted resized moved} {
    foreach entry [dict get $changes $kind] {
      foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  lsort [dict keys $names]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

# Nets on the instance pins that a DRT-1231 message names
proc access_fault_nets {message} {
  set block [ord::get_db_block]
  set names {}
  foreach word [regexp -all -inline {[^\s,;:]+/[^\s,;:]+} $message] {
    set word [string trimright $word .]
    set split [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  lsort -unique $names
}

# On a routed block the router can stop with DRT-1231, a pin without access
# point, on a net that the repair never touched. The wires of every net on
# that cell are then removed too, and the route is run again.
proc route_changed_nets {drc_report congestion_report} {
  global eco_access_nets
  set eco_access_nets {}
  global_route -end_incremental -congestion_report_file $congestion_report
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -bottom_routing_layer $::bottom_route_layer -top_routing_layer $::top_route_layer \
        -output_drc $drc_report -verbose 1
    } message]
    if {!$failed} return
    set extra [access_fault_nets $message]
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $extra]} {
      error $message
    }
    puts "pin access failed, routing again without the wires of: $extra"
    lappend eco_access_nets {*}$extra
    global_route -start_incremental
    destroy_wires $extra
    global_route -end_incremental
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc format_slack {value} {
  expr {abs($value) > 1e20 ? "-" : [format %.1f $value]}
}

proc write_eco_report {report_file summary phases changes rerouted} {
  global eco_limits
  set channel [open $report_file w]
  puts $channel "result   [dict get $summary result]"
  puts $channel ""
  puts $channel [format "%-20s %8s %8s" figure before after]
  foreach key {failing_checks routing_violations antenna_violations} {
    puts $channel [format "%-20s %8s %8s" $key {*}[dict get $summary $key]]
  }

  puts $channel ""
  puts $channel [format "%-7s %-6s %-6s %10s %10s" phase mode corner setup_wns hold_wns]
  dict for {phase figures} $phases {
    dict for {mode values} $figures {
      foreach corner $::corners {
        puts $channel [format "%-7s %-6s %-6s %10s %10s" $phase $mode $corner \
          [format_slack [dict get $values setup_wns $corner]] [format_slack [dict get $values hold_wns $corner]]]
      }
    }
  }

  puts $channel ""
  puts $channel [format "%-7s %-6s %10s %10s %6s %11s %6s" phase mode setup_ends hold_ends slew capacitance fanout]
  dict for {phase figures} $phases {
    dict for {mode values} $figures {
      puts $channel [format "%-7s %-6s %10d %10d %6d %11d %6d" $phase $mode \
        {*}[lmap key {setup_ends hold_ends slew capacitance fanout} { dict get $values $key }]]
    }
  }

  dict for {phase modes} $eco_limits {
    dict for {mode text} $modes {
      if {$text ne ""} {
        puts $channel "\nlimit violators, $phase, $mode\n$text"
      }
    }
  }

  foreach kind {inserted resized moved removed} {
    set entries [dict get $changes $kind]
    puts $channel "\ncells $kind: [llength $entries]"
    foreach entry $entries {
      puts $channel "  [join $entry {  }]"
    }
  }
  puts $channel "\nnets rerouted: [llength $rerouted]"
  foreach name $rerouted {
    puts $channel "  $name"
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

# Times the routed stage INPUT in the flow's constraints and in each sign-off
# mode, repairs what fails, places and routes only what the repair changed,
# and writes OUTPUT with its report. With nothing to repair, INPUT is copied
# through unchanged. REPAIR_HOLD is the level's hold repair.
proc run_eco_stage {input output repair_hold} {
  global build_dir eco_dir eco_limits eco_access_nets
  set eco_dir    $build_dir/eco_work
  set eco_limits [dict create]
  set eco_access_nets {}
  file delete -force $eco_dir {*}[glob -nocomplain $output.*]
  file mkdir $eco_dir

  # Before
  read_extracted_parasitics $eco_dir/before.spef
  set before [dict create flow [timing_figures]]
  set before [dict merge $before [time_signoff_modes $input.odb $eco_dir/before.spef before]]
  set drc_before [routing_violations $eco_dir/before.drc.rpt]
  set repairs [repairs_needed $before]
  set changes [dict create inserted {} resized {} moved {} removed {}]

  if {![llength $repairs]} {
    # The copy keeps the routed stage's date, which make would take as stale
    foreach suffix {odb def} {
      file copy -force $input.$suffix $output.$suffix
      file mtime $output.$suffix [clock seconds]
    }
    set summary [dict create \
      result "nothing to repair, [file tail $input].odb copied through unchanged" \
      failing_checks     [list [failing_checks $before] [failing_checks $before]] \
      routing_violations [list $drc_before $drc_before] \
      antenna_violations [list - -]]
    write_eco_report $output.rpt $summary [dict create before $before] $changes {}
    puts "nothing to repair"
    file delete -force $eco_dir
    return
  }

  # Repair
  set cells [cell_states]
  set nets  [net_states]
  global_route -start_incremental
  if {"limits" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin [expr {max($::setup_margin, $::eco_setup_margin)}]
  }
  if {"hold" in $repairs} {
    {*}$repair_hold
  }
  legalize_changed_cells $cells
  global_connect

  # Reroute
  set changes  [cell_changes $cells]
  set rerouted [changed_nets $nets $changes]
  destroy_wires $rerouted
  route_changed_nets $eco_dir/route.drc.rpt $output.congestion.rpt
  set rerouted [lsort -unique [concat $rerouted $eco_access_nets]]
  set drc_after [routing_violations $output.drc.rpt]
  set antennas  [check_antennas -report_file $output.antenna.rpt]
  if {$drc_after} {
    record_failure "$drc_after routing violations after the reroute, see $output.drc.rpt"
  }
  if {$antennas} {
    record_failure "$antennas antenna violations after the reroute, see $output.antenna.rpt"
  }
  save_stage $output

  # After
  read_extracted_parasitics $eco_dir/after.spef
  set after [dict create flow [timing_figures]]
  set after [dict merge $after [time_signoff_modes $output.odb $eco_dir/after.spef after]]
  set summary [dict create \
    result "repaired ([join $repairs {, }])" \
    failing_checks     [list [failing_checks $before] [failing_checks $after]] \
    routing_violations [list $drc_before $drc_after] \
    antenna_violations [list - $antennas]]
  write_eco_report $output.rpt $summary [dict create before $before after $after] $changes $rerouted
  if {[failing_checks $after]} {
    puts "[failing_checks $after] timing checks still fail, see $output.rpt"
  }
  file delete -force $eco_dir
}
