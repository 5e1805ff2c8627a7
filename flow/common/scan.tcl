# ==============================================================================
# scan.tcl : swap of plain flops for their scan twins
# ==============================================================================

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
