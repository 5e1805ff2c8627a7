# ==============================================================================
# top.mk : block synthesis and layout through placement
# ==============================================================================

TOP         := $(BUILD)/sft_top$(GRADE_SUFFIX)
TOP_FROZEN_RTL := rtl/sft_pkg.sv \
                  $(filter-out rtl/sft_pkg.sv rtl/sft_top.sv rtl/sft_tile%,$(sort $(wildcard rtl/*.sv))) \
                  rtl/sft_top.sv

# A later grade has release 1.2's function: the frozen RTL with the patches
# of eco/ applied to a copy (eco.mk)
ifeq ($(GRADE_SUFFIX),)
TOP_RTL       := $(TOP_FROZEN_RTL)
TOP_RTL_READY :=
else
TOP_RTL       := $(patsubst rtl/%,$(BUILD)/sft_top_eco/rtl/%,$(TOP_FROZEN_RTL))
TOP_RTL_READY := $(BUILD)/sft_top_eco/rtl/.patched
endif
TOP_SDC     := constraints/sft_top.func.sdc
TOP_CONFIG  := flow/top/config.tcl
TOP_NETLIST := $(TOP)/synth/synth.v

# Abstract of the fit tile, from the tile's own flow
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_TILE_LEF   := $(TOP_TILE_VIEWS)/sft_tile.lef
TOP_TILE_LIBS  := ss $(TOP_TILE_VIEWS)/sft_tile.ss.lib ff $(TOP_TILE_VIEWS)/sft_tile.ff.lib
TOP_TILE_FILES := $(TOP_TILE_LEF) $(filter %.lib,$(TOP_TILE_LIBS))

# The final timing reads every corner of the tile, and the stitching needs
# the length of each tile chain
TOP_TILE_VIEW_LIBS := ss $(TOP_TILE_VIEWS)/sft_tile.ss.lib tt $(TOP_TILE_VIEWS)/sft_tile.tt.lib \
                      ff $(TOP_TILE_VIEWS)/sft_tile.ff.lib
TOP_TILE_CHAINS    := $(TILE)/final.chains.rpt
TOP_TILE_NETLIST   ?= $(TOP_TILE_VIEWS)/sft_tile.v
TOP_TILE_GDS       ?= $(TILE)/final.gds

# The tile's final stage writes its chain report beside its database
$(TILE)/final.chains.rpt: $(TILE)/final.odb ;

export TOP_DIR := $(TOP)
export TOP_SDC
export TOP_NETLIST
export TOP_TILE_LEF
export TOP_TILE_LIBS
export TOP_TILE_VIEW_LIBS
export TOP_TILE_CHAINS

# A block that an engineering change makes from another block's final
# database (TOP_LAYOUT=eco, eco.mk) has neither synthesis nor stages here
ifneq ($(TOP_LAYOUT),eco)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The tiles are hard macros, so synthesis reads their slow view as it reads
# the SRAMs' and keeps them as instances.
TOP_SYNTH_SETTINGS := $(SYNTH) top=sft_top LANES=$(LANES) effort=$(SYNTH_EFFORT) grade=$(GRADE)

$(TOP)/stamps/synth: $(TOP_TILE_FILES) $(TOP_RTL_READY) FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(GRADE_TABLE) $(SYNTH_SCRIPT) flow/common/platform.tcl $(TOP_TILE_FILES),$(TOP_SYNTH_SETTINGS))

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
$(eval $(call top_stage,spares,$(TOP)/global_place.odb $(TOP_TILE_FILES)))
$(eval $(call top_stage,detail_place,$(TOP)/spares.odb $(TOP_SDC) $(TOP_TILE_FILES)))

$(eval $(call top_stage,stitch,$(TOP)/detail_place.odb $(TOP_TILE_CHAINS) flow/top/chains.tcl))
$(eval $(call top_stage,cts,$(TOP)/stitch.odb $(TOP_SDC) $(TOP_TILE_FILES) flow/top/chains.tcl flow/top/tree.tcl))
$(eval $(call top_stage,route,$(TOP)/cts.odb $(TOP_SDC) $(TOP_TILE_FILES)))
$(eval $(call top_stage,eco,$(TOP)/route.odb $(TOP_SDC) constraints/sft_top.shift.sdc $(TOP_TILE_FILES)))
$(eval $(call top_stage,final,$(TOP)/eco.odb $(TOP_SDC) $(filter %.lib,$(TOP_TILE_VIEW_LIBS)) \
                              $(TOP_TILE_CHAINS) flow/top/chains.tcl flow/top/tree.tcl))
endif

$(TOP)/placed.png: $(TOP)/detail_place.odb flow/top/picture.tcl
	$(call run_logged,$(TOP)/logs/picture.log, \
	  PICTURE_DEF=$(TOP)/detail_place.def PICTURE_PNG=$@ $(VIEWER) flow/top/picture.tcl)

$(TOP)/routed.png: $(TOP)/final.odb flow/top/picture.tcl
	$(call run_logged,$(TOP)/logs/routed_picture.log, \
	  PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ PICTURE_ROUTED=1 $(VIEWER) flow/top/picture.tcl)

# ------------------------------------------------------------------------------
# Timing and GDS of the final layout
# ------------------------------------------------------------------------------

TOP_MODES := func shift

.SECONDARY: $(foreach mode,$(TOP_MODES),$(TOP)/stamps/timing.$(mode))

# Each sign-off mode is timed in a session of its own
$(TOP)/stamps/timing.%: $(TOP)/final.odb FORCE
	$(call stamp,$@,$(TOP)/final.odb flow/top/timing.tcl $(TOP_CONFIG) $(FLOW_COMMON) \
	  constraints/sft_top.$*.sdc $(filter %.lib,$(TOP_TILE_VIEW_LIBS)),$(LAYOUT))

$(TOP)/timing.%.rpt: $(TOP)/stamps/timing.%
	$(call run_logged,$(TOP)/logs/timing.$*.log,TIMING_MODE=$* $(LAYOUT) flow/top/timing.tcl)

# The SRAMs are the kit's black boxes and stay empty cells in the GDS
TOP_GDS_INPUTS := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
                                      --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                  $(foreach name,fakeram_256x64 fakeram_256x128,--lef $(PLATFORM_DIR)/lef/$(name).lef) \
                  --lef $(TOP_TILE_LEF) --gds $(TOP_TILE_GDS) --allow-empty 'fakeram_*'

$(TOP)/stamps/gds: $(TOP)/final.odb $(TOP_TILE_GDS) FORCE
	$(call stamp,$@,$(TOP)/final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) scripts/def_to_gds.py,$(TOP_GDS_INPUTS))

$(TOP)/final.gds: $(TOP)/stamps/gds
	$(call run_logged,$(TOP)/logs/gds.log, \
	  $(LAYOUT_PYTHON) scripts/def_to_gds.py --def $(TOP)/final.def $(TOP_GDS_INPUTS) --top sft_top --out $@)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The block's final netlist runs with the tile's netlist in every tile. The
# fault run feeds one spine flop from its own output and must fail.
TOP_SCAN_BENCH = $(PYTHON) scripts/scan_bench.py --netlist $(TOP)/scan_netlist.v \
  --chains $(TOP)/final.chains.rpt --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  --model tb/models/ICGx1_ASAP7_75t_R.sv --model tb/models/fakeram_256x64.sv \
  --model tb/models/fakeram_256x128.sv --bench tb/sft_scan_shift.sv --bench tb/sft_top_scan_tb.sv

$(TOP)/scan_netlist.v: $(TOP)/final.odb $(TOP_TILE_NETLIST)
	cat $(TOP)/final.v $(TOP_TILE_NETLIST) > $@

top-scan-sim: $(TOP)/scan_netlist.v
	@$(TOP_SCAN_BENCH) --out $(TOP)/scan_sim > $(TOP)/logs/scan_bench.log
	$(call run_logged,$(TOP)/logs/scan_sim.log,$(call simulate_netlist,$(TOP)/scan_sim/files.f,sft_top_scan_tb))
	@grep -h 'scan shift' $(TOP)/logs/scan_sim.log | sed 's/^/    /'

top-scan-sim-fault: $(TOP)/scan_netlist.v
	@$(TOP_SCAN_BENCH) --break-chain --out $(TOP)/scan_sim_fault > $(TOP)/logs/scan_bench_fault.log
	@if $(call simulate_netlist,$(TOP)/scan_sim_fault/files.f,sft_top_scan_tb) \
	    > $(TOP)/logs/scan_sim_fault.log 2>&1; then \
	  echo "  broken chain: the simulation passed, the bench missed the fault"; exit 1; \
	fi
	@echo "  broken chain: $$(head -1 $(TOP)/logs/scan_bench_fault.log), \
	  $$(grep -h -o 'scan shift failed.*' $(TOP)/logs/scan_sim_fault.log)"
	@grep -q 'scan shift failed' $(TOP)/logs/scan_sim_fault.log

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-scan top-pdn top-global-place top-place \
        top-picture top-early top-place-faults top-clean top-help \
        top-stitch top-cts top-route top-eco top-final top-timing top-gds top-routed-picture \
        top-scan-sim top-scan-sim-fault top-signoff top-final-faults top-eco-fault

top-synth:        $(TOP)/synth/synth.v
top-floorplan:    $(TOP)/floorplan.odb
top-scan:         $(TOP)/scan.odb
top-pdn:          $(TOP)/pdn.odb
top-global-place: $(TOP)/global_place.odb
top-place:        $(TOP)/detail_place.odb
	@sed -n '1,3p' $(TOP)/detail_place.timing.rpt | sed 's/^/    /'
top-picture:      $(TOP)/placed.png
top-routed-picture: $(TOP)/routed.png
top-timing:       $(foreach mode,$(TOP_MODES),$(TOP)/timing.$(mode).rpt)
	@for mode in $(TOP_MODES); do echo "    $$mode"; sed -n '1,4p' $(TOP)/timing.$$mode.rpt | sed 's/^/    /'; done
top-gds:          $(TOP)/final.gds
top-stitch:       $(TOP)/stitch.odb
	@sed 's/^/    /' $(TOP)/stitch.chains.rpt
top-cts:          $(TOP)/cts.odb
	@sed -n '1,3p' $(TOP)/cts.timing.rpt | sed 's/^/    /'
	@sed 's/^/    /' $(TOP)/cts.tree.rpt
top-route:        $(TOP)/route.odb
	@sed -n '1,3p' $(TOP)/route.repaired.timing.rpt | sed 's/^/    /'
top-eco:          $(TOP)/eco.odb
	@sed -n '1,5p' $(TOP)/eco.rpt | sed 's/^/    /'
top-final:        $(TOP)/final.odb
	@sed -n '1,4p' $(TOP)/final.timing.rpt | sed 's/^/    /'
	@sed 's/^/    /' $(TOP)/final.tree.rpt

TOP_SIGNOFF ?= signoff/sft_top$(GRADE_SUFFIX).toml

top-early: $(TOP)/detail_place.odb
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF) --early $(TOP)/detail_place.def --out $(BUILD)/signoff-early/sft_top

# A whole run takes long and needs the tile's own run to have passed, so it
# is best started in the background
top-signoff: $(TOP)/final.odb $(TOP)/final.gds
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) $(TOP_SIGNOFF) --out $(BUILD)/signoff/$(basename $(notdir $(TOP_SIGNOFF)))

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

# ------------------------------------------------------------------------------
# Checks of the final stage, each seen to fail
# ------------------------------------------------------------------------------

# A pclk chain flop clocked from clk, a pclk chain that ends on a synchronizer
# first stage and one tile pair behind slower arm buffers, each planted in a
# copy of the routed database, must each stop the final stage.
TOP_FINAL_FAULTS := $(TOP)/final_faults

top-final-faults: $(TOP)/eco.odb
	@rm -rf $(TOP_FINAL_FAULTS)
	@for fault in domain stage arm; do \
	  dir=$(TOP_FINAL_FAULTS)/$$fault; mkdir -p $$dir; \
	  FAULT=$$fault FAULT_DIR=$$dir $(LAYOUT) flow/top/faults.tcl > $$dir/plant.log 2>&1 \
	    || { echo "  $$fault: the fault could not be planted"; exit 1; }; \
	  if TOP_DIR=$$dir $(LAYOUT) flow/top/final.tcl > $$dir/final.log 2>&1; then \
	    echo "  $$fault: the final stage passed, the check missed the fault"; exit 1; \
	  fi; \
	  message=$$(grep -m1 -e 'scan chain' -e 'tile clock pins spread' $$dir/final.log || true); \
	  echo "  $$fault: $${message:-failed without a check message}"; \
	  test -n "$$message"; \
	done

# ------------------------------------------------------------------------------
# Repair of the ECO stage, seen once on a planted fault
# ------------------------------------------------------------------------------

# The leaf buffer that clocks the worst hold endpoint at FF is set to BUFx4
# in a copy of the routed database, and the ECO stage must then repair the
# copy.
TOP_ECO_FAULT := $(TOP)/eco_fault

top-eco-fault: $(TOP)/route.odb
	@rm -rf $(TOP_ECO_FAULT)
	@mkdir -p $(TOP_ECO_FAULT)
	@FAULT=late FAULT_DIR=$(TOP_ECO_FAULT) $(LAYOUT) flow/top/faults.tcl > $(TOP_ECO_FAULT)/plant.log 2>&1 \
	  || { echo "  late: the fault could not be planted"; exit 1; }
	@TOP_DIR=$(TOP_ECO_FAULT) $(LAYOUT) flow/top/eco.tcl > $(TOP_ECO_FAULT)/eco_stage.log 2>&1 \
	  || { echo "  late: the ECO stage failed, see $(TOP_ECO_FAULT)/eco_stage.log"; exit 1; }
	$(call eco_repaired,late,$(TOP_ECO_FAULT)/eco.rpt)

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
	@echo "top-stitch          scan chains by column and clock domain"
	@echo "top-cts             trunk, tile arms, spine trees, setup and hold repair"
	@echo "top-route           global and detailed routing"
	@echo "top-eco             timing repair and reroute of the routed block"
	@echo "top-final           fill, extraction, final netlist and timing"
	@echo "top-timing          timing of the final layout in each sign-off mode"
	@echo "top-gds             $(TOP)/final.gds"
	@echo "top-routed-picture  $(TOP)/routed.png"
	@echo "top-scan-sim        shift a pattern through the 13 chains of the final netlist"
	@echo "top-scan-sim-fault  break a chain and see the shift simulation fail"
	@echo "top-final-faults    plant chain and clock faults and see the final checks fail"
	@echo "top-eco-fault       plant a late clock leaf and see the ECO stage repair it"
	@echo "top-signoff         whole sign-off run of the block"
	@echo "top-clean           remove $(TOP)"
