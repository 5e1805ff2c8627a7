# ==============================================================================
# sft_top.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/sft_top.limits.toml"
design  = "designs/sft_top.json"
patience = 3

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sft_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sft_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sft_tile"
lef  = "build/sft_tile/views/sft_tile.lef"
gds  = "build/sft_tile/final.gds"
lib  = { slow = "build/sft_tile/views/sft_tile.ss.lib", typical = "build/sft_tile/views/sft_tile.tt.lib", fast = "build/sft_tile/views/sft_tile.ff.lib" }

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
synth = "build/sft_top/synth/synth.v"
def   = "build/sft_top/final.def"
gds   = "build/sft_top/final.gds"
