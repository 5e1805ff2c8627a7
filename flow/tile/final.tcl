# ==============================================================================
# final.tcl : fit tile fill, extraction and final timing
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/final.tcl
source flow/tile/config.tcl

read_libraries 0 $view_corners
open_stage $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
free_test_inputs $test_ports clk
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers

place_fill $fill_cells
save_final_stage $build_dir/final $tap_cell $fill_cells

# Chains traced again after the tree and the repairs
set channel [open $build_dir/final.chains.rpt w]
puts $channel [format "%-12s %-12s %6s %10s" input output flops inversions]
foreach chain [trace_scan_chains [port_bits scan_in*] [port_bits scan_out*]] {
  puts $channel [format "%-12s %-12s %6d %10d" {*}$chain]
}
close $channel

check_final_layout       $build_dir/final
extract_final_parasitics $build_dir/final $view_corners
report_final_stage       $build_dir/final

finish_checks
