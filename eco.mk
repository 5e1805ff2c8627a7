# ==============================================================================
# eco.mk : release 1.2, the SRAM clock gates as an engineering change on the
#          routed block of release 1.1
# ==============================================================================

# The frozen RTL and bench stay as released. The change is a patch that is
# applied to a copy of rtl/ here, the block is synthesized again from that
# copy for the equivalence proof, and the layout change is its own stage on
# the final database of release 1.1.
ECO             := $(BUILD)/sft_top_eco
ECO_RTL_PATCHES := eco/sram_clock_gates.patch
ECO_TB_PATCHES  := $(sort $(wildcard eco/tb_*.patch))
ECO_RTL         := $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_FROZEN_RTL))
ECO_SIGNOFF     := signoff/sft_top_eco.toml

.PHONY: eco-rtl eco-rtl-check eco-synth

# ------------------------------------------------------------------------------
# Patched RTL and bench
# ------------------------------------------------------------------------------

# The copy is made again whenever rtl/, tb/ or a patch changes. A patch that
# does not apply exactly (no fuzz, no offset left unreported) stops make.
$(ECO)/stamps/rtl: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES),)

$(ECO)/rtl/.patched: $(ECO)/stamps/rtl
	@rm -rf $(ECO)/rtl $(ECO)/tb
	@mkdir -p $(ECO)/rtl $(ECO)/tb
	@cp rtl/*.sv $(ECO)/rtl/
	@cp -r tb/. $(ECO)/tb/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO) < $$patch > $(ECO)/patch.log \
	    || { cat $(ECO)/patch.log; echo "  $$patch does not apply"; exit 1; }; \
	  if grep -q -e offset -e fuzz $(ECO)/patch.log; then \
	    cat $(ECO)/patch.log; echo "  $$patch applies only with an offset"; exit 1; \
	  fi; \
	  echo "  applied $$patch"; \
	done
	@touch $@

$(ECO_RTL): $(ECO)/rtl/.patched ;

eco-rtl: $(ECO)/rtl/.patched

# The patches applied to a clean copy of the frozen RTL and bench, in a
# scratch folder, as on a fresh checkout
eco-rtl-check:
	@rm -rf $(ECO)/apply_check
	@mkdir -p $(ECO)/apply_check
	@git archive HEAD rtl tb | tar -x -C $(ECO)/apply_check
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -p1 --fuzz=0 --dry-run -d $(ECO)/apply_check < $$patch > $(ECO)/apply_check/dry.log \
	    || { cat $(ECO)/apply_check/dry.log; echo "  $$patch does not apply to a clean copy"; exit 1; }; \
	  ! grep -q -e offset -e fuzz $(ECO)/apply_check/dry.log \
	    || { cat $(ECO)/apply_check/dry.log; echo "  $$patch applies only with an offset"; exit 1; }; \
	  echo "  $$patch applies to a clean copy of HEAD"; \
	done

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same settings as the block's synthesis. Its netlist is what the ECO's
# layout is proved against.
ECO_SYNTH_SETTINGS := $(SYNTH) top=sft_top LANES=$(LANES) effort=$(SYNTH_EFFORT) grade=$(GRADE)

$(ECO)/stamps/synth: $(ECO)/rtl/.patched $(TOP_TILE_FILES) FORCE
	$(call stamp,$@,$(ECO_RTL) $(TOP_SDC) $(GRADE_TABLE) $(SYNTH_SCRIPT) flow/common/platform.tcl $(TOP_TILE_FILES),$(ECO_SYNTH_SETTINGS))

$(ECO)/synth/synth.v: $(ECO)/stamps/synth
	@mkdir -p $(@D)/stages
	$(call run_logged,$(ECO)/logs/synth.log, \
	  DESIGN=sft_top SYNTH_DIR=$(@D) SDC_FILE=$(TOP_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  RTL_DEFINES="SFT_LANES=$(LANES)" RTL_FILES="$(ECO_RTL)" \
	  MACRO_LIBS="$(word 2,$(TOP_TILE_LIBS))" $(SYNTH))
	@grep -E '^(cells|registers|area) ' $(@D)/results.rpt | sed 's/^/    /'

eco-synth: $(ECO)/synth/synth.v

# ------------------------------------------------------------------------------
# Layout change
# ------------------------------------------------------------------------------

# The change starts from the final database of release 1.1. The gate stage
# inserts and routes the ten gates and writes its database under the name
# that the block's repair stage reads, and the block's own repair and final
# stages then run unchanged in this folder.
ECO_START  := $(BUILD)/sft_top/final.odb
ECO_LAYOUT := TOP_DIR=$(ECO) $(LAYOUT)

.PHONY: top-eco-sram eco-gds eco-views eco-checks eco-signoff eco-handoff eco-xcheck eco-floorplan-check \
        eco-bench

$(ECO)/stamps/gates: $(ECO_START) FORCE
	$(call stamp,$@,$(ECO_START) flow/top/eco_sram_gates.tcl flow/top/tree.tcl $(TOP_CONFIG) $(FLOW_COMMON) \
	  $(TOP_SDC) $(TOP_TILE_FILES),$(LAYOUT))

$(ECO)/route.odb: $(ECO)/stamps/gates
	$(call run_logged,$(ECO)/logs/gates.log,ECO_START=$(ECO_START) $(ECO_LAYOUT) flow/top/eco_sram_gates.tcl)
	@sed -n '1,11p' $(ECO)/gates.rpt | sed 's/^/    /'

$(ECO)/stamps/eco: $(ECO)/route.odb FORCE
	$(call stamp,$@,$(ECO)/route.odb flow/top/eco.tcl $(TOP_CONFIG) $(FLOW_COMMON) $(TOP_SDC) \
	  constraints/sft_top.shift.sdc $(TOP_TILE_FILES),$(LAYOUT))

$(ECO)/eco.odb: $(ECO)/stamps/eco
	$(call run_logged,$(ECO)/logs/eco.log,$(ECO_LAYOUT) flow/top/eco.tcl)
	@sed -n '1,1p' $(ECO)/eco.rpt | sed 's/^/    /'

$(ECO)/stamps/final: $(ECO)/eco.odb FORCE
	$(call stamp,$@,$(ECO)/eco.odb flow/top/final.tcl $(TOP_CONFIG) $(FLOW_COMMON) $(TOP_SDC) \
	  $(filter %.lib,$(TOP_TILE_VIEW_LIBS)) $(TOP_TILE_CHAINS) flow/top/chains.tcl flow/top/tree.tcl,$(LAYOUT))

$(ECO)/final.odb: $(ECO)/stamps/final
	$(call run_logged,$(ECO)/logs/final.log,$(ECO_LAYOUT) flow/top/final.tcl)
	@sed -n '1,4p' $(ECO)/final.timing.rpt | sed 's/^/    /'
	@sed 's/^/    /' $(ECO)/final.tree.rpt

$(ECO)/final.def $(ECO)/final.v $(foreach corner,ss tt ff,$(ECO)/final.$(corner).spef) $(ECO)/final.chains.rpt: $(ECO)/final.odb ;

top-eco-sram: $(ECO)/final.odb

# ------------------------------------------------------------------------------
# Views, checks and sign-off of the changed block
# ------------------------------------------------------------------------------

# The block's own rules run again with the changed block as the block, in a
# make of their own, with the checks and hand-off in folders of their own
ECO_MAKE = $(MAKE) --no-print-directory TOP=$(ECO) TOP_LAYOUT=eco TOP_SIGNOFF=$(ECO_SIGNOFF) \
  TOP_NETLIST=$(ECO)/synth/synth.v CHECKS=$(BUILD)/checks_eco HANDOFF_SDC=$(BUILD)/handoff_sdc_eco RELEASE=1.7

eco-gds: $(ECO)/final.odb
	$(ECO_MAKE) top-gds

eco-views: $(ECO)/final.odb
	$(ECO_MAKE) top-timing top-gds top-views

eco-checks: $(ECO)/final.odb
	$(ECO_MAKE) top-scan-sim top-scan-sim-fault top-flat-timing top-flat-timing-fault top-vt-check

eco-signoff: $(ECO)/final.odb $(ECO)/synth/synth.v
	$(ECO_MAKE) top-signoff

eco-handoff: $(ECO)/final.odb
	$(ECO_MAKE) handoff handoff-check handoff-check-fault

# Floorplan, keep-out and pin rules on the routed block, whose utilization
# is final
eco-floorplan-check: $(ECO)/final.odb
	python3 scripts/check_floorplan.py --level top --def $(ECO)/final.def --routed --settings $(TOP_CONFIG) $(TOP_LEFS)

# Four-state run of the patched RTL
eco-xcheck: $(ECO)/rtl/.patched
	@sed 's#^rtl/#$(ECO)/rtl/#' tb/sft_rtl.f > $(ECO)/rtl.f
	@$(SIMULATE) $(SIM)/eco_xcheck.log sft_xcheck_tb "" "" -f $(ECO)/rtl.f tb/sft_xcheck_tb.sv \
	  || { tail -3 $(SIM)/eco_xcheck.log; exit 1; }
	@grep '^XCHECK PASS' $(SIM)/eco_xcheck.log

# Lock, RTL and bench of the changed design, without its layout
eco-bench: $(ECO)/rtl/.patched
	$(SIGNOFF) run -j $(THREADS) $(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff-ci/sft_top_eco

# ------------------------------------------------------------------------------
# SRAM clocks and paths before and after
# ------------------------------------------------------------------------------

# Each database is timed with one corner loaded, as sign-off times it, for
# the clock arrival at each SRAM, the worst setup and hold into its pins,
# out of its clock pin and into its gate's enable
ECO_SRAM_TIMING := $(BUILD)/checks_eco/sram_timing

.PHONY: eco-sram-timing eco-sram-arrivals eco-sram-paths

eco-sram-timing: $(ECO)/final.odb $(ECO_START)
	@rm -rf $(ECO_SRAM_TIMING) && mkdir -p $(ECO_SRAM_TIMING)
	@for block in sft_top sft_top_eco; do \
	  for corner in ss ff; do \
	    base=$(ECO_SRAM_TIMING)/$$block.$$corner; \
	    SRAM_DIR=$(BUILD)/$$block SRAM_CORNER=$$corner SRAM_ARRIVALS=$$base.arrivals.tsv SRAM_PATHS=$$base.paths.tsv \
	      $(LAYOUT) scripts/sram_timing.tcl > $$base.log 2>&1 || { tail -5 $$base.log; exit 1; }; \
	  done; \
	done

eco-sram-arrivals: eco-sram-timing
	$(PYTHON) scripts/compare_arrivals.py --before $(ECO_SRAM_TIMING)/sft_top --after $(ECO_SRAM_TIMING)/sft_top_eco \
	  --out $(ECO_SRAM_TIMING)/arrivals.rpt

eco-sram-paths: eco-sram-timing
	$(PYTHON) scripts/compare_paths.py --before $(ECO_SRAM_TIMING)/sft_top --after $(ECO_SRAM_TIMING)/sft_top_eco \
	  --out $(ECO_SRAM_TIMING)/paths.rpt

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

.PHONY: sram-duty-eco eco-power

# The gated netlist must clock each SRAM in exactly its enabled cycles
sram-duty-eco: $(ECO)/final.odb
	$(MAKE) --no-print-directory sram-duty SRAM_DUTY_NETLIST=$(ECO)/final.v SRAM_DUTY_DESIGN=designs/sft_top_eco.json \
	  SRAM_DUTY_CLOCKING=gated SRAM_DUTY_OUT=$(BUILD)/checks_eco/sram_duty

# Sign-off power of both blocks, split into the SRAMs, the tiles and the
# spine, with the static drop of each
eco-power:
	$(PYTHON) scripts/power_split.py --block sft_top=$(BUILD)/signoff/sft_top --block sft_top_eco=$(BUILD)/signoff/sft_top_eco \
	  --tile $(BUILD)/signoff/sft_tile --out $(BUILD)/checks_eco/power.rpt

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: eco-picture

# The routed window around the gate of the first template copy
$(ECO)/gate.png: $(ECO)/final.odb scripts/gate_picture.tcl
	$(call run_logged,$(ECO)/logs/gate_picture.log, \
	  PICTURE_DEF=$(ECO)/final.def PICTURE_GATE=u_template_store.u_tpl0.u_clock_gate.u_icg PICTURE_HALF=6 \
	  PICTURE_PNG=$@ $(VIEWER) scripts/gate_picture.tcl)

eco-picture: $(ECO)/gate.png
