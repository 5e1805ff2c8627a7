# ==============================================================================
# eco.tcl : block timing repair on the routed layout
# ==============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/top/config.tcl

set eco_script [info script]

# A run that times one mode reads the one corner that it times
if {[info exists ::env(ECO_CORNER)]} {
  set corners [list $::env(ECO_CORNER)]
}
read_libraries 1 $corners
read_tile_libraries

if {[info exists ::env(ECO_MODE)]} {
  time_signoff_mode
  exit
}

open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_layout_rc $signal_layers $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_cell_choices

# Hold in both modes, as in the routing stage
proc repair_hold {} {
  repair_timing -hold -hold_margin $::hold_margin
  repair_shift_hold $::hold_margin $::build_dir/eco.shift.timing.rpt
  buffer_bare_inputs $::driver_cell $::test_ports
}

run_eco_stage $build_dir/route $build_dir/eco repair_hold

finish_checks
