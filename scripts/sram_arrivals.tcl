# ==============================================================================
# sram_arrivals.tcl : clock arrival at each SRAM clock pin
# ==============================================================================

source flow/common/setup.tcl
source flow/top/config.tcl

set corner $::env(ARRIVAL_CORNER)
set dir    $::env(ARRIVAL_DIR)

read_libraries 1 [list $corner]
read_tile_libraries $tile_view_libs
open_stage $dir/final.odb
set ::clock_tree_built 1
read_constraints constraints/sft_top.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $dir/final.$corner.spef

set channel [open $::env(ARRIVAL_OUT) w]
puts $channel "sram\tlate_ps\tearly_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [get_pins "[$inst getName]/clk"]
  puts $channel [format "%s\t%.1f\t%.1f" [$inst getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  incr count
}
close $channel
if {$count != 10} {
  error "$count SRAMs found, 10 expected"
}
