# ==============================================================================
# picture.tcl : fit tile placement picture
# ==============================================================================

source flow/common/platform.tcl

set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# M1 and M2 are hidden, so that the cells, pins and M5 straps show
# The document pictures take a coarser resolution (PICTURE_RESOLUTION, um a
# pixel) to stay small
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
save_image -resolution $resolution \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
