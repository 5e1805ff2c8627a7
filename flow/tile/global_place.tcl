# ==============================================================================
# global_place.tcl : fit tile timing-driven global placement
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/config.tcl

read_libraries
open_stage $build_dir/pdn.odb
read_constraints $sdc_file
free_test_inputs $test_ports clk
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
check_supplies {VDD VSS}
finish_checks
