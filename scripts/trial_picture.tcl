# ==============================================================================
# trial_picture.tcl : picture of the corner trial around the monitor
# ==============================================================================

source flow/common/platform.tcl

set_thread_count $threads

read_lef $::env(TRIAL_TECH_LEF)
read_lef [lindex $cell_lefs 0]
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(TRIAL_MONITOR_LEF)
read_def $::env(PICTURE_DEF)

# The monitor with 20 um of the block and the chip around it
set box [[[ord::get_db_block] findInst u_monitor] getBBox]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] margin {-20 -20 20 20} {
  expr {$value / 1000.0 + $margin}
}]
save_image -area $area -resolution 0.05 -display_option {Misc/Instances/Names true} $::env(PICTURE_PNG)
