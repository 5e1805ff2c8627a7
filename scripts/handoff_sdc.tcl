# ==============================================================================
# handoff_sdc.tcl : hand-off SDC with resolved clock reference pins
# ==============================================================================

source flow/common/setup.tcl

set corner_list $::env(SDC_CORNERS)
set database    $::env(SDC_DATABASE)
set constraints $::env(SDC_CONSTRAINTS)
set release     $::env(SDC_RELEASE)
set out_file    $::env(SDC_OUT)
set pin_report  $::env(SDC_PIN_REPORT)
set macro_libs  [expr {[info exists ::env(SDC_MACRO_LIBS)] ? $::env(SDC_MACRO_LIBS) : ""}]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAILED: $text"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The block reads the SRAM views and the tile's view of each corner, as its
# final timing does
read_libraries [expr {$macro_libs ne ""}] $corner_list
dict for {corner file} $macro_libs {
  if {$corner in $corner_list} {
    read_liberty -corner $corner $file
  }
}
open_stage $database

# The parasitics are read ahead of the SDC, because the clock arrivals that
# choose the reference pins are computed while the SDC is read
foreach corner $corner_list {
  read_spef -corner $corner [file rootname $database].$corner.spef
}

set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
if {[llength $unmatched_queries]} {
  fail "queries of $constraints that match nothing: $unmatched_queries"
}

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------

set library_line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}
set grade_line   {^\s*source\s+constraints/grade\.tcl\s*$}
set arrival_line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set expansion    {\{\*\}\$\{?(\w+)\}?}
set leftovers    {at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}\$|(^|[\[;\{])\s*source\M}

set channel [open $constraints]
set lines [split [read -nonewline $channel] \n]
close $channel

set ruled {^# =+$}
if {![regexp $ruled [lindex $lines 0]] || ![regexp {^# \S+ : } [lindex $lines 1]] || ![regexp $ruled [lindex $lines 2]]} {
  fail "$constraints does not begin with its banner"
}

# Each variable set from the library holds the words that the library
# returned: -clock CLOCK -reference_pin PIN
set references [dict create]
set commands   {}
set command    ""
set number     0
set first_line 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set first_line $number
  }
  append command $line \n
  if {![info complete $command]} continue
  set text [string range $command 0 end-1]
  set command ""

  if {[regexp $library_line $text]} continue

  # The speed grade's period stands in the hand-off SDC as a number
  if {[regexp $grade_line $text]} continue
  if {[string first {$grade_period} $text] >= 0} {
    if {![info exists ::grade_period]} {
      fail "line $first_line: the SDC left no value in grade_period"
      continue
    }
    set text [string map [list {$grade_period} $::grade_period] $text]
  }
  if {[regexp $arrival_line $text -> variable clock]} {
    if {[dict exists $references $variable]} {
      fail "line $first_line: $variable is set from the library a second time"
      continue
    }
    if {![info exists ::$variable]} {
      fail "line $first_line: the SDC left no value in $variable"
      continue
    }
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock
        || [lindex $words 2] ne "-reference_pin"} {
      fail "line $first_line: $variable holds '$words', not a clock $clock with a reference pin"
      continue
    }
    set pin [get_full_name [lindex $words 3]]
    dict set references $variable [list $clock $pin]
    continue
  }

  set rewritten ""
  set start 0
  foreach {span name} [regexp -all -inline -indices $expansion $text] {
    set variable [string range $text {*}$name]
    if {![dict exists $references $variable]} {
      fail "line $first_line: {*}\$$variable expands no variable set from at_mean_arrival"
      continue
    }
    lassign [dict get $references $variable] clock pin
    append rewritten [string range $text $start [expr {[lindex $span 0] - 1}]]
    append rewritten "-clock $clock -reference_pin \[get_pins {$pin}\]"
    set start [expr {[lindex $span 1] + 1}]
  }
  append rewritten [string range $text $start end]

  if {[regexp -line $leftovers $rewritten]} {
    fail "line $first_line: the rewrite cannot handle '[lindex [split $rewritten \n] 0]'"
  }
  lappend commands $rewritten
}
if {$command ne ""} {
  fail "$constraints ends inside a command"
}
if {![dict size $references]} {
  fail "$constraints sets no variable from at_mean_arrival"
}

# Every reference pin must name exactly the pin that the library chose, and
# its name must stand in braces unchanged
dict for {variable reference} $references {
  lassign $reference clock pin
  set found [get_pins -quiet [list $pin]]
  if {[regexp {[{}\\]} $pin] || [llength $found] != 1 || [get_full_name $found] ne $pin} {
    fail "the reference pin of $variable, $pin, does not name one pin"
  }
}

# ------------------------------------------------------------------------------
# Reference pins against the mean arrival
# ------------------------------------------------------------------------------

# Clock pins of the rising-edge registers, the sinks of the tree. Macros and
# clock gates are left out, as they are from the mean.
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set pattern [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}]
  if {![regexp $pattern $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] at $corner"
  }
  list $early $late
}

# Every set of the corners, smallest first
proc corner_sets {corners} {
  set sets {{}}
  foreach corner $corners {
    foreach chosen $sets {
      lappend sets [concat $chosen [list $corner]]
    }
  }
  set ordered {}
  foreach size [lsort -integer -unique [lmap chosen $sets { llength $chosen }]] {
    foreach chosen $sets {
      if {$size > 0 && [llength $chosen] == $size} {
        lappend ordered $chosen
      }
    }
  }
  return $ordered
}

proc nearest_pin {offsets corners} {
  set ranked [lmap {name corner_offsets} $offsets {
    list [tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([dict get $corner_offsets $corner])} }]] $name
  }]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1
}

# For the pin of the SDC and the pin nearest the mean over each set of the
# loaded corners, the offset of its midway arrival from the mean, and how
# far its late and early arrivals lie from those of the pin that a session
# with that corner alone chooses. The timer counts a maximum delay from the
# late arrival and a minimum delay from the early one.
set report [open $pin_report w]
set columns {}
foreach corner $corner_list {
  lappend columns ${corner}_offset_ps ${corner}_late_ps ${corner}_early_ps
}
puts $report [join [concat clock choice pin $columns] \t]
dict for {variable reference} $references {
  lassign $reference clock pin
  set arrivals [dict create]
  foreach sink [tree_sinks $clock] {
    foreach corner $corner_list {
      dict set arrivals [get_full_name $sink] $corner [clock_arrival $sink $clock $corner]
    }
  }
  if {![dict exists $arrivals $pin]} {
    fail "the reference pin $pin of $clock is no sink of its tree"
    continue
  }

  set means [dict create]
  foreach corner $corner_list {
    set sum 0.0
    dict for {name times} $arrivals {
      set sum [expr {$sum + [tcl::mathop::+ {*}[dict get $times $corner]] / 2.0}]
    }
    dict set means $corner [expr {$sum / [dict size $arrivals]}]
  }
  set offsets [dict create]
  dict for {name times} $arrivals {
    foreach corner $corner_list {
      lassign [dict get $times $corner] early late
      dict set offsets $name $corner [expr {($early + $late) / 2.0 - [dict get $means $corner]}]
    }
  }
  set alone [dict create]
  foreach corner $corner_list {
    dict set alone $corner [nearest_pin $offsets [list $corner]]
  }

  set row [list $clock mean "[dict size $arrivals] sinks"]
  foreach corner $corner_list {
    lappend row [format %.3f [dict get $means $corner]] "" ""
  }
  puts $report [join $row \t]
  set choices [list [list "in the SDC" $pin]]
  foreach chosen [corner_sets $corner_list] {
    lappend choices [list "nearest at [string toupper [join $chosen {, }]]" [nearest_pin $offsets $chosen]]
  }
  foreach choice $choices {
    lassign $choice label name
    set row [list $clock $label $name]
    foreach corner $corner_list {
      lassign [dict get $arrivals $name $corner] early late
      lassign [dict get $arrivals [dict get $alone $corner] $corner] alone_early alone_late
      lappend row [format %+.3f [dict get $offsets $name $corner]] \
        [format %+.3f [expr {$late - $alone_late}]] [format %+.3f [expr {$early - $alone_early}]]
    }
    puts $report [join $row \t]
  }
}
close $report

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  exit 1
}

set corner_names [lmap corner $corner_list { string toupper $corner }]
if {[llength $corner_names] > 1} {
  set corner_names "[join [lrange $corner_names 0 end-1] {, }] and [lindex $corner_names end]"
}
set header [list \
  "# Release $release, written by scripts/handoff_sdc.tcl from $constraints" \
  "# and $database. Each port budget counts from the register clock pin" \
  "# nearest the mean clock arrival at $corner_names."]

set channel [open $out_file w]
set banner [regsub {^# \S+ :} [lindex $commands 1] "# [file tail $out_file] :"]
puts $channel [join [concat [list [lindex $commands 0] $banner [lindex $commands 2]] $header [lrange $commands 3 end]] \n]
close $channel

dict for {variable reference} $references {
  puts "reference $variable: -clock [lindex $reference 0] -reference_pin [lindex $reference 1]"
}
