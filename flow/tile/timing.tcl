# ==============================================================================
# timing.tcl : fit tile timing of one sign-off mode
# ==============================================================================

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/endpoints.tcl
source flow/tile/config.tcl

set mode $::env(TIMING_MODE)

read_libraries 0 $view_corners
open_stage $build_dir/final.odb

# The sign-off SDC of the mode, with its case analysis
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/final.$corner.spef
}

report_stage      $build_dir/timing.$mode.rpt
report_clock_tree $build_dir/timing.$mode.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/timing.$mode.limits.rpt
report_hold_endpoints $build_dir/timing.$mode.hold.rpt ff 10
