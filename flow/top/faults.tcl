# ==============================================================================
# faults.tcl : planted block faults for the placement checks
# ==============================================================================

source flow/common/setup.tcl
source flow/top/config.tcl

open_stage $build_dir/pdn.odb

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
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DIR)/pdn.odb
