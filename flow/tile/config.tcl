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
# Scan chains
# ------------------------------------------------------------------------------

# Band height of the chain order, near sqrt(2 A / N) for a stripe of area A
# holding N flops (1,500 um2 and 1,370 flops), so that the wire across the
# bands and the wire along them are about equal.
set scan_band    1.62

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups on a grid of 7 by 4 over the core, pitches of 15.0 and 14.6 um, so
# that no point lies more than 14.8 um from a grid point. A group may sit up
# to 2.5 um from its grid point. Free rows left farther than 15.5 um from
# every group would get a group of their own, which keeps every cell within
# the plan's 17 um after legalization.
set spare_grid   {7 4}
set spare_radius 2.5
set spare_gap    15.5
set spare_groups 28

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers    M2-M5
set clock_layers     M4-M5
set place_density    0.70
set setup_margin     0
set route_adjustment 0.25

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_wire_layer  M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers     {BUFx12_ASAP7_75t_R}
set clock_max_skew    60
set clock_max_slew    50

# Reach of a clock buffer's centre from the nearest VDD strap (um), 0 for
# none. The 1.25 GHz tile's static drop reached 1.04% of VDD at three clock
# buffers midway between two straps, 1.02% with a reach of 2.7 um, and 0.80%
# with 1.0 um. Release 1.2's tile measured 0.79% and keeps its layout.
set clock_strap_reach [dict get {1125 0 1250 1.0} $::env(SFT_GRADE)]

# Hold is repaired 12 ps past zero, because sign-off's extraction reads the
# short scan paths a few ps faster than the flow does
set hold_margin       12

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router keeps off M1 and reaches the cells' M1 pins by V1 alone. A
# router wire on M1 widens a pin over its V0, which the GDS rule
# V0.M1.AUX.3 does not allow.
set bottom_route_layer M2
set top_route_layer    M5

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

set view_corners {ss tt ff}

# Each threshold voltage has its own implant, so fill comes in all three
set fill_cells   {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
