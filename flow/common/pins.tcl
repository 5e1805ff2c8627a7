# ==============================================================================
# pins.tcl : edge pin rows placed by port query
# ==============================================================================

# Bits of the ports that match a pattern, lowest index first
proc port_bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  lsort -dictionary $names
}

# Offset in um of the track of a layer nearest to the given offset, along the
# edge that a pin row follows
proc nearest_track {layer edge offset} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $lines 0]
  set step  [expr {[lindex $lines 1] - $first}]
  set dbu   [expr {round($offset * [$block getDefUnits])}]
  set track [expr {$first + round(double($dbu - $first) / $step) * $step}]
  expr {double($track) / [$block getDefUnits]}
}

# Places the named ports in a row along one edge of the die, from the given
# offset onwards in steps of the given pitch, each on a track of the layer.
proc place_pin_row {names edge layer start pitch} {
  suppress_message PPL 70
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set scale  [$block getDefUnits]
  set width  [expr {double([$die xMax]) / $scale}]
  set height [expr {double([$die yMax]) / $scale}]
  set offset $start
  foreach name $names {
    set on_track [nearest_track $layer $edge $offset]
    switch $edge {
      north { set location [list $on_track $height] }
      south { set location [list $on_track 0] }
      east  { set location [list $width $on_track] }
      west  { set location [list 0 $on_track] }
      default { error "unknown edge $edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# Every port must have a placed pin before the cells are placed
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 9]"
  }
}
