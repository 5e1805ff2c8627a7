# ==============================================================================
# checks.tcl : constraint, macro and supply checks
# ==============================================================================

set check_failures {}

proc record_failure {text} {
  lappend ::check_failures $text
  puts "CHECK FAILED: $text"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Patterns in the SDC that matched nothing, then the gaps that check_setup
# finds: unclocked registers, ports without delays, unconstrained endpoints,
# loops and clocks reaching a pin more than once.
proc check_constraints {report_file} {
  foreach query $::unmatched_queries {
    record_failure "constraint matches nothing: $query"
  }
  check_setup -verbose > $report_file
  set channel [open $report_file]
  set text [string trim [read $channel]]
  close $channel

  # The spare flops' clock pins are tied, so they are listed as unclocked.
  # A warning whose pins are all spares is no gap.
  set gaps {}
  foreach section [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $text] {
    set pins [lrange [split $section \n] 1 end]
    set others [lsearch -all -inline -not -regexp $pins {^  spare_g[0-9]+_flop/CLK$}]
    if {[llength $others] || ![llength $pins]} {
      lappend gaps $section
    }
  }
  set rest [string trim [regsub -all {Warning:[^\n]*(?:\n  [^\n]*)*} $text ""]]
  if {[llength $gaps] || $rest ne ""} {
    record_failure "check_setup found gaps, see $report_file"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every block instance is fixed, inside the core, on the manufacturing grid and
# clear of the other blocks.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      record_failure "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      record_failure "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      record_failure "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        record_failure "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net of its kind, and each
# supply net is one connected grid. The cells' own rails are traced too once
# they are legally placed, because before that they do not sit on the grid.
proc check_supplies {nets {with_cells 0}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$loose < 10} {
          record_failure "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr loose
      }
    }
  }
  if {$loose > 10} {
    record_failure "[expr {$loose - 10}] more supply pins are not on a supply net"
  }
  foreach net $nets {
    set options [expr {$with_cells ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      record_failure "supply net $net is not one connected grid: $message"
    }
  }
}

proc finish_checks {} {
  if {[llength $::check_failures]} {
    puts "[llength $::check_failures] checks failed"
    exit 1
  }
  puts "all checks passed"
}
