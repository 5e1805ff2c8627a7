# ==============================================================================
# stitch.tcl : fit tile scan chains stitched by location
# ==============================================================================

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/tile/config.tcl

open_stage $build_dir/spares.odb

set scan_inputs  [port_bits scan_in*]
set scan_outputs [port_bits scan_out*]
stitch_scan_chains $scan_inputs $scan_outputs $scan_band $build_dir/stitch.chains.rpt

# Chains traced from the scan inputs, so a flop left off a chain stops the run
set channel [open $build_dir/stitch.trace.rpt w]
puts $channel [format "%-12s %-12s %6s %10s" input output flops inversions]
foreach chain [trace_scan_chains $scan_inputs $scan_outputs] {
  puts $channel [format "%-12s %-12s %6d %10d" {*}$chain]
}
close $channel

save_stage $build_dir/stitch
