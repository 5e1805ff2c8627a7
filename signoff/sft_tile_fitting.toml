# ==============================================================================
# sft_tile_fitting.toml : tile power and drop in sustained fitting
# ==============================================================================

# The tile of releases 1.1 and 1.2 at 1.125 GHz, counted over the workload's
# sustained-rate window alone, the state that draws most. The tile's own
# sign-off keeps the whole workload. Run with --only power,ir.
include = ["signoff/sft_tile.toml"]
name    = "sft_tile_fitting"

# ------------------------------------------------------------------------------
# Sustained fitting
# ------------------------------------------------------------------------------

# The window of the workload run at 0.8889 ns, half a period after the edges
# that take the last result word of the second and of the last plane, as the
# sustained-fitting measurement reads it (power.mk, power-fitting)
[power]
from_ns = 27222.958
to_ns   = 31774.638
