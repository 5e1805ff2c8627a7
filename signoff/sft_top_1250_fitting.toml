# ==============================================================================
# sft_top_1250_fitting.toml : grade block power and drop in sustained fitting
# ==============================================================================

# The block of the 1.25 GHz grade, counted over the workload's sustained-rate
# window alone. Its own sign-off keeps the whole workload. Run with
# --only power,ir.
include = ["signoff/sft_top_1250.toml"]
name    = "sft_top_1250_fitting"

# ------------------------------------------------------------------------------
# Sustained fitting
# ------------------------------------------------------------------------------

# The window of the workload run at 0.8 ns, as for the tile
[power]
from_ns = 27097.6
to_ns   = 31189.6

# Each tile counts at least its highest in-place power in the window,
# 10.424 mW (u_tile6, power-fitting of the grade in release 1.5; 10.474 mW
# before the spares). The least used 256x128 SRAM takes
# 2.372 mW in the window, so each gets 0.63 mW more. The 256x64 SRAMs take
# 2.61 mW or more and get nothing.
[power.macro_mw]
sft_tile        = 10.48
fakeram_256x128 = 0.63
