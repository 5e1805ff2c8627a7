# ==============================================================================
# tools.mk : tool commands and their options
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH          = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(SYNTH_TOOL) --version

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

LAYOUT_TOOL   := laypnr
LAYOUT         = $(LAYOUT_TOOL) -no_splash -exit
LAYOUT_VERSION := $(LAYOUT_TOOL) -version

# $(call layout_log_problems,LOG) prints the warnings and errors of a run.
# STA-3793 is accepted: at the block the south tiles' chain inputs are tied
# low and scan_en is held by the mode, so a tile's view sees constants that
# its netlist would carry through, and its arcs stay pessimistic. STA-3792 is
# accepted too: where a tile's scan chain ends on the flop that drives one of
# its chain outputs, the view gives the scan output as the same signal, so the
# next tile's two inputs carry one signal, which its view times as two.
layout_log_problems = grep -E '^\[(WARNING|ERROR)|^Error' $(1) | grep -v -e '\[WARNING STA-3793\]' -e '\[WARNING STA-3792\]'

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

VIEWER         = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIMULATOR     := poppy sim
SIMULATE      := tools/simulate.sh
SIM_SEED      ?= 1

# $(call simulate_netlist,FILE_LIST,TOP) runs a gate-level testbench from X,
# without the cells' timing
simulate_netlist = $(SIMULATOR) -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify

# $(call simulate_observed,FILE_LIST,TOP) runs one that counts or dumps every
# net. The simulator's own run checks are left off, because they took a
# third of the time of such a run.
simulate_observed = $(call simulate_netlist,$(1),$(2)) --check off

EQUIVALENCE   := eqcheck --config
EQUIV_NETLISTS := tools/equiv_netlists.sh
EQUIV_RTL      := tools/equiv_rtl.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF       := signoff
