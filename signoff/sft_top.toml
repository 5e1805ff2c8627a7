# ==============================================================================
# sft_top.toml : sign-off configuration of the block
# ==============================================================================

include = ["signoff/sft_top.limits.toml", "signoff/sft_top.shared.toml"]
design  = "designs/sft_top.json"
patience = 3

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints take the fit clock's period from the grade
[[mode]]
name = "func"
sdc  = ["constraints/sft_top.func.sdc"]
vars = { SFT_GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/sft_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sft_tile"
lef  = "build/sft_tile/views/sft_tile.lef"
gds  = "build/sft_tile/final.gds"
lib  = { slow = "build/sft_tile/views/sft_tile.ss.lib", typical = "build/sft_tile/views/sft_tile.tt.lib", fast = "build/sft_tile/views/sft_tile.ff.lib" }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/sft_top/synth/synth.v"
def   = "build/sft_top/final.def"
gds   = "build/sft_top/final.gds"
