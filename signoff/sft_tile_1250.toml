# ==============================================================================
# sft_tile_1250.toml : sign-off of the fit tile at 1.25 GHz
# ==============================================================================

include = ["signoff/sft_tile_1250.limits.toml", "signoff/sft_tile.shared.toml"]
design  = "build/sft_tile_1250/design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints take the fit clock's period from the grade
[[mode]]
name = "func"
sdc  = ["constraints/sft_tile.func.sdc"]
vars = { SFT_GRADE = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/sft_tile.shift.sdc"]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/sft_tile_1250/synth/synth.v"
def   = "build/sft_tile_1250/final.def"
gds   = "build/sft_tile_1250/final.gds"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# A template read that completed before its reset, recorded as abandoned
[[fault]]
patch = "tests/faults/read_done_abandoned.patch"
fails = "bench:run/test=reset_both,period_ns=0.8"
