# ==============================================================================
# tree.tcl : block clock trunk, tile arms and balance
# ==============================================================================

# ------------------------------------------------------------------------------
# Placed clock buffers
# ------------------------------------------------------------------------------

# Lowest row whose origin is at or above the given height, in DBU
proc row_at {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y >= $y && ($best eq "" || $row_y < [lindex $best 1])} {
      set best [list $row $row_y]
    }
  }
  if {$best eq ""} {
    error "no row at or above $y"
  }
  return $best
}

# Buffer centred on the point (um) in the row at that height, snapped to the
# site grid and fixed there, so that legalization moves its neighbours and
# mirrored nodes stay mirrored
proc place_clock_buffer {name master_name x y} {
  set block  [ord::get_db_block]
  set scale  [$block getDefUnits]
  set master [[ord::get_db] findMaster $master_name]
  lassign [row_at [expr {round($y * $scale)}]] row row_y
  set site   [[$row getSite] getWidth]
  set left   [expr {round(($x * $scale - [$master getWidth] / 2.0) / $site) * $site}]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  return $inst
}

# Drives the given input pins from the output of a buffer on a new net. The
# net must not take the buffer's name, because SPEF reads NAME:N as a pin of
# the instance NAME where both exist.
proc drive_pins {buffer net_name pins} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
  return $net
}

proc pin_centre {iterm} {
  set box   [$iterm getBBox]
  set scale [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# ------------------------------------------------------------------------------
# Gated SRAM clocks
# ------------------------------------------------------------------------------

# The SRAM clock pin that a clock gate drives directly, or ""
proc gated_sram_pin {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "clk"} {
      return $iterm
    }
  }
  return ""
}

# The tree net the given number of buffer levels above a net
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Tile insertion
# ------------------------------------------------------------------------------

# Clock insertion of the tile from its slow Liberty view: the rising
# max_clock_tree_path of the clock pin, interpolated at the given slew
proc tile_clock_insertion {liberty_file slew} {
  set channel [open $liberty_file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} \
          $text -> template values]} {
    error "no max_clock_tree_path in $liberty_file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $liberty_file"
  }
  set slews  [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} break
  }
  set low  [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set part [expr {min(1.0, max(0.0, double($slew - $low) / ($high - $low)))}]
  expr {[lindex $delays [expr {$i - 1}]] + $part * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

proc mean_arrival {pins} {
  estimate_parasitics -placement
  mean [lmap pin $pins { get_property $pin arrival_max_rise }]
}

# Clock pins of the registers behind a net, through buffers and inverters
proc registers_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" &&
        ![string match ICG* [$master getName]]} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend pins {*}[registers_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# Adds delay buffers in front of a pin, each in front of the last, while
# each one brings the mean arrival at the given registers nearer to the
# target. A buffer that overshoots by more than the gap it closes, or that
# takes the latest register past the insertion limit, is taken back.
# Returns the buffers kept.
proc add_clock_delay {pin_name registers target location name} {
  set block   [ord::get_db_block]
  set added   {}
  set arrival [mean_arrival $registers]
  while {$arrival < $target && [llength $added] < 40} {
    begin_trial
    set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin_name] \
      -location $location -buffer_name ${name}_buffer -net_name $name]
    set next   [mean_arrival $registers]
    set latest [tcl::mathfunc::max {*}[lmap pin $registers { get_property $pin arrival_max_rise }]]
    if {abs($next - $target) >= abs($target - $arrival) || $latest > $::insertion_limit} {
      end_trial -undo
      break
    }
    end_trial -keep
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    lappend added [$block findInst $buffer_name]
    set pin_name "$buffer_name/A"
    set arrival $next
    puts [format "%s: %.1f ps after %d delay buffers" $name $arrival [llength $added]]
  }
  return $added
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Clock pins of the tiles, the spine registers on the root, those behind the
# clock gates and the SRAMs, as label and pin list pairs
proc clock_plan_groups {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach tile [concat {*}[tile_columns]] {
    lappend tiles [get_pins "[$tile getName]/clk"]
  }
  set srams {}
  set gated {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
      lappend srams [get_pins "[$inst getName]/clk"]
    } elseif {[string match ICG* $master] && [clock_source [$inst findITerm CLK]] eq "clk"} {
      lappend gated {*}[registers_behind [[$inst findITerm GCLK] getNet]]
    }
  }
  set spine {}
  foreach pin [registers_behind [$block findNet clk_spine]] {
    if {$pin ni $gated} {
      lappend spine $pin
    }
  }
  list "tile clock pins" $tiles "spine registers" $spine "gated registers" $gated "SRAM clock pins" $srams
}

# Late arrivals at the slow corner and early ones at the fast corner of each
# group of clock sinks, against the plan
proc report_clock_plan {groups report_file} {
  set channel [open $report_file w]
  puts $channel [format "%-22s %5s %8s %8s %8s %8s %9s" group pins min_ps mean_ps max_ps spread_ps early_ps]
  foreach {label pins} $groups {
    if {![llength $pins]} continue
    set late  [lmap pin $pins { get_property $pin arrival_max_rise }]
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    puts $channel [format "%-22s %5d %8.1f %8.1f %8.1f %8.1f %9.1f" $label [llength $pins] \
      [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] [mean $early]]
  }
  close $channel
}

# The tile clock pins must arrive within the given spread of each other, and
# no register of the spine later than the insertion limit, at the slow corner
proc check_clock_plan {groups spread_limit insertion_limit} {
  foreach {label pins} $groups {
    if {![llength $pins]} continue
    set late [lmap pin $pins { get_property $pin arrival_max_rise }]
    set low  [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    if {$label eq "tile clock pins" && $high - $low > $spread_limit} {
      record_failure [format "tile clock pins spread over %.1f ps, more than %.1f ps" [expr {$high - $low}] $spread_limit]
    }
    if {$label in {"spine registers" "gated registers"} && $high > $insertion_limit} {
      record_failure [format "%s arrive up to %.1f ps, later than %.1f ps" $label $high $insertion_limit]
    }
  }
}
