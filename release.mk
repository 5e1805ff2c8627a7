# ==============================================================================
# release.mk : sign-off of every level and the hand-off views
# ==============================================================================

TOP_VIEWS   := $(TOP)/views
TOP_CORNERS := ss tt ff
HANDOFF     := $(BUILD)/handoff

.PHONY: signoff top-views handoff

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
# Hand-off
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels
handoff: tile-views tile-gds top-views top-gds
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/sft_tile $(HANDOFF)/sft_top
	cp $(TILE)/final.gds $(TILE_VIEWS)/sft_tile.lef $(TILE_VIEWS)/sft_tile.v $(HANDOFF)/sft_tile/
	cp $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sft_tile.$(corner).lib $(TILE_VIEWS)/sft_tile.$(corner).spef) \
	  constraints/sft_tile.func.sdc constraints/sft_tile.shift.sdc $(HANDOFF)/sft_tile/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP_VIEWS)/sft_top.lef $(HANDOFF)/sft_top/
	cp $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/sft_top.$(corner).lib) $(TOP)/final.*.spef \
	  constraints/sft_top.func.sdc constraints/sft_top.shift.sdc $(HANDOFF)/sft_top/
	@ls $(HANDOFF)/*

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The tile first, since the block's sign-off reads the tile's own report;
# then the project's own checks of both levels
signoff: tile-signoff top-signoff tile-timing top-timing tile-scan-sim tile-scan-sim-fault top-scan-sim top-scan-sim-fault \
         tile-views-check tile-views-check-fault top-flat-timing top-flat-timing-fault \
         sim-xcheck sim-lanes2 sim-wrap sim-wrap-fault tile-floorplan-check top-floorplan-check \
         floorplan-check-faults tile-final-faults top-final-faults tile-eco-fault top-eco-fault \
         tile-equiv-rtl handoff
	@echo "signoff: every level and check ran"
