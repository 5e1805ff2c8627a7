# ==============================================================================
# faults.tcl : planted layout faults for the flow checks
# ==============================================================================

source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/common/clock.tcl
source flow/tile/config.tcl
source scripts/targets.tcl
source scripts/vt_fault.tcl

set stage [dict get {chain eco short eco slow route supply pdn macro pdn late eco skew eco port eco slvt final} $::env(FAULT)]
if {$::env(FAULT) in {slow late skew}} {
  read_libraries
}
open_stage $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Clock faults
# ------------------------------------------------------------------------------

proc time_extracted_layout {} {
  global sdc_file test_ports signal_layers clock_layers
  set ::clock_tree_built 1
  read_constraints $sdc_file
  free_test_inputs $test_ports clk
  set_propagated_clock [all_clocks]
  set_layout_rc $signal_layers $clock_layers
  read_extracted_parasitics $::env(FAULT_DIR)/plant.spef
}

# With both corners loaded, the late arrivals are those of SS
proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

proc arrival_spread_late {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc tree_buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The swapped cells are legalized and their nets routed again, so that the
# final stage can take the copy as a sound routed layout. The incremental
# route must start before the first swap.
proc reroute_swapped_cells {cells swapped} {
  set block [ord::get_db_block]
  legalize_changed_cells $cells
  set names {}
  foreach inst [concat $swapped [lmap entry [dict get [cell_changes $cells] moved] {
      $block findInst [lindex $entry 0] }]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  destroy_wires [lsort -unique $names]
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::bottom_route_layer -top_routing_layer $::top_route_layer
  file delete $::env(FAULT_DIR)/plant.spef
}

switch $::env(FAULT) {
  chain {
    # One scan flop takes its own output, as before stitching, so the
    # chain through it is cut
    set flop [lindex [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[$inst findITerm SI] ne "NULL" ? [$inst getName] : [continue]}
    }]] 100]
    set inst [$block findInst $flop]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    puts "fed $flop from its own output"
  }
  short {
    # A supply wire on M3 across the middle of the die, over signal wires
    set net   [odb::dbNet_create $block planted_short]
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]
    set layer [[ord::get_db_tech] findLayer M3]
    set x     [expr {[[$block getDieArea] dx] / 2}]
    odb::dbSBox_create $swire $layer $x [expr {10 * $dbu}] [expr {$x + 72}] [expr {50 * $dbu}] STRIPE
    puts "planted an M3 wire on net [$net getName]"
  }
  slow {
    # The gates on the worst data path at SS, from its end back, set to the
    # smallest drive and the slowest threshold voltage of their kind until
    # the path misses by 30 ps or no gate is left. At 1.25 GHz the path's
    # gates were already at their smallest drive, so the drive alone left it
    # passing. The changed cells are legalized and their nets routed again,
    # so that the copy is a sound routed layout.
    set ::clock_tree_built 1
    read_constraints $sdc_file
    free_test_inputs $test_ports clk
    set_propagated_clock [all_clocks]
    set_layout_rc $signal_layers $clock_layers
    set spef $::env(FAULT_DIR)/plant.spef
    read_extracted_parasitics $spef
    set path [[lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0] path]
    set cells [cell_states]
    global_route -start_incremental
    set nets {}
    foreach pin [lrange [$path pins] 1 end] {
      if {[worst_slack -max -corner ss] < -30} break
      set name [get_full_name $pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} continue
      if {[[$inst getMaster] isSequential]} break
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+)x(\d+)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive flavor]} continue
      foreach size {1 2 3} {
        set twin [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_R]
        if {$twin ne "NULL"} break
      }
      if {$twin eq "NULL" || ($size >= $drive && $flavor eq "ASAP7_75t_R")} continue
      $inst swapMaster $twin
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      puts "swapped [$inst getName] from $master to [$twin getName]"
    }
    legalize_changed_cells $cells
    foreach entry [dict get [cell_changes $cells] moved] {
      set inst [$block findInst [lindex $entry 0]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    destroy_wires [lsort -unique $nets]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer
    puts [format "setup slack at SS now %.1f ps" [worst_slack -max -corner ss]]
    file delete $spef
  }
  late {
    # The trunk buffers from the root down take the slowest delay cell
    # until the latest register arrives 20 ps past the insertion limit. The
    # whole tree moves, so the port registers keep their spread.
    time_extracted_layout
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {![string match spare_g* [get_full_name $pin]]} {
        lappend registers $pin
      }
    }
    set cells     [cell_states]
    set net       [[$block findBTerm clk] getNet]
    set swapped   {}
    global_route -start_incremental
    while {[latest_arrival $registers] <= $tile_insertion_limit + 20} {
      set loads [tree_buffer_loads $net]
      if {[llength $loads] != 1} {
        error "the trunk branches at [$net getName] after [llength $swapped] cells"
      }
      set inst [lindex $loads 0]
      $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
      lappend swapped $inst
      set net [[$inst findITerm Y] getNet]
      puts [format "swapped [$inst getName] for HB4xp67, latest arrival at SS %.1f ps" [latest_arrival $registers]]
    }
    reroute_swapped_cells $cells $swapped
  }
  skew {
    # The leaf buffer that clocks the most port registers is made smaller
    # step by step until the port registers spread 10 ps past the limit
    time_extracted_layout
    set ports [port_register_clock_pins]
    set leaves {}
    foreach pin $ports {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      set name   [get_full_name [get_cells -of_objects $driver]]
      if {[string match clkbuf* $name]} {
        dict incr leaves $name
      }
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set inst [$block findInst $leaf]
    set cells [cell_states]
    global_route -start_incremental
    puts "leaf $leaf clocks [dict get $leaves $leaf] port registers"
    foreach size {10 8 6f 5 4 3 2} {
      if {[arrival_spread_late $ports] > $port_arrival_spread + 10} break
      $inst swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
      puts [format "resized $leaf to BUFx$size, port registers spread %.1f ps at SS" [arrival_spread_late $ports]]
    }
    if {[arrival_spread_late $ports] <= $port_arrival_spread + 10} {
      error "the smallest buffer leaves the port registers within [expr {$port_arrival_spread + 10}] ps"
    }
    reroute_swapped_cells $cells [list $inst]
  }
  port {
    # The output win_credit is driven from the net of the input win_valid
    # instead of its register, so one port reaches another through no
    # register at all
    set input  [$block findBTerm win_valid]
    set output [$block findBTerm win_credit]
    set old    [$output getNet]
    set cells  [cell_states]
    global_route -start_incremental
    $output disconnect
    $output connect [$input getNet]
    destroy_wires [list [$old getName] [[$input getNet] getName]]
    puts "connected win_credit to [[$input getNet] getName] in place of [$old getName]"
    reroute_swapped_cells $cells {}
  }
  slvt {
    swap_to_slvt $slvt_share_limit
  }
  supply {
    # The connection rules are lost, so global_connect cannot mend the
    # supply pin that one cell loses
    clear_global_connect
    set inst [lindex [$block getInsts] end]
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
  }
  macro {
    # One SRAM left movable, and one fixed across the west edge of the die
    read_lef [lindex $sram_lefs 0]
    set master [[ord::get_db] findMaster [lindex $sram_names 0]]
    set loose [odb::dbInst_create $block $master u_loose_ram]
    $loose setLocation [expr {20 * $dbu}] [expr {10 * $dbu}]
    $loose setPlacementStatus PLACED
    set stray [odb::dbInst_create $block $master u_stray_ram]
    $stray setLocation [expr {-5 * $dbu}] [expr {30 * $dbu}]
    $stray setPlacementStatus FIRM
    puts "planted [$loose getName] and [$stray getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DIR)/$stage.odb
if {$::env(FAULT) eq "slow"} {
  write_def $::env(FAULT_DIR)/$stage.def
}
