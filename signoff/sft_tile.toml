# ==============================================================================
# sft_tile.toml : sign-off configuration of the fit tile
# ==============================================================================

include = "signoff/sft_tile.limits.toml"
design  = "designs/sft_tile.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sft_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sft_tile.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The spine, the channel and the SRAM take 70% of the period outside the
# tile, which leaves the tile's side 30% (267 ps in func).
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The RTL declares the scan ports with the outputs tied low. The layout swaps
# every flop for a scan flop and stitches the chains by location, so the
# netlists are compared with the shift enable held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/sft_tile/synth/synth.v"
def   = "build/sft_tile/final.def"
gds   = "build/sft_tile/final.gds"

# ------------------------------------------------------------------------------
# Macros of the bench
# ------------------------------------------------------------------------------

# The tile is tested in place through the block's bench, whose spine holds
# these SRAMs.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
