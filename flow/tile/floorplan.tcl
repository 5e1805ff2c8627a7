# ==============================================================================
# floorplan.tcl : fit tile die, rows, taps and pins
# ==============================================================================

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/tile/config.tcl

read_physical_views
read_libraries
read_verilog $::env(TILE_NETLIST)
link_design $design

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------------------
# Spine edge
# ------------------------------------------------------------------------------

# South to north: static inputs, template port, clock at the middle, window port
set below_clock [concat \
  [port_bits cfg_pos_gain*] [port_bits cfg_amp_gain*] \
  [port_bits scan_en] [port_bits rst_n] \
  [port_bits tpl_rd] [port_bits tpl_addr*] [port_bits tpl_data*]]
set above_clock [concat \
  [port_bits win_valid] [port_bits win_data*] [port_bits win_credit]]

set middle [expr {$die_height / 2}]
place_pin_row $below_clock east $spine_layer \
  [expr {$middle - [llength $below_clock] * $spine_pitch}] $spine_pitch
place_pin_row clk east $spine_layer $middle $spine_pitch
place_pin_row $above_clock east $spine_layer [expr {$middle + $spine_pitch}] $spine_pitch

# ------------------------------------------------------------------------------
# Chain edges
# ------------------------------------------------------------------------------

# Each input on the south edge faces its output on the north edge, so that a
# column of tiles chains straight across the channels.
set chain_outputs [concat [port_bits chain_out_valid] [port_bits chain_out_data*] [port_bits scan_out*]]
set chain_inputs  [concat [port_bits chain_in_valid]  [port_bits chain_in_data*]  [port_bits scan_in*]]

# The rows are centred in the gap between the two M5 strap pairs nearest the
# spine edge, because a strap that meets a pin is cut short.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set last_pair  [expr {int(($die_width - 2 * $core_margin - $strap_offset - $pair_width) / $strap_pitch)}]
set gap_middle [expr {$core_margin + $strap_offset + ($last_pair - 0.5) * $strap_pitch + $pair_width / 2}]
set first      [expr {$gap_middle - ([llength $chain_outputs] - 1) * $chain_pitch / 2}]

place_pin_row $chain_outputs north $chain_layer $first $chain_pitch
place_pin_row $chain_inputs  south $chain_layer $first $chain_pitch

check_pins_placed

save_stage $build_dir/floorplan
