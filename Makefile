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

# Speed grade: the fit clock's period of each grade is set in
# constraints/grade.tcl, which the functional constraints read
GRADE       ?= 1125
GRADE_TABLE := constraints/grade.tcl
export SFT_GRADE := $(GRADE)

# The grade's period in ns, for the simulations and power runs
GRADE_PERIOD_NS := $(shell awk '$$1 == "$(GRADE)" { print $$2 / 1000 }' $(GRADE_TABLE))
ifeq ($(GRADE_PERIOD_NS),)
$(error grade $(GRADE) is not in $(GRADE_TABLE))
endif

# A grade other than the first builds in folders and signs off under
# configurations of its own, named with the grade
GRADE_SUFFIX := $(if $(filter 1125,$(GRADE)),,_$(GRADE))

export THREADS FLOW_HOME

include tools/tools.mk

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl)) $(GRADE_TABLE)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the hash of the
# inputs and settings changes. A stage that depends on the stamp then runs
# again on a change of content, and never on a change of date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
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

TILE         := $(BUILD)/sft_tile$(GRADE_SUFFIX)
TILE_RTL     := rtl/sft_pkg.sv rtl/sft_clock_gate.sv rtl/sft_check_arm.sv \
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

TILE_SYNTH_SETTINGS := $(SYNTH) top=sft_tile LANES=$(LANES) effort=$(SYNTH_EFFORT) grade=$(GRADE)

$(TILE)/stamps/synth: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_SDC) $(GRADE_TABLE) $(SYNTH_SCRIPT) flow/common/platform.tcl,$(TILE_SYNTH_SETTINGS))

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
$(eval $(call tile_stage,spares,$(TILE)/global_place.odb))
$(eval $(call tile_stage,stitch,$(TILE)/spares.odb))
$(eval $(call tile_stage,detail_place,$(TILE)/stitch.odb))
$(eval $(call tile_stage,cts,$(TILE)/detail_place.odb))
$(eval $(call tile_stage,route,$(TILE)/cts.odb))
$(eval $(call tile_stage,eco,$(TILE)/route.odb constraints/sft_tile.shift.sdc))
$(eval $(call tile_stage,final,$(TILE)/eco.odb))

$(TILE)/placed.png: $(TILE)/detail_place.odb flow/tile/picture.tcl
	$(call run_logged,$(TILE)/logs/picture.log, \
	  PICTURE_DEF=$(TILE)/detail_place.def PICTURE_PNG=$@ $(VIEWER) flow/tile/picture.tcl)

$(TILE)/routed.png: $(TILE)/final.odb flow/tile/picture.tcl
	$(call run_logged,$(TILE)/logs/routed_picture.log, \
	  PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$@ $(VIEWER) flow/tile/picture.tcl)

# ------------------------------------------------------------------------------
# Timing, views and GDS of the final layout
# ------------------------------------------------------------------------------

PYTHON        ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
TILE_VIEWS    := $(TILE)/views
TILE_CORNERS  := ss tt ff
TILE_MODES    := func shift

.SECONDARY: $(foreach mode,$(TILE_MODES),$(TILE)/stamps/timing.$(mode)) \
            $(foreach corner,$(TILE_CORNERS),$(TILE)/stamps/views.$(corner))

# Each sign-off mode is timed in a run of its own
$(TILE)/stamps/timing.%: $(TILE)/final.odb FORCE
	$(call stamp,$@,$(TILE)/final.odb flow/tile/timing.tcl $(TILE_CONFIG) $(FLOW_COMMON) constraints/sft_tile.$*.sdc,$(LAYOUT))

$(TILE)/timing.%.rpt: $(TILE)/stamps/timing.%
	$(call run_logged,$(TILE)/logs/timing.$*.log,TIMING_MODE=$* $(LAYOUT) flow/tile/timing.tcl)

# Each corner's view is written in a run of its own, the abstract with
# the first
$(TILE)/stamps/views.%: $(TILE)/final.odb FORCE
	$(call stamp,$@,$(TILE)/final.odb $(TILE)/final.$*.spef flow/tile/views.tcl $(TILE_CONFIG) $(FLOW_COMMON) $(TILE_SDC),$(LAYOUT))

$(TILE_VIEWS)/sft_tile.%.lib: $(TILE)/stamps/views.%
	$(call run_logged,$(TILE)/logs/views.$*.log,VIEW_CORNER=$* $(LAYOUT) flow/tile/views.tcl)

$(TILE_VIEWS)/sft_tile.lef: $(TILE_VIEWS)/sft_tile.$(firstword $(TILE_CORNERS)).lib

TILE_GDS_INPUTS := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                   --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
                                       --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/stamps/gds: $(TILE)/final.odb FORCE
	$(call stamp,$@,$(TILE)/final.def scripts/def_to_gds.py,$(TILE_GDS_INPUTS))

$(TILE)/final.gds: $(TILE)/stamps/gds
	$(call run_logged,$(TILE)/logs/gds.log, \
	  $(LAYOUT_PYTHON) scripts/def_to_gds.py --def $(TILE)/final.def $(TILE_GDS_INPUTS) --top sft_tile --out $@)

$(TILE)/spares.png: $(TILE)/final.odb $(TILE)/final.gds scripts/spare_picture.py
	$(call run_logged,$(TILE)/logs/spare_picture.log, \
	  $(LAYOUT_PYTHON) scripts/spare_picture.py --gds $(TILE)/final.gds --def $(TILE)/final.def --out $@)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The final netlist shifts a random pattern through every chain. The fault
# run feeds one flop from its own output and must fail.
TILE_SCAN_BENCH = $(PYTHON) scripts/scan_bench.py --netlist $(TILE)/final.v \
  --chains $(TILE)/final.chains.rpt --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  --model tb/models/ICGx1_ASAP7_75t_R.sv --bench rtl/sft_pkg.sv --bench tb/sft_scan_shift.sv \
  --bench tb/sft_tile_scan_tb.sv

tile-scan-sim: $(TILE)/final.odb
	@$(TILE_SCAN_BENCH) --out $(TILE)/scan_sim > $(TILE)/logs/scan_bench.log
	$(call run_logged,$(TILE)/logs/scan_sim.log,$(call simulate_netlist,$(TILE)/scan_sim/files.f,sft_tile_scan_tb))
	@grep -h 'scan shift' $(TILE)/logs/scan_sim.log | sed 's/^/    /'

tile-scan-sim-fault: $(TILE)/final.odb
	@$(TILE_SCAN_BENCH) --break-chain --out $(TILE)/scan_sim_fault > $(TILE)/logs/scan_bench_fault.log
	@if $(call simulate_netlist,$(TILE)/scan_sim_fault/files.f,sft_tile_scan_tb) \
	    > $(TILE)/logs/scan_sim_fault.log 2>&1; then \
	  echo "  broken chain: the simulation passed, the bench missed the fault"; exit 1; \
	fi
	@echo "  broken chain: $$(head -1 $(TILE)/logs/scan_bench_fault.log), \
	  $$(grep -h -o 'scan shift failed.*' $(TILE)/logs/scan_sim_fault.log)"
	@grep -q 'scan shift failed' $(TILE)/logs/scan_sim_fault.log

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-global-place tile-place \
        tile-picture tile-place-equiv tile-early tile-place-faults tile-clean \
        tile-stitch tile-cts tile-route tile-eco tile-final tile-timing tile-gds tile-views \
        tile-routed-picture tile-scan-sim tile-scan-sim-fault tile-signoff tile-final-equiv \
        tile-final-faults tile-eco-fault tile-spare-picture

tile-synth:        $(TILE_NETLIST)
tile-floorplan:    $(TILE)/floorplan.odb
tile-scan:         $(TILE)/scan.odb
tile-pdn:          $(TILE)/pdn.odb
tile-global-place: $(TILE)/global_place.odb
tile-place:        $(TILE)/detail_place.odb
	@sed -n '1,3p' $(TILE)/detail_place.timing.rpt | sed 's/^/    /'
tile-picture:      $(TILE)/placed.png
tile-stitch:       $(TILE)/stitch.odb
tile-cts:          $(TILE)/cts.odb
	@sed -n '1,7p' $(TILE)/cts.clock.rpt | sed 's/^/    /'
tile-route:        $(TILE)/route.odb
tile-eco:          $(TILE)/eco.odb
	@sed -n '1,5p' $(TILE)/eco.rpt | sed 's/^/    /'
tile-final:        $(TILE)/final.odb
	@sed -n '1,4p' $(TILE)/final.timing.rpt | sed 's/^/    /'
	@sed -n '3,4p' $(TILE)/final.utilization.rpt | sed 's/^/    /'
tile-timing:       $(foreach mode,$(TILE_MODES),$(TILE)/timing.$(mode).rpt)
	@for mode in $(TILE_MODES); do echo "    $$mode"; sed -n '1,4p' $(TILE)/timing.$$mode.rpt | sed 's/^/    /'; done
tile-gds:          $(TILE)/final.gds
tile-views:        $(TILE_VIEWS)/sft_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sft_tile.$(corner).lib)
tile-routed-picture: $(TILE)/routed.png
tile-spare-picture: $(TILE)/spares.png
	@tail -1 $(TILE)/logs/spare_picture.log | sed 's/^/    /'

TILE_SIGNOFF := signoff/sft_tile$(GRADE_SUFFIX).toml

# --release applies the release bars, at which nothing may be open
SIGNOFF_FLAGS ?=

# The placed netlist, scan flops and repairs included, is proved against the
# synthesized one with scan_en held low
tile-place-equiv: $(TILE)/detail_place.odb
	$(EQUIV_NETLISTS) $(TILE)/equiv $(TILE_NETLIST) $(TILE)/detail_place.v sft_tile '{scan_en: 0}' scan_out

# A whole run takes minutes, so it is best started in the background
tile-signoff: $(TILE)/final.odb $(TILE)/final.gds
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) $(TILE_SIGNOFF) --out $(BUILD)/signoff/$(basename $(notdir $(TILE_SIGNOFF)))

# The final netlist against the synthesized one, with scan_en held low and
# the stitched scan outputs left out
tile-final-equiv: $(TILE)/final.odb
	$(EQUIV_NETLISTS) $(TILE)/final_equiv $(TILE_NETLIST) $(TILE)/final.v sft_tile '{scan_en: 0}' scan_out

tile-early: $(TILE)/detail_place.odb
	$(SIGNOFF) run -j $(THREADS) $(TILE_SIGNOFF) --early $(TILE)/detail_place.def --out $(BUILD)/signoff-early/$(basename $(notdir $(TILE_SIGNOFF)))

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

# ------------------------------------------------------------------------------
# Checks of the final stage, each seen to fail
# ------------------------------------------------------------------------------

# A chain cut in a copy of the routed database, and a wire planted across
# signal wires, must each stop the final stage with the named failure.
TILE_FINAL_FAULTS := $(TILE)/final_faults

tile-final-faults: $(TILE)/eco.odb
	@rm -rf $(TILE_FINAL_FAULTS)
	@for fault in chain short; do \
	  dir=$(TILE_FINAL_FAULTS)/$$fault; mkdir -p $$dir; \
	  FAULT=$$fault FAULT_DIR=$$dir $(LAYOUT) flow/tile/faults.tcl > $$dir/plant.log 2>&1 \
	    || { echo "  $$fault: the fault could not be planted"; exit 1; }; \
	  if TILE_DIR=$$dir $(LAYOUT) flow/tile/final.tcl > $$dir/final.log 2>&1; then \
	    echo "  $$fault: the final stage passed, the check missed the fault"; exit 1; \
	  fi; \
	  message=$$(grep -e 'CHECK FAILED' -e 'scan chain' -e 'scan flops' $$dir/final.log | paste -sd ';' || true); \
	  echo "  $$fault: $${message:-failed without a check message}"; \
	  test -n "$$message"; \
	done

# ------------------------------------------------------------------------------
# Repair of the ECO stage, seen once on a planted fault
# ------------------------------------------------------------------------------

# $(call eco_repaired,FAULT,REPORT) passes only if the ECO report shows failing
# checks before the repair, none after it and no routing violation
define eco_repaired
	@sed -n '1,5p' $(2) | sed 's/^/    /'
	@awk '$$1 == "failing_checks" { rows++; before = $$2; after = $$3 } \
	      $$1 == "routing_violations" { rows++; routing = $$3 } \
	      END { exit !(rows == 2 && before > 0 && after == 0 && routing == 0) }' $(2) \
	  || { echo "  $(1): the stage left failing checks or routing violations"; exit 1; }
	@echo "  $(1): repaired"
endef

# The gates of the worst path at SS are set to their smallest drive in a copy
# of the routed database, and the ECO stage must then repair the copy.
TILE_ECO_FAULT := $(TILE)/eco_fault

tile-eco-fault: $(TILE)/route.odb
	@rm -rf $(TILE_ECO_FAULT)
	@mkdir -p $(TILE_ECO_FAULT)
	@FAULT=slow FAULT_DIR=$(TILE_ECO_FAULT) $(LAYOUT) flow/tile/faults.tcl > $(TILE_ECO_FAULT)/plant.log 2>&1 \
	  || { echo "  slow: the fault could not be planted"; exit 1; }
	@TILE_DIR=$(TILE_ECO_FAULT) $(LAYOUT) flow/tile/eco.tcl > $(TILE_ECO_FAULT)/eco_stage.log 2>&1 \
	  || { echo "  slow: the ECO stage failed, see $(TILE_ECO_FAULT)/eco_stage.log"; exit 1; }
	$(call eco_repaired,slow,$(TILE_ECO_FAULT)/eco.rpt)

# ==============================================================================
# Top level
# ==============================================================================

-include flow/top/top.mk

# ==============================================================================
# Continuous integration
# ==============================================================================

include ci.mk
include ci_checks.mk
include layout_checks.mk
include release.mk
include handoff.mk
include eco.mk
include eco_tb.mk
include power.mk
include grade.mk
include lef_compare.mk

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
	@echo "tile-stitch         scan chains stitched by location"
	@echo "tile-cts            clock tree, setup and hold repair"
	@echo "tile-route          global and detailed routing"
	@echo "tile-eco            timing repair and reroute of the routed tile"
	@echo "tile-final          fill, extraction, final netlist and timing"
	@echo "tile-timing         timing of the final layout in each sign-off mode"
	@echo "tile-gds            $(TILE)/final.gds"
	@echo "tile-views          abstract and timing views at each corner"
	@echo "tile-routed-picture $(TILE)/routed.png"
	@echo "tile-spare-picture  $(TILE)/spares.png"
	@echo "tile-scan-sim       shift a pattern through the chains of the final netlist"
	@echo "tile-scan-sim-fault break a chain and see the shift simulation fail"
	@echo "tile-final-equiv    prove the final netlist against the synthesized one"
	@echo "tile-final-faults   plant a cut chain and a short and see the final checks fail"
	@echo "tile-eco-fault      plant slow gates and see the ECO stage repair them"
	@echo "tile-clock-check    clock insertion and port-register arrivals of the final tile"
	@echo "tile-clock-check-fault plant a late and a skewed clock and see the clock check fail"
	@echo "tile-vt-check       SLVT share of the final tile"
	@echo "tile-vt-check-fault swap cells to SLVT and see the share check fail"
	@echo "top-vt-check        SLVT share of the final block"
	@echo "tile-signoff        whole sign-off run of the tile"
	@echo "tile-clean          remove $(TILE)"
	@echo "top-eco-sram        release 1.2: the SRAM clock gates on the final block of release 1.1"
	@echo "eco-signoff         whole sign-off run of the changed block"
	@echo "eco-checks          scan shift, flat timing and SLVT share of the changed block, with faults"
	@echo "eco-handoff         hand-off views of release 1.2, read back, with their faults"
	@echo "eco-sram-arrivals   SRAM clock arrivals at SS and FF before and after the change"
	@echo "sram-duty           SRAM chip-enable duty in the workload and the saving estimated from it"
