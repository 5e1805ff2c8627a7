# ==============================================================================
# sft_top_1250.toml : sign-off of the block at 1.25 GHz
# ==============================================================================

# Release 1.2's function, the frozen RTL with the patches of eco/ applied
# (make eco-rtl), built afresh from synthesis at the 1.25 GHz grade, with the
# grade's own tiles.
include = ["signoff/sft_top_1250.limits.toml", "signoff/sft_top.shared.toml"]
design  = "build/sft_top_1250/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints take the fit clock's period from the grade
[[mode]]
name = "func"
sdc  = ["constraints/sft_top.func.sdc"]
vars = { SFT_GRADE = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/sft_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sft_tile"
lef  = "build/sft_tile_1250/views/sft_tile.lef"
gds  = "build/sft_tile_1250/final.gds"
lib  = { slow = "build/sft_tile_1250/views/sft_tile.ss.lib", typical = "build/sft_tile_1250/views/sft_tile.tt.lib", fast = "build/sft_tile_1250/views/sft_tile.ff.lib" }
report = "build/signoff/sft_tile_1250/report.json"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/sft_top_1250/synth/synth.v"
def   = "build/sft_top_1250/final.def"
gds   = "build/sft_top_1250/final.gds"
