# ==============================================================================
# release.mk : block views and sign-off of every level
# ==============================================================================

TOP_VIEWS   := $(TOP)/views
TOP_CORNERS := ss tt ff

.PHONY: signoff release top-views

.SECONDARY: $(foreach corner,$(TOP_CORNERS),$(TOP)/stamps/views.$(corner))

# ------------------------------------------------------------------------------
# Block views
# ------------------------------------------------------------------------------

$(TOP)/stamps/views.%: $(TOP)/final.odb FORCE
	$(call stamp,$@,$(TOP)/final.odb $(TOP)/final.$*.spef flow/top/views.tcl $(TOP_CONFIG) $(FLOW_COMMON) $(TOP_SDC),$(LAYOUT))

$(TOP_VIEWS)/sft_top.%.lib: $(TOP)/stamps/views.%
	$(call run_logged,$(TOP)/logs/views.$*.log,VIEW_CORNER=$* $(LAYOUT) flow/top/views.tcl)

$(TOP_VIEWS)/sft_top.lef: $(TOP_VIEWS)/sft_top.$(firstword $(TOP_CORNERS)).lib

top-views: $(TOP_VIEWS)/sft_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/sft_top.$(corner).lib)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The tile first, since the block's sign-off reads the tile's own report;
# then the project's own checks of both levels. Release 1.2 is the block of
# release 1.1 with the SRAM clock gates added by an engineering change
# (eco.mk): both block layouts are signed off and checked, and the hand-off
# views are those of the changed block. The 1.25 GHz grade of release 1.2
# (grade.mk) is signed off, checked and handed off in folders of its own,
# and compared with release 1.2 once both are built. Both grades' power and
# static drop over the workload's sustained-fitting window are measured on
# their signed-off layouts.
SIGNOFF_FIRST := tile-signoff top-signoff tile-timing top-timing tile-scan-sim tile-scan-sim-fault top-scan-sim \
                 top-scan-sim-fault tile-views-check tile-views-check-fault top-flat-timing top-flat-timing-fault \
                 sim-xcheck sim-lanes2 sim-wrap sim-wrap-fault sim-cut-fault tile-floorplan-check top-floorplan-check \
                 floorplan-check-faults spare-check-faults tile-final-faults top-final-faults tile-eco-fault \
                 top-eco-fault tile-equiv-rtl eco-rtl-check eco-signoff eco-views eco-checks eco-floorplan-check \
                 eco-xcheck eco-tb-sram-clock eco-tb-fault sram-duty sram-duty-eco sram-duty-fault eco-sram-arrivals \
                 eco-sram-paths eco-power power-fitting power-fitting-fault drop-fitting drop-fitting-fault \
                 eco-handoff tile-clock-check tile-clock-check-fault tile-vt-check tile-vt-check-fault top-vt-check top-vt-check-fault
SIGNOFF_GRADE := grade-signoff grade-checks grade-power-fitting grade-drop-fitting grade-handoff
SIGNOFF_BOTH  := grade-lef-compare grade-lef-compare-fault release-lef-compare grade-paths grade-power

.PHONY: signoff-first signoff-grade signoff-levels

signoff: $(SIGNOFF_FIRST) $(SIGNOFF_GRADE) $(SIGNOFF_BOTH)
	@echo "signoff: every level and check ran"

signoff-grade: $(SIGNOFF_GRADE)

# The two grades build in folders of their own and share only the patched
# RTL, which is made first, so they run side by side, each in a serial make
# with its own log. Each waits for the other, whichever fails.
signoff-levels:
	@mkdir -p $(BUILD)/logs
	@$(MAKE) -j1 --no-print-directory signoff-first > $(BUILD)/logs/signoff-first.log 2>&1 & first=$$!; \
	grade=0; $(MAKE) -j1 --no-print-directory signoff-grade > $(BUILD)/logs/signoff-grade.log 2>&1 || grade=$$?; \
	wait $$first && first=0 || first=$$?; \
	grep -h '^SIGNOFF' $(BUILD)/logs/signoff-first.log $(BUILD)/logs/signoff-eco.log \
	  $(BUILD)/logs/signoff-grade.log 2>/dev/null || true; \
	if [ $$first -ne 0 ]; then tail -20 $(BUILD)/logs/signoff-first.log; fi; \
	if [ $$grade -ne 0 ]; then tail -20 $(BUILD)/logs/signoff-grade.log; fi; \
	test $$first -eq 0 -a $$grade -eq 0

# In the first grade, the changed block's sign-off runs beside the rest once
# the tile is signed off and every layout it reads is built, so that the
# two makes never build the same file.
SIGNOFF_FIRST_LAYOUTS  = tile-signoff $(ECO)/final.odb eco-gds $(ECO)/synth/synth.v
SIGNOFF_FIRST_REST     = $(filter-out $(SIGNOFF_FIRST_LAYOUTS) eco-signoff eco-power,$(SIGNOFF_FIRST))

signoff-first:
	$(MAKE) -j1 --no-print-directory $(SIGNOFF_FIRST_LAYOUTS)
	@$(MAKE) -j1 --no-print-directory eco-signoff > $(BUILD)/logs/signoff-eco.log 2>&1 & eco=$$!; \
	rest=0; $(MAKE) -j1 --no-print-directory $(SIGNOFF_FIRST_REST) || rest=$$?; \
	wait $$eco && eco=0 || eco=$$?; \
	if [ $$eco -ne 0 ]; then tail -20 $(BUILD)/logs/signoff-eco.log; fi; \
	test $$rest -eq 0 -a $$eco -eq 0
	$(MAKE) -j1 --no-print-directory eco-power

# Sign-off at the release bars, at which nothing may be open
release:
	$(MAKE) eco-rtl
	$(MAKE) signoff-levels SIGNOFF_FLAGS=--release
	$(MAKE) $(SIGNOFF_BOTH) SIGNOFF_FLAGS=--release
	@echo "release: every level and check ran"

# ------------------------------------------------------------------------------
# Pins against the previous release
# ------------------------------------------------------------------------------

# The hand-off abstracts of both grades must keep every pin of release 1.4,
# whose abstracts are kept as the reference
RELEASE_REFERENCE := tests/reference/release_1.4

.PHONY: release-lef-compare

release-lef-compare:
	$(MAKE) --no-print-directory lef-compare CHECKS=$(BUILD)/checks_release \
	  LEF_COMPARE_PAIRS="$(RELEASE_REFERENCE)/sft_tile.lef:$(BUILD)/handoff/sft_tile/sft_tile.lef \
	                     $(RELEASE_REFERENCE)/sft_top.lef:$(BUILD)/handoff/sft_top/sft_top.lef \
	                     $(RELEASE_REFERENCE)/sft_tile.lef:$(BUILD)/handoff_1250/sft_tile/sft_tile.lef \
	                     $(RELEASE_REFERENCE)/sft_top.lef:$(BUILD)/handoff_1250/sft_top/sft_top.lef"
