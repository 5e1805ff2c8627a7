# ==============================================================================
# sft_tile.toml : sign-off configuration of the fit tile
# ==============================================================================

include = ["signoff/sft_tile.limits.toml", "signoff/sft_tile.shared.toml"]
design  = "designs/sft_tile.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints take the fit clock's period from the grade
[[mode]]
name = "func"
sdc  = ["constraints/sft_tile.func.sdc"]
vars = { SFT_GRADE = "1125" }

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
