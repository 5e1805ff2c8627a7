# ==============================================================================
# detail_place.tcl : fit tile repair and legal placement
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/config.tcl

read_libraries
open_stage $build_dir/stitch.odb
read_constraints $sdc_file
free_test_inputs $test_ports clk
set_layout_rc $signal_layers $clock_layers
set_cell_choices

# Every switching port gets its own buffer next to the pin
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair sizes every cell for slack and area together, and by default
# keeps the slack it gains beyond the target. Given back for area, it leaves
# room for the spares in the 1.25 GHz tile.
set_opt_config -spend_slack 1
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

estimate_parasitics -placement
report_stage         $build_dir/detail_place.timing.rpt
report_design_area > $build_dir/detail_place.area.rpt
report_cell_usage  > $build_dir/detail_place.cells.rpt
report_vt_share      $build_dir/detail_place.vt.rpt

save_stage $build_dir/detail_place
write_verilog $build_dir/detail_place.v

# ------------------------------------------------------------------------------
# Routability
# ------------------------------------------------------------------------------

# A trial global route, which is not saved, shows the congestion in the log
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $build_dir/detail_place.legal.rpt}]} {
  record_failure "illegal placement, see $build_dir/detail_place.legal.rpt"
}
check_constraints $build_dir/detail_place.setup.rpt
check_supplies {VDD VSS} 1
finish_checks
