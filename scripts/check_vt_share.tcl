# ==============================================================================
# check_vt_share.tcl : SLVT share of the cells of one level
# ==============================================================================

source flow/common/setup.tcl
source scripts/targets.tcl

set level    $::env(VT_LEVEL)
set database $::env(VT_DATABASE)
set base     $::env(VT_REPORT)

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAILED: $text"
}

open_stage $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# The flow's own report counts the standard cells of the level, taps and
# fill left out. The tiles of the block are macros and count at their own
# level.
file mkdir [file dirname $base]
report_vt_share $base.rpt

set channel [open $base.rpt]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne [format "%-6s %8s %8s %10s" flavor cells share area_um2]} {
  fail "$base.rpt has no flavor table"
  set lines {}
}
set counts {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^([A-Z]+)\s+(\d+)\s+[0-9.]+%\s+[0-9.]+$} $line -> flavor count]} {
    fail "unparsed line in $base.rpt: $line"
    continue
  }
  dict set counts $flavor $count
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  fail "no cells counted in $database"
}

# Every standard cell must have a flavor, and the SLVT ones are listed by
# cell for the message
set core 0
set unknown {}
set slvt_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr core
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    lappend unknown [$inst getName]
  } elseif {$flavor eq "SL"} {
    dict lappend slvt_masters [$master getName] [$inst getName]
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no flavor, such as [lindex $unknown 0]"
}
if {$core != $total} {
  fail "$base.rpt counts $total cells, the database holds $core"
}

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------

set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set worst ""
set most  0
dict for {master names} $slvt_masters {
  if {[llength $names] > $most} {
    set most  [llength $names]
    set worst [format "%s (%d, such as %s)" $master $most [lindex [lsort -dictionary $names] 0]]
  }
}
if {$slvt != [tcl::mathop::+ 0 {*}[lmap names [dict values $slvt_masters] { llength $names }]]} {
  fail "$base.rpt counts $slvt SLVT cells, the database holds another number"
}

set counted "standard cells of $level, taps and fill left out"
if {$share > $slvt_share_limit} {
  fail [format "SLVT share %.1f%% (%d of %d %s), more than %d%%, most in %s" \
    $share $slvt $total $counted $slvt_share_limit $worst]
}

set channel [open $base.rpt a]
puts $channel ""
puts $channel [format "SLVT share %.2f%% of %d %s, limit %d%%" $share $total $counted $slvt_share_limit]
if {$worst ne ""} {
  puts $channel "most SLVT cells in $worst"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
} else {
  puts $channel "PASS $level"
}
close $channel

puts [format "%s: SLVT share %.1f%% (%d of %d cells, limit %d%%)" $level $share $slvt $total $slvt_share_limit]
if {[llength $failures]} {
  exit 1
}
