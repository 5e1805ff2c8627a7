# ==============================================================================
# gate_picture.tcl : routed window around one SRAM clock gate
# ==============================================================================

source flow/common/platform.tcl

set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $::env(TOP_TILE_LEF)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A window of 2 x HALF um centred on the gate, with its name shown and the
# M8 and M9 mesh left out
set block [ord::get_db_block]
set gate  [$block findInst $::env(PICTURE_GATE)]
if {$gate eq "NULL"} {
  error "no instance $::env(PICTURE_GATE)"
}
set scale [$block getDefUnits]
set box   [$gate getBBox]
set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
set half  $::env(PICTURE_HALF)

save_image -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
  -resolution 0.01 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
