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
# views are those of the changed block. Release 1.3 adds the 1.25 GHz grade
# of release 1.2 (grade.mk), signed off, checked and handed off in folders of
# its own.
signoff: tile-signoff top-signoff tile-timing top-timing tile-scan-sim tile-scan-sim-fault top-scan-sim top-scan-sim-fault \
         tile-views-check tile-views-check-fault top-flat-timing top-flat-timing-fault \
         sim-xcheck sim-lanes2 sim-wrap sim-wrap-fault tile-floorplan-check top-floorplan-check \
         floorplan-check-faults tile-final-faults top-final-faults tile-eco-fault top-eco-fault \
         tile-equiv-rtl eco-rtl-check eco-signoff eco-views eco-checks eco-floorplan-check eco-xcheck \
         eco-tb-sram-clock eco-tb-fault sram-duty sram-duty-eco sram-duty-fault eco-sram-arrivals eco-sram-paths eco-power \
         eco-handoff grade-signoff grade-checks grade-handoff grade-lef-compare grade-lef-compare-fault grade-paths grade-power
	@echo "signoff: every level and check ran"

# Sign-off at the release bars, at which nothing may be open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
