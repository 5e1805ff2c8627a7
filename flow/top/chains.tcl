# ==============================================================================
# chains.tcl : block scan chains by clock domain and column
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Clock port behind a clock pin, traced back through buffers, inverters and
# clock gates. Returns an empty string where the trace ends elsewhere.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock pin of a flop, SRAM or tile, or NULL
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock port of each scan flop, by instance name
proc scan_flop_domains {} {
  set domains [dict create]
  foreach inst [scan_flops] {
    dict set domains [$inst getName] [clock_source [$inst findITerm CLK]]
  }
  return $domains
}

# First stages of synchronizers: scan flops whose data comes, through
# buffers and inverters alone, from a flop of another clock domain.
proc synchronizer_first_stages {domains} {
  set stages [dict create]
  foreach inst [scan_flops] {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} break
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set pin [clock_pin $driver]
        if {$pin eq "NULL"} break
        set source [clock_source $pin]
        if {$source ne "" && $source ne [dict get $domains [$inst getName]]} {
          dict set stages [$inst getName] [$driver getName]
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $stages
}

# ------------------------------------------------------------------------------
# Tile chains
# ------------------------------------------------------------------------------

# Length and inversions of each tile chain, by bit, from the tile's own
# chain report
proc read_tile_chains {path} {
  set channel [open $path]
  set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
  close $channel
  set figures [dict create]
  foreach line $lines {
    lassign $line input output length inversions
    if {![regexp {\[(\d+)\]} $input -> bit]} {
      error "unexpected line in $path: $line"
    }
    dict set figures $bit [list $length $inversions]
  }
  if {![dict size $figures]} {
    error "no chains in $path"
  }
  return $figures
}

# Tile columns, each listed from south to north
proc tile_columns {} {
  set block  [ord::get_db_block]
  set middle [expr {[[$block getDieArea] xMax] / 2}]
  set columns {{} {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm {scan_in[0]}] eq "NULL"} continue
    set box    [$inst getBBox]
    set column [expr {[$box xMin] + [$box xMax] > 2 * $middle}]
    lset columns $column [concat [lindex $columns $column] [list [list [$box yMin] $inst]]]
  }
  lmap column $columns {
    lmap entry [lsort -integer -index 0 $column] { lindex $entry 1 }
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Moves an input pin onto a chain net, and removes the tie cell or buffer
# that held it before
proc move_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    sweep_undriven_cone $old
  }
}

proc connect_output_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    sweep_undriven_cone $old
  }
}

# Links a column's tiles, south to north, on chain bit of every tile
proc link_tiles {tiles bit input output} {
  set net [port_net $input]
  foreach tile $tiles {
    move_input [$tile findITerm "scan_in\[$bit\]"] $net
    set net [output_net [$tile findITerm "scan_out\[$bit\]"] "scan_[$tile getName]_out$bit"]
  }
  connect_output_port $output $net
}

# Links flops in the given order from SI to QN
proc link_flops {flops input output} {
  set net [port_net $input]
  foreach inst $flops {
    move_input [$inst findITerm SI] $net
    set net [output_net [$inst findITerm QN] "[$inst getName]_qn"]
  }
  connect_output_port $output $net
}

# Moves the last flop that is no synchronizer first stage to the end of the
# order, so that no chain ends on such a stage
proc end_on_plain_flop {flops stages} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $stages [[lindex $flops $index] getName]]} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  error "every flop of the chain is a synchronizer first stage"
}

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# Next element behind a chain net: a scan flop's SI, a tile's scan input or
# an output port, found through buffers and inverters. Returns its kind, the
# object, the bit for a tile and the inverters passed.
proc next_chain_element {net scan_outputs {turns 0}} {
  if {$net eq "NULL"} {
    error "scan chain ends on an unconnected pin"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {$pin eq "SI"} {
      lappend found [list flop $inst "" $turns]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list tile $inst $bit $turns]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set next_turns [expr {$turns + ($kind eq "INV")}]
        if {![catch {next_chain_element [$term getNet] $scan_outputs $next_turns} next]} {
          lappend found $next
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $scan_outputs} {
      lappend found [list port $bterm "" $turns]
    }
  }
  if {[llength $found] != 1} {
    error "scan chain forks or ends at net [$net getName] ([llength $found] next elements)"
  }
  return [lindex $found 0]
}

# Follows every chain from its input port and returns for each its ports,
# clock domain, length and inversions, tile flops included. Fails on a
# chain that mixes domains or ends on a synchronizer first stage, and unless
# every scan flop and every tile chain lies on exactly one chain.
proc trace_block_chains {scan_inputs scan_outputs tile_figures} {
  set block   [ord::get_db_block]
  set domains [scan_flop_domains]
  set stages  [synchronizer_first_stages $domains]
  set seen    [dict create]
  set result  {}
  foreach input $scan_inputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set inversions 0
    set chain_domains {}
    set last ""
    set output ""
    while {$output eq ""} {
      lassign [next_chain_element $net $scan_outputs] kind target bit turns
      incr inversions $turns
      switch $kind {
        flop {
          set name [$target getName]
          lappend chain_domains [dict get $domains $name]
          incr length
          incr inversions
          set net  [[$target findITerm QN] getNet]
          set last $name
        }
        tile {
          set name "[$target getName]/scan_in\[$bit\]"
          lappend chain_domains [clock_source [clock_pin $target]]
          lassign [dict get $tile_figures $bit] tile_length tile_turns
          incr length $tile_length
          incr inversions $tile_turns
          set net  [[$target findITerm "scan_out\[$bit\]"] getNet]
          set last $name
        }
        port {
          set output [$target getName]
          continue
        }
      }
      if {[dict exists $seen $name]} {
        error "scan chain from $input reaches $name a second time"
      }
      dict set seen $name $input
    }
    set chain_domains [lsort -unique $chain_domains]
    if {[llength $chain_domains] != 1 || $chain_domains eq "{}"} {
      error "scan chain from $input has the clock domains {$chain_domains}"
    }
    if {[dict exists $stages $last]} {
      error "scan chain from $input ends on the synchronizer first stage $last"
    }
    lappend result [list $input $output $length $inversions [lindex $chain_domains 0]]
  }

  set missing {}
  foreach inst [scan_flops] {
    if {![dict exists $seen [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  foreach tile [concat {*}[tile_columns]] {
    dict for {bit figures} $tile_figures {
      if {![dict exists $seen "[$tile getName]/scan_in\[$bit\]"]} {
        lappend missing "[$tile getName]/scan_in\[$bit\]"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] scan flops or tile chains are on no chain: [lrange $missing 0 4]"
  }
  return $result
}

# The shift bench reads the first four columns, so the clock domain is
# written only where asked
proc write_chain_report {chains report_file {with_clock 1}} {
  set channel [open $report_file w]
  set header [format "%-12s %-12s %6s %10s" input output flops inversions]
  puts $channel [expr {$with_clock ? "$header  clock" : $header}]
  foreach chain $chains {
    set line [format "%-12s %-12s %6d %10d" {*}[lrange $chain 0 3]]
    puts $channel [expr {$with_clock ? "$line  [lindex $chain 4]" : $line}]
  }
  close $channel
}
