# ==============================================================================
# scan.tcl : swap of plain flops for their scan twins
# ==============================================================================

source [file join [file dirname [info script]] spares.tcl]

# Replaces each plain flop that has a scan twin by that twin, under the same
# name, place and nets. SE goes to the scan enable port. Until the chains are
# stitched, SI takes the flop's own output, so SI is never left floating and
# the function is unchanged while SE is low. Returns the flops left plain.
proc swap_scan_flops {scan_enable} {
  global scan_twins
  set db        [ord::get_db]
  set block     [ord::get_db_block]
  set enable    [[$block findBTerm $scan_enable] getNet]
  set swapped   0
  set plain     {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set master_name [$master getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} continue
    if {![dict exists $scan_twins $kind]} {
      if {[string match DFF* $kind] || [string match DHL* $kind] || [string match DLL* $kind]} {
        lappend plain "[$inst getName] $master_name"
      }
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $kind]_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin [dict get $scan_twins $kind]_$suffix in the libraries"
    }

    # Connections of the plain flop
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # Scan twin under the same name
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$origin
    if {$status ne "NONE"} {
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $plain] left plain"
  return $plain
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

# Scan flops are the instances with a scan data pin, so clock gates, whose
# latch has a scan enable but no SI, never join a chain. Spare flops are left
# out by name: their clock pin is tied, so they could not shift.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[is_spare $inst]} continue
    lappend flops $inst
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that only drove a net left without loads, such as the tie
# cell and buffer that held a scan output low before stitching.
proc sweep_undriven_cone {net} {
  if {[$net getBTermCount] || [llength [$net getITerms]] > 1} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} return
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_undriven_cone $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Splits the flops into one vertical stripe per chain, equal in count, and
# orders each stripe in bands of the given height from the south edge up,
# alternating west to east and east to west. Each chain then runs from its
# scan input on the south edge to its scan output on the north edge.
proc order_scan_chains {flops chain_count band_height} {
  set block  [ord::get_db_block]
  set scale  [$block getDefUnits]
  set band   [expr {round($band_height * $scale)}]
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set chains {}
  set total  [llength $points]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first  [expr {$chain * $total / $chain_count}]
    set last   [expr {($chain + 1) * $total / $chain_count - 1}]
    set keyed  {}
    foreach point [lrange $points $first $last] {
      lassign $point inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}] $x $y]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend chains [lmap entry $keyed { list {*}[lindex $entry 0] [lindex $entry 3] [lindex $entry 4] }]
  }
  return $chains
}

# Connects each chain from its scan input through SI and QN of every flop to
# its scan output. The flops keep their own D and QN nets. Writes one line a
# chain to the report: ports, length, estimated wire and end flops.
proc stitch_scan_chains {scan_inputs scan_outputs band_height report_file} {
  set block  [ord::get_db_block]
  set scale  [$block getDefUnits]
  set chains [order_scan_chains [scan_flops] [llength $scan_inputs] $band_height]
  set channel [open $report_file w]
  puts $channel [format "%-12s %-12s %6s %9s  %s" input output flops wire_um ends]
  foreach chain $chains input $scan_inputs output $scan_outputs {
    set net    [port_net $input]
    set wire   0
    set last_x ""
    foreach entry $chain {
      lassign $entry inst x y
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $net
      }
      if {$last_x ne ""} {
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
    }
    set bterm [$block findBTerm $output]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
      sweep_undriven_cone $old
    }
    puts $channel [format "%-12s %-12s %6d %9.0f  %s .. %s" $input $output [llength $chain] \
      [expr {double($wire) / $scale}] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# Follows each chain from its scan input through buffers and inverters to
# the SI pins of the flops, and returns for each chain its scan output, its
# length and the number of inversions between input and output, the flops'
# own QN included. Fails unless every scan flop lies on exactly one chain.
proc trace_scan_chains {scan_inputs scan_outputs} {
  set block  [ord::get_db_block]
  set flops  [scan_flops]
  set seen   [dict create]
  set result {}
  foreach input $scan_inputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set inversions 0
    set output ""
    while {$output eq ""} {
      lassign [follow_scan_net $net $scan_outputs] kind target turns
      incr inversions $turns
      switch $kind {
        flop {
          set name [$target getName]
          if {[dict exists $seen $name]} {
            error "scan chain from $input reaches $name a second time"
          }
          dict set seen $name $input
          incr length
          incr inversions
          set net [[$target findITerm QN] getNet]
        }
        port { set output [$target getName] }
      }
    }
    lappend result [list $input $output $length $inversions]
  }
  set missing [expr {[llength $flops] - [dict size $seen]}]
  if {$missing} {
    set names {}
    foreach inst $flops {
      if {![dict exists $seen [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    error "$missing scan flops are on no chain: [lrange $names 0 4]"
  }
  return $result
}

# Next chain element behind a net: a flop's SI pin or an output port, found
# through buffers and inverters. Returns its kind, the object and the
# inverters passed. Branches that end elsewhere, such as functional loads
# behind a buffer that also feeds the chain, are dropped.
proc follow_scan_net {net scan_outputs {turns 0}} {
  if {$net eq "NULL"} {
    error "scan chain ends on an unconnected pin"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $turns]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set next_turns [expr {$turns + ($kind eq "INV")}]
        if {![catch {follow_scan_net [$term getNet] $scan_outputs $next_turns} next]} {
          lappend found $next
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $scan_outputs} {
      lappend found [list port $bterm $turns]
    }
  }
  if {[llength $found] != 1} {
    error "scan chain forks or ends at net [$net getName] ([llength $found] next elements)"
  }
  return [lindex $found 0]
}
