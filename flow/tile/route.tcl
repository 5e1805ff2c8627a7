# ==============================================================================
# route.tcl : fit tile global and detailed routing
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/config.tcl

read_libraries
open_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
free_test_inputs $test_ports clk
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers
set_cell_choices

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $build_dir/route.global.timing.rpt

# Repairs on the global routes, routed again incrementally
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_timing $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt

estimate_parasitics -global_routing
report_stage $build_dir/route.repaired.timing.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
  -output_drc $build_dir/route.drc.rpt -verbose 1

check_antennas -report_file $build_dir/route.antenna.rpt

save_stage $build_dir/route
