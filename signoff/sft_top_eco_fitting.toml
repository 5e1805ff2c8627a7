# ==============================================================================
# sft_top_eco_fitting.toml : block power and drop in sustained fitting
# ==============================================================================

# Release 1.2's block, counted over the workload's sustained-rate window
# alone. Its own sign-off, and the power goal of the change, keep the whole
# workload. Run with --only power,ir.
include = ["signoff/sft_top_eco.toml"]
name    = "sft_top_eco_fitting"

# ------------------------------------------------------------------------------
# Sustained fitting
# ------------------------------------------------------------------------------

# The window of the workload run at 0.8889 ns, as for the tile
[power]
from_ns = 27222.958
to_ns   = 31774.638

# Each tile counts at least its highest in-place power in the window,
# 9.122 mW (u_tile2, power-fitting of release 1.5; 9.114 mW before the
# spares), in place of the tile's own run.
# Each 256x128 SRAM gets what lifts the least used one to the 3.0 mW of the
# drop budget: it takes 2.145 mW in the window. The 256x64 SRAMs take
# 2.36 mW or more, above their 2.0 mW, and get nothing.
[power.macro_mw]
sft_tile        = 9.13
fakeram_256x128 = 0.86
