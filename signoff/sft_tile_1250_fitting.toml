# ==============================================================================
# sft_tile_1250_fitting.toml : grade tile power and drop in sustained fitting
# ==============================================================================

# The tile of the 1.25 GHz grade, counted over the workload's sustained-rate
# window alone, the state that draws most. The tile's own sign-off keeps the
# whole workload. Run with --only power,ir.
include = ["signoff/sft_tile_1250.toml"]
name    = "sft_tile_1250_fitting"

# ------------------------------------------------------------------------------
# Sustained fitting
# ------------------------------------------------------------------------------

# The window of the workload run at 0.8 ns, found as for the first grade
[power]
from_ns = 27097.6
to_ns   = 31189.6
