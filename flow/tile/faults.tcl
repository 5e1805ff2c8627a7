# ==============================================================================
# faults.tcl : planted layout faults for the placement checks
# ==============================================================================

source flow/common/setup.tcl
source flow/tile/config.tcl

set stage [expr {$::env(FAULT) in {chain short} ? "route" : "pdn"}]
open_stage $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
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
