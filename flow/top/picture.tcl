# ==============================================================================
# picture.tcl : block placement and routing picture
# ==============================================================================

source flow/common/platform.tcl

set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $::env(TOP_TILE_LEF)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, cells, pins and the M5 straps; the other layers are left out so
# that the cells stay visible. A routed block shows its signal layers too,
# with the M8 and M9 mesh left out.
set hidden_layers {M1 M2 M3 M4 M6 M7 M8 M9}
if {[info exists ::env(PICTURE_ROUTED)]} {
  set hidden_layers {M1 M8 M9}
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
