# ==============================================================================
# route.tcl : block global and detailed routing
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/top/config.tcl

read_libraries 1
read_tile_libraries
open_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_cell_choices

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow that is left,
# so detailed routing never starts on a congested block
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $build_dir/route.global.timing.rpt

# Repairs on the global routes, routed again incrementally
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin $build_dir/route.shift.timing.rpt
buffer_bare_inputs $driver_cell $test_ports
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
