# ==============================================================================
# sft_top_eco.toml : sign-off configuration of the block after the SRAM clock
#                    gate change of release 1.2
# ==============================================================================

# The change is made on the routed block of release 1.1: the RTL is the
# frozen RTL with the patches of eco/ applied (make eco-rtl), and the layout
# is release 1.1's final database with the ten gates added by the ECO stage.
include = ["signoff/sft_top_eco.limits.toml", "signoff/sft_top.shared.toml"]
design  = "designs/sft_top_eco.json"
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
# Goal of the change
# ------------------------------------------------------------------------------

# Power on the workload after the change. Each SRAM's chip-enable duty in the
# workload, counted on release 1.1's final netlist (make sram-duty), saves
# 26.26 mW of the 85.84 mW of release 1.1, and the ten gates add 0.04 mW,
# which gives 59.62 mW. The 2.0 mW margin covers the block's own cells, which
# the change places and routes again, and lies below the 2.61 mW that the
# least used SRAM saves, so one gate left open fails the goal.
[[goal]]
figure = "power_mw"
max    = 61.7

# ------------------------------------------------------------------------------
# Change against release 1.1
# ------------------------------------------------------------------------------

# Kept: the ports, the pins' shapes and order, the die and core, every placed
# cell of release 1.1 where it stood, and the supply mesh on M8 and M9, which
# the change does not route on.
# Left out: netlist and logic, because the change adds a clock gate in front
# of each SRAM, which the equivalence proof against the patched RTL covers;
# clock_tree, because the ten gates join the tree and the SRAM clock pins move
# behind them; base_layers and the routing layers M1 to M7, because the gates
# take sites and the changed nets are routed again.
[frozen]
start  = "build/sft_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 is an engineering change on the signed-off layout of release 1.1"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/sft_top_eco/synth/synth.v"
def   = "build/sft_top_eco/final.def"
gds   = "build/sft_top_eco/final.gds"
