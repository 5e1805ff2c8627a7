# ==============================================================================
# config.tcl : block layout settings by stage
# ==============================================================================

set design      sft_top
set build_dir   $::env(TOP_DIR)
set sdc_file    $::env(TOP_SDC)
set test_ports  {scan_en test_mode}
set reset_ports {rst_n presetn}

# Abstract of the fit tile: one LEF, a Liberty view for each placement
# corner, and all three corners for the final timing
set tile_lef        $::env(TOP_TILE_LEF)
set tile_libs       $::env(TOP_TILE_LIBS)
set tile_view_libs  $::env(TOP_TILE_VIEW_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Positions snap to 0.432 um across (sites and M5 tracks) and 2.16 um up (rows
# and M4 tracks). place_macro then moves the mirrored east column onto the M5
# tracks, which takes it 0.024 um west of the die edge.
set x_grid        0.432
set y_grid        2.16

# The core stays one row inside the north and south edges, so that the outer
# rails and the straps that end on them lie inside the die. The tile columns
# abut the west and east edges.
set core_margin   0.27

set channel       10.0
set spine_width   82.0
set strip_logic   12.0
set south_margin  4.32
set north_strip   28.0
set keepout_size  25.0
set row_halo      1.08
set tap_distance  25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer     M5
set pin_pitch     0.288
set apb_pitch     0.192

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width    0.018

# M5 straps feed the rails and the SRAM pins, M6 crosses the tiles' M5 straps
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      5.4
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      10.8

# The mesh reaches M6 through stacked vias. Their cut pitch keeps V6 to V8 at
# the spacing that the layout rules want, which is wider than the LEF's. The
# M8 straps run parallel to M6 at twice its pitch, each pair midway between
# two M6 pairs, so that no M8 strap of the other net blocks a stack.
set mesh_width      1.6
set mesh_spacing    2.0
set mesh_pitch      [expr {2 * $m6_pitch}]
set stack_cut_pitch 0.114

# V6 in the stacks takes bar cuts 0.288 um long, which stay 45 nm apart only
# at a pitch of 0.34 um across. Two columns of them keep the M7 pads at
# 0.628 um, under the 0.64 um width limit of M7 in the layout rules.
set stack_bar_pitch {0.34 0.114}
set stack_columns   2

# ------------------------------------------------------------------------------
# Placement and routing estimates
# ------------------------------------------------------------------------------

set top_routing_layer M7
set signal_layers     M2-$top_routing_layer
set clock_layers      M4-$top_routing_layer
set place_density     0.60
set setup_margin      0
set route_adjustment  0.3

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups on a grid of 22 by 21 over the core, pitches of 14.4 and 14.6 um,
# each on the free place nearest its grid point within 7.5 um, which brings
# the points over the tiles into the channels beside them. Points with no
# free place so near, over the tiles and SRAMs, get no group. Free rows left
# farther than 15.5 um from every group, such as the strip under the strip
# buffers, get a group of their own.
set spare_grid   {22 21}
set spare_radius 7.5
set spare_gap    15.5
set spare_groups 244

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain report of the tile, whose four chains each column links in series
set tile_chains   $::env(TOP_TILE_CHAINS)

# Band height of the chain order, near sqrt(2 A / N) for a quarter of the
# spine (about 6,000 um2) holding some 850 flops
set scan_band     3.78

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The trunk and the arms to the tile clock pins are placed by the script, and
# the tree builder makes the spine's leaf trees under them. The arm nodes
# stand in the channels, half a channel from the tile clock pins.
set clock_wire_layer   M5
set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_buffers      {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set trunk_buffer       BUFx12_ASAP7_75t_R
set delay_buffer       BUFx2_ASAP7_75t_R
set sram_buffer        BUFx12_ASAP7_75t_R

# A gated SRAM's gate takes the tree net this many levels above the nearest
# leaf, so that delay buffers can bring the SRAM to the registers' arrival
# plus the offset (ps)
set sram_tap_levels    1
set sram_clock_offset  0

# The spine's balance target is estimated from placement. Routed, the spine
# registers came 5 ps after the tiles' port registers at 1.125 GHz, but 26 ps
# before them in the first build at 1.25 GHz, which took 20 ps from the port
# paths in flat timing. That grade aims the spine later by the difference.
set spine_clock_offset [dict get {1125 0 1250 25} $::env(SFT_GRADE)]
set clock_max_skew     40
set clock_max_slew     50
set tile_pin_spread    10
set insertion_limit    595
set hold_margin        10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router keeps off M1 and reaches the cells' M1 pins by V1 alone, as in
# the tile, because a router wire on M1 widens a pin over its V0.
set bottom_route_layer M2
set top_route_layer    $top_routing_layer

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

set view_corners {ss tt ff}
set fill_cells   {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

# Only the views of the corners that the session defined are read
proc read_tile_libraries {{libs ""}} {
  if {$libs eq ""} {
    set libs $::tile_libs
  }
  set defined [lmap corner [sta::corners] { $corner name }]
  dict for {corner file} $libs {
    if {$corner in $defined} {
      read_liberty -corner $corner $file
    }
  }
}

# ------------------------------------------------------------------------------
# Scan shift hold
# ------------------------------------------------------------------------------

# Hold is repaired with the test inputs held as in scan shift. Hold does not
# depend on the period, so the functional clocks serve. The tester drives
# the resets as data in shift, so their hold and removal checks come back
# for this pass.
proc repair_shift_hold {margin report_file} {
  foreach port $::test_ports {
    unset_case_analysis [get_ports $port]
    set_case_analysis 1 [get_ports $port]
  }
  unset_path_exceptions -hold -from [get_ports $::reset_ports]
  repair_timing -hold -hold_margin $margin
  report_stage $report_file
  set_false_path -hold -from [get_ports $::reset_ports]
  foreach port $::test_ports {
    unset_case_analysis [get_ports $port]
    set_case_analysis 0 [get_ports $port]
  }
}
