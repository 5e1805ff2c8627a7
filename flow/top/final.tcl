# ==============================================================================
# final.tcl : block fill, extraction and final timing
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/final.tcl
source flow/top/config.tcl
source flow/top/chains.tcl
source flow/top/tree.tcl

read_libraries 1 $view_corners
read_tile_libraries $tile_view_libs
open_stage $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers

place_fill $fill_cells
save_final_stage $build_dir/final $tap_cell $fill_cells

# Chains traced again after the tree and the repairs
set chains [trace_block_chains [port_bits scan_in*] [port_bits scan_out*] [read_tile_chains $tile_chains]]
write_chain_report $chains $build_dir/final.chains.rpt 0

check_final_layout       $build_dir/final
extract_final_parasitics $build_dir/final $view_corners
report_final_stage       $build_dir/final
report_clock_plan        [clock_plan_groups] $build_dir/final.tree.rpt
check_clock_plan         [clock_plan_groups] $tile_pin_spread $insertion_limit

finish_checks
