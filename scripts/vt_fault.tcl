# ==============================================================================
# vt_fault.tcl : SLVT swap for the planted share faults
# ==============================================================================

# Standard RVT cells take their SLVT twins, which have the same footprint,
# in name order until SLVT holds 2 points past the limit
proc swap_to_slvt {limit} {
  set block [ord::get_db_block]
  set cells {}
  set slvt  0
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    } elseif {[string match *_ASAP7_75t_R $master]} {
      lappend cells [$inst getName]
    }
    incr total
  }

  set goal [expr {int(ceil(($limit + 2) / 100.0 * $total))}]
  set swapped 0
  foreach name [lsort -dictionary $cells] {
    if {$slvt >= $goal} break
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $twin
    incr slvt
    incr swapped
  }
  if {$slvt < $goal} {
    error "only $slvt of $total cells could be made SLVT"
  }
  puts "swapped $swapped RVT cells for their SLVT twins, $slvt of $total cells now SLVT"
}
