# ==============================================================================
# scan.tcl : block scan flop swap
# ==============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/top/config.tcl

open_stage $build_dir/floorplan.odb

# The reset synchronizers keep their asynchronous flops, which have no scan
# twin. They stay off the chains, and the tester drives the resets past them.
# A plain flop is allowed only where its asynchronous pin comes straight from
# a reset port of the block.
set block [ord::get_db_block]
set synchronizers {}
set unexpected {}
foreach entry [swap_scan_flops scan_en] {
  lassign $entry name master
  set from_port 0
  foreach pin {RESETN SETN} {
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      set from_port 1
    }
  }
  if {$from_port} {
    lappend synchronizers $name
  } else {
    lappend unexpected $entry
  }
}
if {[llength $unexpected]} {
  error "flops without a scan twin: [lrange $unexpected 0 9]"
}
puts "left plain: [llength $synchronizers] reset synchronizer flops"

save_stage $build_dir/scan
