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
