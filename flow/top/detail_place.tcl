# ==============================================================================
# detail_place.tcl : block repair and legal placement
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/top/config.tcl

read_libraries 1
read_tile_libraries
open_stage $build_dir/spares.odb
read_constraints $sdc_file

# The test inputs keep their functional case analysis here. Freed at 888.9 ps,
# scan_en would be timed into the tiles' scan enable arcs, a path that only
# switches at the 10 ns shift clock. Repair still buffers its fanout.
set_layout_rc $signal_layers $clock_layers
set_cell_choices

# Every switching port gets its own buffer next to the pin
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

estimate_parasitics -placement
report_stage       $build_dir/detail_place.timing.rpt
report_design_area > $build_dir/detail_place.area.rpt
report_cell_usage  > $build_dir/detail_place.cells.rpt
report_vt_share      $build_dir/detail_place.vt.rpt

save_stage $build_dir/detail_place

# ------------------------------------------------------------------------------
# Routability
# ------------------------------------------------------------------------------

# A trial global route shows the congestion in the channels and at the macro
# pins in the log; it is not saved
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $build_dir/detail_place.legal.rpt}]} {
  record_failure "illegal placement, see $build_dir/detail_place.legal.rpt"
}
check_constraints $build_dir/detail_place.setup.rpt
check_macros
check_supplies {VDD VSS}
finish_checks
