# ==============================================================================
# eco.tcl : fit tile timing repair on the routed layout
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/tile/config.tcl

set eco_script [info script]

# A run that times one mode reads the one corner that it times
if {[info exists ::env(ECO_CORNER)]} {
  set corners [list $::env(ECO_CORNER)]
}
read_libraries 0 $corners

if {[info exists ::env(ECO_MODE)]} {
  time_signoff_mode
  exit
}

open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
free_test_inputs $test_ports clk
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers
set_cell_choices

proc repair_hold {} {
  repair_hold_timing $::hold_margin
}

run_eco_stage $build_dir/route $build_dir/eco repair_hold

finish_checks
