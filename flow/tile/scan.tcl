# ==============================================================================
# scan.tcl : fit tile scan flop swap
# ==============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/tile/config.tcl

open_stage $build_dir/floorplan.odb

set plain [swap_scan_flops scan_en]
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

save_stage $build_dir/scan
