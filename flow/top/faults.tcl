# ==============================================================================
# faults.tcl : planted block faults for the flow checks
# ==============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/eco.tcl
source flow/top/config.tcl
source flow/top/chains.tcl
source scripts/vt_fault.tcl
source scripts/targets.tcl

set stage [dict get {domain eco stage eco arm eco late route supply pdn macro pdn slvt final} $::env(FAULT)]
if {$::env(FAULT) eq "late"} {
  read_libraries 1
  read_tile_libraries
}
open_stage $build_dir/$stage.odb

# A scan flop of the given clock port
proc flop_of {clock} {
  foreach inst [scan_flops] {
    if {[clock_source [$inst findITerm CLK]] eq $clock} {
      return $inst
    }
  }
  error "no scan flop on $clock"
}

set block [ord::get_db_block]
switch $::env(FAULT) {
  supply {
    # The connection rules are cleared first, so that global_connect cannot
    # mend the supply pin that the SRAM loses
    clear_global_connect
    set ram [lindex [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
      set inst
    }] 0]
    [$ram findITerm VSS] disconnect
    puts "disconnected [$ram getName]/VSS"
  }
  macro {
    # A template SRAM pushed onto its tile, and a tile left movable
    set tile [$block findInst u_tile0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}[$tile getLocation]
        $inst setPlacementStatus FIRM
        puts "moved [$inst getName] onto [$tile getName]"
        break
      }
    }
    set loose [$block findInst u_tile7]
    $loose setPlacementStatus PLACED
    puts "unfixed [$loose getName]"
  }
  domain {
    # A flop of the pclk chain clocked from clk
    set flop [flop_of pclk]
    set pin  [$flop findITerm CLK]
    $pin disconnect
    $pin connect [[[flop_of clk] findITerm CLK] getNet]
    puts "moved [$flop getName] to clk"
  }
  stage {
    # The last flop of the pclk chain made the first stage of a synchronizer
    set net [[$block findBTerm {scan_out[12]}] getNet]
    while 1 {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {[$driver findITerm SI] ne "NULL"} break
      set net [[$driver findITerm A] getNet]
    }
    set pin [$driver findITerm D]
    $pin disconnect
    $pin connect [[[flop_of clk] findITerm QN] getNet]
    puts "fed [$driver getName] from clk"
  }
  arm {
    # Every arm node but those of one tile pair swapped to the faster SLVT
    # buffer, which has the same layout, so that one pair arrives late
    foreach name {clk_arm_east_buffer clk_arm_east_south_buffer clk_arm_east_north_buffer
                  clk_arm_west_south_buffer} {
      set node [$block findInst $name]
      $node setDoNotTouch 0
      $node swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
      puts "swapped [$node getName]"
    }
  }
  late {
    # The leaf buffer that clocks the spine flop of the worst hold path at
    # FF made weaker, so that its flops are clocked late and paths into them
    # miss hold. Its nets are routed again, so that the copy is a sound
    # routed layout.
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
    set_layout_rc $signal_layers $clock_layers
    set spef $::env(FAULT_DIR)/plant.spef
    read_extracted_parasitics $spef
    # The worst hold endpoint may be a tile's pin, so the first spine flop
    # among the worst endpoints is taken
    set flop NULL
    foreach path_end [find_timing_paths -path_delay min -corner ff -sort_by_slack \
                        -group_path_count 50 -endpoint_path_count 1] {
      set end  [get_full_name [get_property $path_end endpoint]]
      set inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
        set flop $inst
        break
      }
    }
    if {$flop eq "NULL"} {
      error "no spine flop among the 50 worst hold endpoints"
    }
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    # The strongest buffer that makes the block miss hold by 2 ps at FF, so
    # that the ECO stage has a miss to repair however much room the layout
    # gives. A delay cell in place of the smallest buffer misses by tens of
    # ps, more than the stage can repair without breaking setup.
    global_route -start_incremental
    set late_master ""
    foreach master {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      set slack [worst_slack -min -corner ff]
      puts [format "%s on %s: hold slack at FF %.1f ps" $master [$leaf getName] $slack]
      if {$slack < -2} {
        set late_master $master
        break
      }
    }
    if {$late_master eq ""} {
      error "no leaf buffer makes [$leaf getName]'s flops miss hold"
    }
    set nets {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    destroy_wires $nets
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer
    puts "set [$leaf getName] to $late_master, clocking [$flop getName]"
    puts [format "hold slack at FF now %.1f ps" [worst_slack -min -corner ff]]
    file delete $spef
  }
  slvt {
    swap_to_slvt $slvt_share_limit
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DIR)/$stage.odb
if {$::env(FAULT) eq "late"} {
  write_def $::env(FAULT_DIR)/$stage.def
}
