# ==============================================================================
# config.tcl : block layout settings by stage
# ==============================================================================

set design     sft_top
set build_dir  $::env(TOP_DIR)
set sdc_file   $::env(TOP_SDC)
set test_ports {scan_en test_mode}

# Abstract of the fit tile: one LEF, and a Liberty view for each corner
set tile_lef   $::env(TOP_TILE_LEF)
set tile_libs  $::env(TOP_TILE_LIBS)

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
# Tile views
# ------------------------------------------------------------------------------

proc read_tile_libraries {} {
  dict for {corner file} $::tile_libs {
    read_liberty -corner $corner $file
  }
}
