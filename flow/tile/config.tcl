# ==============================================================================
# config.tcl : fit tile layout settings by stage
# ==============================================================================

set design       sft_tile
set build_dir    $::env(TILE_DIR)
set sdc_file     $::env(TILE_SDC)
set test_ports   {scan_en}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die sizes are multiples of 0.432 um (sites and M5 tracks) and 2.16 um (rows
# and M4 tracks), so both orientations of the tile land on the grids.
set die_width    107.136
set die_height   60.48
set core_margin  1.08
set tap_distance 25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Spine edge (east) on M4, chain edges (north and south) on M5
set spine_layer  M4
set chain_layer  M5
set spine_pitch  0.144
set chain_pitch  0.192

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width     0.018
set strap_layer    M5
set strap_width    0.12
set strap_spacing  0.072
set strap_pitch    10.8
set strap_offset   5.4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers    M2-M5
set clock_layers     M4-M5
set place_density    0.70
set setup_margin     0
set route_adjustment 0.25
