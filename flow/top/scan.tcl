# ==============================================================================
# scan.tcl : block scan flop swap
# ==============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/top/config.tcl

open_stage $build_dir/floorplan.odb

# The reset synchronizers and the reset stages behind them keep their
# asynchronous flops, which have no scan twin. They stay off the chains, and
# the tester drives the resets past them. A plain flop is allowed only where
# its asynchronous pin is driven, through logic alone, from the reset ports,
# test_mode or another such flop.
set block [ord::get_db_block]
set reset_ports {rst_n presetn test_mode}

proc reset_cone_ok {net plain visited} {
  upvar $visited seen
  if {[info exists seen([$net getName])]} {
    return 1
  }
  set seen([$net getName]) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $::reset_ports} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in $plain} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {![reset_cone_ok [$input getNet] $plain seen]} {
          return 0
        }
      }
    }
  }
  return 1
}

set plain {}
foreach entry [swap_scan_flops scan_en] {
  lappend plain [lindex $entry 0]
}

set synchronizers {}
set unexpected {}
foreach name $plain {
  set reset_driven 0
  foreach pin {RESETN SETN} {
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      array unset seen
      set reset_driven [reset_cone_ok [$iterm getNet] $plain seen]
    }
  }
  if {$reset_driven} {
    lappend synchronizers $name
  } else {
    lappend unexpected $name
  }
}
if {[llength $unexpected]} {
  error "flops without a scan twin: [lrange $unexpected 0 9]"
}
puts "left plain: [llength $synchronizers] reset synchronizer and reset stage flops"

save_stage $build_dir/scan
