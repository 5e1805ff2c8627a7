# ==============================================================================
# targets.tcl : specification limits held by the layout checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Tile clock (Design Plan, section 6)
# ------------------------------------------------------------------------------

# Latest register arrival from the tile's clock pin at SS, and the spread of
# the port registers' arrivals at each corner (ps)
set tile_insertion_limit  350
set port_arrival_spread   40

# ------------------------------------------------------------------------------
# Threshold voltage (Release Notes, section 10)
# ------------------------------------------------------------------------------

# SLVT cells in percent of the cells of a level, taps and fill left out
set slvt_share_limit      28
