# ==============================================================================
# final.tcl : fit tile fill, extraction and final timing
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/tile/config.tcl

read_libraries 0 $view_corners
open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
free_test_inputs $test_ports clk
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage $build_dir/final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/final.v

# Chains traced again after the tree and the repairs
set channel [open $build_dir/final.chains.rpt w]
puts $channel [format "%-12s %-12s %6s %10s" input output flops inversions]
foreach chain [trace_scan_chains [port_bits scan_in*] [port_bits scan_out*]] {
  puts $channel [format "%-12s %-12s %6d %10d" {*}$chain]
}
close $channel

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Failures are reported here and end the run after the reports
if {[catch {check_placement -verbose -report_file_name $build_dir/final.legal.rpt}]} {
  record_failure "illegal placement, see $build_dir/final.legal.rpt"
}
detailed_route -check_only -output_drc $build_dir/final.drc.rpt
set channel [open $build_dir/final.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} {
  record_failure "$violations routing violations, see $build_dir/final.drc.rpt"
}
set antennas [check_antennas -report_file $build_dir/final.antenna.rpt]
if {$antennas} {
  record_failure "$antennas antenna violations, see $build_dir/final.antenna.rpt"
}
check_supplies {VDD VSS} 1

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so every corner gets the same SPEF
extract_parasitics -ext_model_file $rcx_rules
foreach corner $view_corners {
  write_spef $build_dir/final.$corner.spef
}
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/final.$corner.spef
}

report_stage         $build_dir/final.timing.rpt
report_clock_tree    $build_dir/final.clock.rpt
report_design_area > $build_dir/final.area.rpt
report_cell_usage  > $build_dir/final.cells.rpt
report_vt_share      $build_dir/final.vt.rpt
report_utilization   $build_dir/final.utilization.rpt

finish_checks
