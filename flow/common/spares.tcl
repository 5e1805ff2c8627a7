# ==============================================================================
# spares.tcl : spare cell groups for changes in the metal layers alone
# ==============================================================================

# A group is a run of cells in one row. Every input of the group is tied to
# the output of its own tie cell, and every output is left open, so that a
# later change in the metal layers finds the group by name, cuts the tie and
# wires the cells in. The cells are named spare_gNNN_ROLE, which the scan
# chains, the checks and later changes select by. The plan (Floorplan,
# spare cells) derives the mix, the grid and the distance limit.
set spare_prefix spare_g
set spare_group {
  flop   SDFHx1_ASAP7_75t_R
  ao22   AO22x1_ASAP7_75t_R
  ao21a  AO21x1_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  tielo  TIELOx1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  ao21b  AO21x1_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
  inv0   INVx1_ASAP7_75t_R
  inv1   INVx1_ASAP7_75t_R
}
set spare_tie_role tielo
set spare_tie_pin  L

# True for an instance of a spare group
proc is_spare {inst} {
  global spare_prefix
  return [string match "${spare_prefix}*" [$inst getName]]
}

# ------------------------------------------------------------------------------
# Free row segments
# ------------------------------------------------------------------------------

# Each row, less what a group may not overlap: macros, taps and every other
# fixed cell, and placement blockages. Standard cells from global placement
# are not obstacles, since legalization moves them off the groups. Returns a
# list of {y x_min x_max orient row_x site_width}, in database units.
proc spare_free_segments {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || $status in {FIRM FIXED LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      # A macro's halo stays free, as placement keeps it
      if {[$master isBlock]} {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
          lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                  [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set segments {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set y0    [$box yMin]
    set y1    [$box yMax]
    set free  [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1} continue
      set next {}
      foreach span $free {
        lassign $span a b
        if {$ox1 <= $a || $ox0 >= $b} {
          lappend next $span
          continue
        }
        if {$ox0 > $a} { lappend next [list $a $ox0] }
        if {$ox1 < $b} { lappend next [list $ox1 $b] }
      }
      set free $next
    }
    set origin [lindex [$row getOrigin] 0]
    set site   [[$row getSite] getWidth]
    foreach span $free {
      lappend segments [list $y0 {*}$span [$row getOrient] $origin $site [expr {$y1 - $y0}]]
    }
  }
  return $segments
}

# ------------------------------------------------------------------------------
# Group placement
# ------------------------------------------------------------------------------

# Width of a group in database units
proc spare_group_width {} {
  global spare_group
  set db    [ord::get_db]
  set width 0
  foreach {role cell} $spare_group {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the libraries"
    }
    incr width [$master getWidth]
  }
  return $width
}

# The free place nearest a grid point (x, y) that holds a group of the given
# width, on the site grid, within radius of the point and at least spacing
# from every group placed so far (Manhattan, between the groups' centres).
# Returns {segment_index x} or {} if none.
proc spare_nearest_place {segments x y width radius placed spacing} {
  set reach  [expr {$radius + $spacing + $width}]
  set nearby {}
  foreach other $placed {
    if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $reach} {
      lappend nearby $other
    }
  }
  set best {}
  set best_cost [expr {$radius + 1}]
  set index 0
  foreach segment $segments {
    lassign $segment y0 a b orient origin site height
    set dy [expr {abs($y0 + $height / 2 - $y)}]
    if {$dy <= $radius && $b - $a >= $width} {
      # Left edge that centres the group on x, kept inside the segment and
      # snapped onto the row's sites
      set left [expr {$x - $width / 2}]
      set left [expr {max($a, min($b - $width, $left))}]
      set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
      if {$left + $width > $b} {
        set left [expr {$left - $site}]
      }
      set centre_x [expr {$left + $width / 2}]
      set centre_y [expr {$y0 + $height / 2}]
      set near 0
      foreach other $nearby {
        if {abs([lindex $other 0] - $centre_x) + abs([lindex $other 1] - $centre_y) < $spacing} {
          set near 1
          break
        }
      }
      if {$left >= $a && !$near} {
        set cost [expr {$dy + abs($centre_x - $x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $left]
        }
      }
    }
    incr index
  }
  return $best
}

# Creates one group at (x, y) in the given row orientation: its cells in a
# run, their supplies joined, every input tied to the group's tie cell.
proc spare_create_group {number x y orient} {
  global spare_prefix spare_group spare_tie_role spare_tie_pin
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set base  [format "%s%03d" $spare_prefix $number]
  set insts {}
  foreach {role cell} $spare_group {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master ${base}_$role]
    if {$inst eq "NULL"} {
      error "could not create ${base}_$role"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set insts $role $inst
    incr x [$master getWidth]
  }
  set tie [dict get $insts $spare_tie_role]
  set net [odb::dbNet_create $block ${base}_lo]
  [$tie findITerm $spare_tie_pin] connect $net
  dict for {role inst} $insts {
    if {$role eq $spare_tie_role} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  return $insts
}

# Creates group number at a place found by spare_nearest_place for the point
# (x, y), writes its line to the report channel, and takes its span out of
# the free segments (named by segments_var in the caller). Returns the
# group's centre.
proc spare_put_group {segments_var place number x y width channel} {
  upvar 1 $segments_var segments
  set scale [[ord::get_db_block] getDefUnits]
  lassign $place index left
  lassign [lindex $segments $index] sy a b orient origin site height
  spare_create_group $number $left $sy $orient
  set cx [expr {$left + $width / 2}]
  set cy [expr {$sy + $height / 2}]
  puts $channel [format "%s%03d %9.3f %9.3f %9.3f %9.3f %8.3f" $::spare_prefix $number \
    [expr {double($x) / $scale}] [expr {double($y) / $scale}] [expr {double($cx) / $scale}] \
    [expr {double($cy) / $scale}] [expr {double(abs($cx - $x) + abs($cy - $y)) / $scale}]]
  set rest {}
  if {$left > $a} { lappend rest [list $sy $a $left $orient $origin $site $height] }
  if {$left + $width < $b} { lappend rest [list $sy [expr {$left + $width}] $b $orient $origin $site $height] }
  set segments [concat [lreplace $segments $index $index] $rest]
  return [list $cx $cy]
}

# Places groups at the points of a grid of nx by ny cells over the core, each
# on the nearest free place within radius um, and no two groups closer than
# half a pitch. Writes one line a group to the report. Returns the count.
proc place_spare_groups {nx ny radius report_file} {
  set block  [ord::get_db_block]
  set scale  [$block getDefUnits]
  set core   [$block getCoreArea]
  set x0     [$core xMin]
  set y0     [$core yMin]
  set pitch_x [expr {double([$core xMax] - $x0) / $nx}]
  set pitch_y [expr {double([$core yMax] - $y0) / $ny}]
  set width    [spare_group_width]
  set radius   [expr {round($radius * $scale)}]
  set segments [spare_free_segments]
  set spacing  [expr {min($pitch_x, $pitch_y) / 2}]
  set placed   {}
  set skipped  0
  set number   0
  set channel [open $report_file w]
  puts $channel [format "%-10s %9s %9s %9s %9s %8s" group grid_x grid_y x y offset]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set gx [expr {round($x0 + ($i + 0.5) * $pitch_x)}]
      set gy [expr {round($y0 + ($j + 0.5) * $pitch_y)}]
      set place [spare_nearest_place $segments $gx $gy $width $radius $placed $spacing]
      if {$place eq ""} {
        incr skipped
        continue
      }
      lappend placed [spare_put_group segments $place $number $gx $gy $width $channel]
      incr number
    }
  }
  close $channel
  puts "spares: $number groups placed, $skipped grid points without a free place"
  return $number
}

# Adds groups where the grid leaves free rows too far from every group, such
# as the strips under and between macros. The free rows are sampled every
# step um along every fourth row; the sample farthest from its nearest group
# takes a new group, until every sample lies within limit um (Manhattan, to
# the group's centre). Returns the count added.
proc fill_spare_gaps {first limit step report_file} {
  set block    [ord::get_db_block]
  set scale    [$block getDefUnits]
  set width    [spare_group_width]
  set limit    [expr {round($limit * $scale)}]
  set step     [expr {round($step * $scale)}]
  set segments [spare_free_segments]
  set groups   {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [string match *_tielo [$inst getName]]} {
      set box [$inst getBBox]
      lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set samples {}
  set rows [lsort -unique -integer [lmap segment $segments { lindex $segment 0 }]]
  set kept [dict create]
  set index 0
  foreach y $rows {
    if {$index % 4 == 0} {
      dict set kept $y 1
    }
    incr index
  }
  foreach segment $segments {
    lassign $segment y a b orient origin site height
    if {![dict exists $kept $y]} continue
    for {set x $a} {$x <= $b} {incr x $step} {
      lappend samples [list $x [expr {$y + $height / 2}]]
    }
  }
  set channel [open $report_file a]
  set number $first
  while 1 {
    set worst -1
    set worst_point {}
    foreach sample $samples {
      lassign $sample x y
      set nearest inf
      foreach group $groups {
        set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          if {$nearest <= $limit} break
        }
      }
      if {$nearest > $limit && $nearest > $worst} {
        set worst $nearest
        set worst_point $sample
      }
    }
    if {$worst < 0} break
    lassign $worst_point x y
    set place [spare_nearest_place $segments $x $y $width [expr {$limit / 4}] {} 0]
    if {$place eq ""} {
      error "spares: no free place near [expr {double($x) / $scale}] [expr {double($y) / $scale}] um"
    }
    lappend groups [spare_put_group segments $place $number $x $y $width $channel]
    incr number
  }
  close $channel
  puts "spares: [expr {$number - $first}] groups added in gaps of the grid"
  return [expr {$number - $first}]
}

# The spare stage of a level, on its placed database: the grid's groups, the
# groups in its gaps, their protection and supplies, and the whole-group
# check against the plan's count (spare_grid, spare_radius, spare_gap and
# spare_groups in the level's configuration)
proc add_spare_groups {report_file} {
  global spare_grid spare_radius spare_gap spare_groups
  set groups [place_spare_groups {*}$spare_grid $spare_radius $report_file]
  incr groups [fill_spare_gaps $groups $spare_gap 2.0 $report_file]
  protect_spares
  global_connect
  check_spares $groups
  if {$groups != $spare_groups} {
    record_failure "spares: $groups groups placed, the plan has $spare_groups"
  }
}

# Gates and tie nets keep dont_touch, so that repair neither sizes nor
# removes the gates, nor splits a tie net into a tie cell a pin. The flops
# stay free, since the tree builder stops on a dont_touch flop; their clock
# pins are tied, so the tree never sees them.
proc protect_spares {} {
  global spare_prefix
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[string match "${spare_prefix}*_lo" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Fails unless every group is whole: the count of each role, and every input
# of every spare on its group's tie net
proc check_spares {groups} {
  global spare_group spare_tie_role
  set block [ord::get_db_block]
  set count [dict create]
  set loose {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    if {![regexp {^(.*)_([a-z0-9]+)$} [$inst getName] -> base role]} continue
    dict incr count $role
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getName] ne "${base}_lo")} {
        lappend loose [$iterm getName /]
      }
    }
  }
  foreach {role cell} $spare_group {
    set have [expr {[dict exists $count $role] ? [dict get $count $role] : 0}]
    if {$have != $groups} {
      error "spares: $have cells of role $role, wanted $groups"
    }
  }
  if {[llength $loose]} {
    error "spares: [llength $loose] spare inputs not on their tie net: [lrange $loose 0 4]"
  }
  puts "spares: $groups groups whole, every input tied"
}
