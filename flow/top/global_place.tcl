# ==============================================================================
# global_place.tcl : block timing-driven global placement
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/top/config.tcl

read_libraries 1
read_tile_libraries
open_stage $build_dir/pdn.odb
read_constraints $sdc_file

# The test inputs keep their functional case analysis here. Freed at 888.9 ps,
# scan_en would be timed into the tiles' scan enable arcs, a path that only
# switches at the 10 ns shift clock. Repair still buffers its fanout.
set_layout_rc $signal_layers $clock_layers
set_cell_choices

global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_stage $build_dir/global_place.timing.rpt

save_stage $build_dir/global_place

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_constraints $build_dir/global_place.setup.rpt
check_macros
check_supplies {VDD VSS} 0
finish_checks
