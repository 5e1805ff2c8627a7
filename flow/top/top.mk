# ==============================================================================
# top.mk : block synthesis and layout through placement
# ==============================================================================

TOP         := $(BUILD)/sft_top
TOP_RTL     := rtl/sft_pkg.sv \
               $(filter-out rtl/sft_pkg.sv rtl/sft_top.sv rtl/sft_tile%,$(sort $(wildcard rtl/*.sv))) \
               rtl/sft_top.sv
TOP_SDC     := constraints/sft_top.func.sdc
TOP_CONFIG  := flow/top/config.tcl
TOP_NETLIST ?= $(TOP)/synth/synth.v

# Abstract of the fit tile, from the tile's own flow
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_TILE_LEF   := $(TOP_TILE_VIEWS)/sft_tile.lef
TOP_TILE_LIBS  := ss $(TOP_TILE_VIEWS)/sft_tile.ss.lib ff $(TOP_TILE_VIEWS)/sft_tile.ff.lib
TOP_TILE_FILES := $(TOP_TILE_LEF) $(filter %.lib,$(TOP_TILE_LIBS))

export TOP_DIR := $(TOP)
export TOP_SDC
export TOP_NETLIST
export TOP_TILE_LEF
export TOP_TILE_LIBS

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The tiles are hard macros, so synthesis reads their slow view as it reads
# the SRAMs' and keeps them as instances.
TOP_SYNTH_SETTINGS := $(SYNTH) top=sft_top LANES=$(LANES) effort=$(SYNTH_EFFORT)

$(TOP)/stamps/synth: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/platform.tcl $(TOP_TILE_FILES),$(TOP_SYNTH_SETTINGS))

$(TOP)/synth/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(@D)/stages
	$(call run_logged,$(TOP)/logs/synth.log, \
	  DESIGN=sft_top SYNTH_DIR=$(@D) SDC_FILE=$(TOP_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  RTL_DEFINES="SFT_LANES=$(LANES)" RTL_FILES="$(TOP_RTL)" \
	  MACRO_LIBS="$(word 2,$(TOP_TILE_LIBS))" $(SYNTH))
	@grep -E '^(cells|registers|area) ' $(@D)/results.rpt | sed 's/^/    /'

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(call top_stage,STAGE,INPUTS) runs flow/top/STAGE.tcl, which reads INPUTS
# and writes $(TOP)/STAGE.odb and .def
define top_stage
$(TOP)/stamps/$(1): $(2) FORCE
	$$(call stamp,$$@,$(2) flow/top/$(1).tcl $(TOP_CONFIG) $(FLOW_COMMON),$$(LAYOUT))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	$$(call run_logged,$(TOP)/logs/$(1).log,$$(LAYOUT) flow/top/$(1).tcl)
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST) $(TOP_TILE_FILES)))
$(eval $(call top_stage,scan,$(TOP)/floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP)/scan.odb))
$(eval $(call top_stage,global_place,$(TOP)/pdn.odb $(TOP_SDC) $(TOP_TILE_FILES)))
$(eval $(call top_stage,detail_place,$(TOP)/global_place.odb $(TOP_SDC) $(TOP_TILE_FILES)))

$(TOP)/placed.png: $(TOP)/detail_place.odb flow/top/picture.tcl
	$(call run_logged,$(TOP)/logs/picture.log, \
	  PICTURE_DEF=$(TOP)/detail_place.def PICTURE_PNG=$@ $(VIEWER) flow/top/picture.tcl)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-scan top-pdn top-global-place top-place \
        top-picture top-early top-place-faults top-clean top-help

top-synth:        $(TOP)/synth/synth.v
top-floorplan:    $(TOP)/floorplan.odb
top-scan:         $(TOP)/scan.odb
top-pdn:          $(TOP)/pdn.odb
top-global-place: $(TOP)/global_place.odb
top-place:        $(TOP)/detail_place.odb
	@sed -n '1,3p' $(TOP)/detail_place.timing.rpt | sed 's/^/    /'
top-picture:      $(TOP)/placed.png

TOP_SIGNOFF := signoff/sft_top.toml

top-early: $(TOP)/detail_place.odb
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP)/detail_place.def --out $(BUILD)/signoff-early/sft_top

top-clean:
	rm -rf $(TOP)

# ------------------------------------------------------------------------------
# Checks at global placement, each seen to fail
# ------------------------------------------------------------------------------

# Each fault is planted in a copy of the power grid stage or of the SDC, and
# the global placement script must then exit non-zero with the named failure.
TOP_FAULTS := $(TOP)/faults

top-place-faults: $(TOP)/pdn.odb
	@rm -rf $(TOP_FAULTS)
	@mkdir -p $(TOP_FAULTS)
	@sed 's/^set_case_analysis 0 \[get_ports scan_en\]/&\nset_false_path -to [get_ports no_such_port]/' \
	  $(TOP_SDC) > $(TOP_FAULTS)/unmatched.sdc
	@sed '/^set_output_delay/d' $(TOP_SDC) > $(TOP_FAULTS)/unconstrained.sdc
	@for fault in unmatched unconstrained supply macro; do \
	  dir=$(TOP_FAULTS)/$$fault; mkdir -p $$dir; sdc=$(TOP_SDC); \
	  case $$fault in \
	    unmatched|unconstrained) cp $(TOP)/pdn.odb $$dir/pdn.odb; sdc=$(TOP_FAULTS)/$$fault.sdc ;; \
	    *) FAULT=$$fault FAULT_DIR=$$dir $(LAYOUT) flow/top/faults.tcl > $$dir/plant.log 2>&1 \
	      || { echo "  $$fault: the fault could not be planted"; exit 1; } ;; \
	  esac; \
	  if TOP_DIR=$$dir TOP_SDC=$$sdc $(LAYOUT) flow/top/global_place.tcl > $$dir/global_place.log 2>&1; then \
	    echo "  $$fault: global placement passed, the check missed the fault"; exit 1; \
	  fi; \
	  echo "  $$fault: $$(grep -m1 'CHECK FAILED' $$dir/global_place.log || echo 'failed without a check message')"; \
	  grep -q 'CHECK FAILED' $$dir/global_place.log; \
	done

top-help:
	@echo "top-synth           synthesize the spine, with the tiles as macros"
	@echo "top-floorplan       die, macros, keep-out, taps and pins"
	@echo "top-scan            swap the flops for scan flops"
	@echo "top-pdn             power grid"
	@echo "top-global-place    global placement and its checks"
	@echo "top-place           repair and legal placement, timing at both corners"
	@echo "top-picture         $(TOP)/placed.png"
	@echo "top-early           early sign-off on the placed block"
	@echo "top-place-faults    plant faults and see the global placement checks fail"
	@echo "top-clean           remove $(TOP)"
