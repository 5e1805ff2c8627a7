# ==============================================================================
# stitch.tcl : block scan chains stitched by location
# ==============================================================================

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/top/config.tcl
source flow/top/chains.tcl

read_libraries 1
read_tile_libraries
open_stage $build_dir/detail_place.odb

set tile_figures [read_tile_chains $tile_chains]
set tile_bits    [dict size $tile_figures]

# ------------------------------------------------------------------------------
# Column chains
# ------------------------------------------------------------------------------

# Chain 4 * column + bit enters the south tile of its column and leaves the
# north tile, west column first
set column 0
foreach tiles [tile_columns] {
  for {set bit 0} {$bit < $tile_bits} {incr bit} {
    set chain [expr {$tile_bits * $column + $bit}]
    link_tiles $tiles $bit "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  incr column
}
set spine_chain [expr {2 * $tile_bits}]

# ------------------------------------------------------------------------------
# Spine chains
# ------------------------------------------------------------------------------

set domains [scan_flop_domains]
set stages  [synchronizer_first_stages $domains]
puts "synchronizer first stages: [dict size $stages]"

set clk_flops  {}
set pclk_flops {}
foreach inst [scan_flops] {
  switch [dict get $domains [$inst getName]] {
    clk     { lappend clk_flops $inst }
    pclk    { lappend pclk_flops $inst }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# Four chains on clk by location, then one on pclk
set spine_chains [concat [order_scan_chains $clk_flops 4 $scan_band] \
                         [order_scan_chains $pclk_flops 1 $scan_band]]

foreach chain $spine_chains {
  set flops [end_on_plain_flop [lmap entry $chain { lindex $entry 0 }] $stages]
  link_flops $flops "scan_in\[$spine_chain\]" "scan_out\[$spine_chain\]"
  incr spine_chain
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set chains [trace_block_chains [port_bits scan_in*] [port_bits scan_out*] $tile_figures]
write_chain_report $chains $build_dir/stitch.chains.rpt

save_stage $build_dir/stitch
