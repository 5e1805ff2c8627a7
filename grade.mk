# ==============================================================================
# grade.mk : the 1.25 GHz speed grade of release 1.2
# ==============================================================================

# The grade is release 1.2's function built afresh at a shorter fit clock
# period. Its levels build, sign off and check with the rules of the first
# grade in a make of their own, with GRADE set, in folders named with the
# grade.
GRADE_FAST := 1250
GRADE_MAKE  = $(MAKE) --no-print-directory GRADE=$(GRADE_FAST) RELEASE=1.7

.PHONY: grade-build grade-signoff grade-checks grade-handoff grade-early grade-lock grade-designs \
        grade-lef-compare grade-lef-compare-fault grade-paths

# ------------------------------------------------------------------------------
# Design descriptions
# ------------------------------------------------------------------------------

# The description of each level is the first grade's with the period of the
# grade, which the locked limits and constraints/grade.tcl must agree on
ifneq ($(GRADE_SUFFIX),)
$(TILE)/design.json: designs/sft_tile.json signoff/sft_tile$(GRADE_SUFFIX).limits.toml $(GRADE_TABLE) \
                     scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --base designs/sft_tile.json --limits signoff/sft_tile$(GRADE_SUFFIX).limits.toml \
	  --grade-table $(GRADE_TABLE) --grade $(GRADE) --out $@

$(TOP)/design.json: designs/sft_top_eco.json signoff/sft_top$(GRADE_SUFFIX).limits.toml $(GRADE_TABLE) \
                    scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --base designs/sft_top_eco.json --limits signoff/sft_top$(GRADE_SUFFIX).limits.toml \
	  --grade-table $(GRADE_TABLE) --grade $(GRADE) --out $@

grade-designs: $(TILE)/design.json $(TOP)/design.json $(TOP_RTL_READY)

tile-signoff tile-early: $(TILE)/design.json
top-signoff top-early top-early-synth: $(TOP)/design.json $(TOP_RTL_READY)
endif

# ------------------------------------------------------------------------------
# Build, sign-off and checks
# ------------------------------------------------------------------------------

# Both levels to GDS and views
grade-build:
	$(GRADE_MAKE) tile-final tile-gds tile-views top-final top-gds top-views

# The tile first, since the block's sign-off reads the tile's report
grade-signoff: grade-build
	$(GRADE_MAKE) tile-signoff top-signoff

# The project's own checks on the grade's layouts
grade-checks: grade-build
	$(GRADE_MAKE) tile-timing top-timing tile-scan-sim tile-scan-sim-fault top-scan-sim top-scan-sim-fault \
	  tile-views-check tile-views-check-fault top-flat-timing top-flat-timing-fault tile-floorplan-check \
	  top-floorplan-check-routed spare-check-faults tile-final-faults top-final-faults tile-eco-fault \
	  top-eco-fault grade-sram-duty tile-clock-check tile-clock-check-fault tile-vt-check tile-vt-check-fault \
	  top-vt-check top-vt-check-fault

grade-handoff: grade-build
	$(GRADE_MAKE) handoff handoff-check handoff-check-fault

# Lock of both grade configurations, and their early sign-off on the
# synthesized netlists, for continuous integration
grade-lock: grade-designs-fast
	$(SIGNOFF) run -j $(THREADS) signoff/sft_tile_$(GRADE_FAST).toml --only lock --out $(SIGNOFF_CI)/sft_tile_$(GRADE_FAST)
	$(SIGNOFF) run -j $(THREADS) signoff/sft_top_$(GRADE_FAST).toml --only lock --out $(SIGNOFF_CI)/sft_top_$(GRADE_FAST)

# The placed tile, and the block's netlist before placement, which needs only
# the tile's views
grade-early:
	$(GRADE_MAKE) tile-early top-early-synth

.PHONY: top-early-synth

top-early-synth: $(TOP)/synth/synth.v $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sft_tile.$(corner).lib)
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF) --early $(TOP)/synth/synth.v \
	  --out $(BUILD)/signoff-early/$(basename $(notdir $(TOP_SIGNOFF)))

.PHONY: grade-designs-fast
grade-designs-fast:
	$(GRADE_MAKE) grade-designs

# ------------------------------------------------------------------------------
# Gated SRAM clocks in the grade's netlist
# ------------------------------------------------------------------------------

.PHONY: grade-sram-duty

# The gated netlist must clock each SRAM in exactly its enabled cycles
grade-sram-duty: $(TOP)/final.odb
	$(MAKE) --no-print-directory sram-duty SRAM_DUTY_NETLIST=$(TOP)/final.v SRAM_DUTY_TILE=$(TILE_VIEWS)/sft_tile.v \
	  SRAM_DUTY_DESIGN=$(TOP)/design.json SRAM_DUTY_CLOCKING=gated SRAM_DUTY_OUT=$(CHECKS)/sram_duty \
	  SRAM_DUTY_RUN="+test=workload +period_ns=$(GRADE_PERIOD_NS)"

# ------------------------------------------------------------------------------
# Floorplan rules on the routed block
# ------------------------------------------------------------------------------

.PHONY: top-floorplan-check-routed

top-floorplan-check-routed: $(TOP)/final.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP)/final.def --routed --settings $(TOP_CONFIG) $(TOP_LEFS)

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# Release 1.2's routed tile and block, and the grade's, each timed at the
# grade's period with one corner loaded, and their worst paths sorted into
# classes
GRADE_PATHS     := $(BUILD)/checks_$(GRADE_FAST)/paths
GRADE_LAYOUTS   := release_1.2:tile:$(BUILD)/sft_tile:$(BUILD)/sft_tile/views \
                   release_1.2:top:$(BUILD)/sft_top_eco:$(BUILD)/sft_tile/views \
                   grade:tile:$(BUILD)/sft_tile_$(GRADE_FAST):$(BUILD)/sft_tile_$(GRADE_FAST)/views \
                   grade:top:$(BUILD)/sft_top_$(GRADE_FAST):$(BUILD)/sft_tile_$(GRADE_FAST)/views

grade-paths:
	@rm -rf $(GRADE_PATHS) && mkdir -p $(GRADE_PATHS)
	@for layout in $(GRADE_LAYOUTS); do \
	  IFS=: read label level dir views <<< "$$layout"; \
	  for corner in ss ff; do \
	    base=$(GRADE_PATHS)/$$label.$$level.$$corner; \
	    SFT_GRADE=$(GRADE_FAST) PATHS_LEVEL=$$level PATHS_DIR=$$dir PATHS_TILE_VIEWS=$$views PATHS_CORNER=$$corner \
	      PATHS_SLACK_PS=60 PATHS_OUT=$$base.tsv $(LAYOUT) scripts/grade_paths.tcl > $$base.log 2>&1 \
	      || { tail -5 $$base.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/path_classes.py --examples 1 $(foreach corner,ss ff,$(foreach layout,$(GRADE_LAYOUTS), \
	  $(word 1,$(subst :, ,$(layout))).$(word 2,$(subst :, ,$(layout))).$(corner)=$(GRADE_PATHS)/$(word 1,$(subst :, ,$(layout))).$(word 2,$(subst :, ,$(layout))).$(corner).tsv)) \
	  | tee $(GRADE_PATHS)/classes.rpt

# ------------------------------------------------------------------------------
# Abstracts against release 1.2
# ------------------------------------------------------------------------------

# Both hand-offs must be built first (eco-handoff, grade-handoff). The grade
# must keep release 1.2's outline, pins, layers and obstructions.
GRADE_HANDOFF := $(BUILD)/handoff_$(GRADE_FAST)
GRADE_CHECKS  := $(BUILD)/checks_$(GRADE_FAST)

grade-lef-compare:
	$(MAKE) --no-print-directory lef-compare CHECKS=$(GRADE_CHECKS) \
	  LEF_COMPARE_PAIRS="$(BUILD)/handoff/sft_tile/sft_tile.lef:$(GRADE_HANDOFF)/sft_tile/sft_tile.lef \
	                     $(BUILD)/handoff/sft_top/sft_top.lef:$(GRADE_HANDOFF)/sft_top/sft_top.lef"

grade-lef-compare-fault:
	$(MAKE) --no-print-directory lef-compare-fault CHECKS=$(GRADE_CHECKS) \
	  LEF_COMPARE_FAULT_LEF=$(GRADE_HANDOFF)/sft_tile/sft_tile.lef

# ------------------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------------------

.PHONY: grade-power

# Sign-off power of the grade's block, split into the SRAMs, the tiles and
# the spine, with its drop summed with the tile's
grade-power:
	$(PYTHON) scripts/power_split.py --block sft_top_$(GRADE_FAST)=$(BUILD)/signoff/sft_top_$(GRADE_FAST) \
	  --tile $(BUILD)/signoff/sft_tile_$(GRADE_FAST) --out $(GRADE_CHECKS)/power.rpt

# ------------------------------------------------------------------------------
# Measured power in sustained fitting
# ------------------------------------------------------------------------------

.PHONY: grade-power-fitting

grade-power-fitting:
	$(GRADE_MAKE) power-fitting POWER_FITTING_BLOCK=$(BUILD)/sft_top_$(GRADE_FAST) \
	  POWER_FITTING_TILE=$(BUILD)/sft_tile_$(GRADE_FAST) POWER_FITTING_DESIGN=$(BUILD)/sft_top_$(GRADE_FAST)/design.json

# ------------------------------------------------------------------------------
# Static drop in sustained fitting
# ------------------------------------------------------------------------------

.PHONY: grade-drop-fitting

grade-drop-fitting:
	$(GRADE_MAKE) drop-fitting drop-fitting-fault DROP_FITTING_TILE=sft_tile_$(GRADE_FAST)_fitting \
	  DROP_FITTING_BLOCK=sft_top_$(GRADE_FAST)_fitting DROP_FITTING_OUT=$(GRADE_CHECKS)/drop_fitting \
	  DROP_FITTING_WINDOW=$(BUILD)/power_fitting/sft_top_$(GRADE_FAST)/power_fitting.rpt
