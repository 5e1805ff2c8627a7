# ==============================================================================
# sft_tile.limits.toml : fit tile limits from the specification
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned 25,000 cells; the ceiling is twice that
cells = 50000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Fit clock, 1.125 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The tile's share of the 3% static drop; the top has the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Frozen outline, 107.136 x 60.48 um, sized for 58% utilization on the
# routed tile
[[goal]]
figure = "die_area_um2"
max    = 6480.0

# Clock skew within the tile, at most 80 ps (the latest insertion, the spread
# of the port registers and the SLVT share are the project's own checks)
[[goal]]
figure = "clock_skew_ns"
max    = 0.080
