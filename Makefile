# ==============================================================================
# Makefile : synthesis, layout and sign-off of ypsilanti-SFT
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD   := build
THREADS ?= 4
LANES   ?= 4

FLOW_HOME ?= /opt/orfs/flow

export THREADS FLOW_HOME

include tools/tools.mk

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the hash of the
# inputs and settings changes. A stage that depends on the stamp then runs
# again on a change of content, and never on a change of date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run_logged,LOG,COMMAND) keeps the whole log and shows its tail on a
# failure
define run_logged
	@mkdir -p $(dir $(1))
	@echo "  $(notdir $(basename $(1)))"
	@start=$$SECONDS; \
	if $(2) > $(1) 2>&1; then \
	  echo "    done in $$((SECONDS - start)) s"; \
	else \
	  tail -25 $(1); echo "    failed, see $(1)"; exit 1; \
	fi
endef

.PHONY: FORCE
FORCE:

# ==============================================================================
# Fit tile
# ==============================================================================

TILE         := $(BUILD)/sft_tile
TILE_RTL     := rtl/sft_pkg.sv rtl/sft_clock_gate.sv \
                $(filter-out rtl/sft_tile.sv,$(sort $(wildcard rtl/sft_tile_*.sv))) rtl/sft_tile.sv
TILE_SDC     := constraints/sft_tile.func.sdc
TILE_CONFIG  := flow/tile/config.tcl
TILE_NETLIST := $(TILE)/synth/synth.v

export TILE_DIR     := $(TILE)
export TILE_SDC
export TILE_NETLIST

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

TILE_SYNTH_SETTINGS := $(SYNTH) top=sft_tile LANES=$(LANES) effort=$(SYNTH_EFFORT)

$(TILE)/stamps/synth: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) flow/common/platform.tcl,$(TILE_SYNTH_SETTINGS))

$(TILE_NETLIST): $(TILE)/stamps/synth
	@mkdir -p $(@D)/stages
	$(call run_logged,$(TILE)/logs/synth.log, \
	  DESIGN=sft_tile SYNTH_DIR=$(@D) SDC_FILE=$(TILE_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  RTL_DEFINES="SFT_LANES=$(LANES)" RTL_FILES="$(TILE_RTL)" $(SYNTH))
	@grep -E '^(cells|registers|area) ' $(@D)/results.rpt | sed 's/^/    /'

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(call tile_stage,STAGE,INPUT) runs flow/tile/STAGE.tcl, which reads INPUT
# and writes $(TILE)/STAGE.odb and .def
define tile_stage
$(TILE)/stamps/$(1): $(2) FORCE
	$$(call stamp,$$@,$(2) flow/tile/$(1).tcl $(TILE_CONFIG) $(FLOW_COMMON) $(TILE_SDC),$$(LAYOUT))

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	$$(call run_logged,$(TILE)/logs/$(1).log,$$(LAYOUT) flow/tile/$(1).tcl)
endef

$(eval $(call tile_stage,floorplan,$(TILE_NETLIST)))
$(eval $(call tile_stage,scan,$(TILE)/floorplan.odb))
$(eval $(call tile_stage,pdn,$(TILE)/scan.odb))
$(eval $(call tile_stage,global_place,$(TILE)/pdn.odb))
$(eval $(call tile_stage,detail_place,$(TILE)/global_place.odb))

$(TILE)/placed.png: $(TILE)/detail_place.odb flow/tile/picture.tcl
	$(call run_logged,$(TILE)/logs/picture.log, \
	  PICTURE_DEF=$(TILE)/detail_place.def PICTURE_PNG=$@ $(VIEWER) flow/tile/picture.tcl)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-global-place tile-place \
        tile-picture tile-place-equiv tile-early tile-place-faults tile-clean

tile-synth:        $(TILE_NETLIST)
tile-floorplan:    $(TILE)/floorplan.odb
tile-scan:         $(TILE)/scan.odb
tile-pdn:          $(TILE)/pdn.odb
tile-global-place: $(TILE)/global_place.odb
tile-place:        $(TILE)/detail_place.odb
	@sed -n '1,3p' $(TILE)/detail_place.timing.rpt | sed 's/^/    /'
tile-picture:      $(TILE)/placed.png

TILE_SIGNOFF := signoff/sft_tile.toml

# The placed netlist, scan flops and repairs included, is proved against the
# synthesized one with scan_en held low
tile-place-equiv: $(TILE)/detail_place.odb
	$(EQUIV_NETLISTS) $(TILE)/equiv $(TILE_NETLIST) $(TILE)/detail_place.v sft_tile '{scan_en: 0}'

tile-early: $(TILE)/detail_place.odb
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE)/detail_place.def --out $(BUILD)/signoff-early/sft_tile

tile-clean:
	rm -rf $(TILE)

# ------------------------------------------------------------------------------
# Checks at global placement, each seen to fail
# ------------------------------------------------------------------------------

# Each fault is planted in a copy of the power grid stage or of the SDC, and
# the global placement script must then exit non-zero with the named failure.
TILE_FAULTS := $(TILE)/faults

tile-place-faults: $(TILE)/pdn.odb
	@rm -rf $(TILE_FAULTS)
	@mkdir -p $(TILE_FAULTS)
	@sed 's/^set_case_analysis 0 \[get_ports scan_en\]/&\nset_false_path -to [get_ports no_such_port]/' \
	  $(TILE_SDC) > $(TILE_FAULTS)/unmatched.sdc
	@sed '/^set_output_delay/d' $(TILE_SDC) > $(TILE_FAULTS)/unconstrained.sdc
	@for fault in unmatched unconstrained supply macro; do \
	  dir=$(TILE_FAULTS)/$$fault; mkdir -p $$dir; sdc=$(TILE_SDC); \
	  case $$fault in \
	    unmatched|unconstrained) cp $(TILE)/pdn.odb $$dir/pdn.odb; sdc=$(TILE_FAULTS)/$$fault.sdc ;; \
	    *) FAULT=$$fault FAULT_DIR=$$dir $(LAYOUT) flow/tile/faults.tcl > $$dir/plant.log 2>&1 \
	      || { echo "  $$fault: the fault could not be planted"; exit 1; } ;; \
	  esac; \
	  if TILE_DIR=$$dir TILE_SDC=$$sdc $(LAYOUT) flow/tile/global_place.tcl > $$dir/global_place.log 2>&1; then \
	    echo "  $$fault: global placement passed, the check missed the fault"; exit 1; \
	  fi; \
	  echo "  $$fault: $$(grep -m1 'CHECK FAILED' $$dir/global_place.log || echo 'failed without a check message')"; \
	  grep -q 'CHECK FAILED' $$dir/global_place.log; \
	done

# ==============================================================================
# Top level
# ==============================================================================

-include flow/top/top.mk

# ==============================================================================
# Help
# ==============================================================================

.PHONY: help
help:
	@echo "tile-synth          synthesize the fit tile"
	@echo "tile-floorplan      die, rows, taps and pins"
	@echo "tile-scan           swap the flops for scan flops"
	@echo "tile-pdn            power grid"
	@echo "tile-global-place   global placement and its checks"
	@echo "tile-place          repair and legal placement, timing at both corners"
	@echo "tile-picture        $(TILE)/placed.png"
	@echo "tile-place-equiv    prove the placed netlist against the synthesized one"
	@echo "tile-early          early sign-off on the placed tile"
	@echo "tile-place-faults   plant faults and see the global placement checks fail"
	@echo "tile-clean          remove $(TILE)"
