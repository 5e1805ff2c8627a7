# ==============================================================================
# faults.tcl : planted layout faults for the placement checks
# ==============================================================================

source flow/common/setup.tcl
source flow/tile/config.tcl

open_stage $build_dir/pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
switch $::env(FAULT) {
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

write_db $::env(FAULT_DIR)/pdn.odb
