# ==============================================================================
# ci_checks.mk : tile views and flat block timing checks
# ==============================================================================

CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)

.PHONY: tile-views-check tile-views-check-fault top-flat-timing top-flat-timing-fault

# ------------------------------------------------------------------------------
# Tile views against the routed tile
# ------------------------------------------------------------------------------

VIEW_CHECK     := $(CHECKS)/views
VIEW_LIBS      := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sft_tile.$(corner).lib)
VIEW_FAULT_PIN := tpl_data[5]

# $(call measure_view,CORNER) times the tile's netlist with its SPEF and the
# SDC that the corner's view was written from
measure_view = VIEW_DESIGN=sft_tile VIEW_FREE_PORTS=scan_en VIEW_CORNER=$(1) VIEW_NETLIST=$(TILE_VIEWS)/sft_tile.v \
  VIEW_SDC=$(TILE_VIEWS)/views.$(1).sdc VIEW_SPEF=$(TILE_VIEWS)/sft_tile.$(1).spef \
  VIEW_TIMING=$(VIEW_CHECK)/$(1).tsv $(LAYOUT) scripts/check_views.tcl

view_corner_args = $(foreach corner,$(TILE_CORNERS), \
  --corner $(corner) $(TILE_VIEWS)/sft_tile.$(corner).lib $(TILE_VIEWS)/views.$(corner).sdc $(VIEW_CHECK)/$(corner).tsv)

tile-views-check: $(TILE_VIEWS)/sft_tile.lef $(VIEW_LIBS)
	@mkdir -p $(VIEW_CHECK)
	@rm -f $(VIEW_CHECK)/*.tsv
	@for corner in $(TILE_CORNERS); do \
	  $(call measure_view,$$corner) > $(VIEW_CHECK)/$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_CHECK)/$$corner.log; echo "  $$corner: the tile could not be timed"; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py compare $(view_corner_args) | tee $(VIEW_CHECK)/compare.rpt

# One setup table of the slow view is shifted by 10 ps in a copy, and the
# comparison must fail on that arc alone
tile-views-check-fault: tile-views-check
	@mkdir -p $(VIEW_CHECK)/fault
	@$(PYTHON) scripts/check_views.py shift $(TILE_VIEWS)/sft_tile.ss.lib $(VIEW_CHECK)/fault/sft_tile.ss.lib \
	  --pin '$(VIEW_FAULT_PIN)' --arc setup --edge fall --ps 10
	@if $(PYTHON) scripts/check_views.py compare --corner ss $(VIEW_CHECK)/fault/sft_tile.ss.lib \
	    $(TILE_VIEWS)/views.ss.sdc $(VIEW_CHECK)/ss.tsv > $(VIEW_CHECK)/fault/compare.rpt; then \
	  echo "  shifted table: the comparison passed, the check missed the fault"; exit 1; \
	fi
	@grep -e 'over 5 ps' -e 'passed, ' $(VIEW_CHECK)/fault/compare.rpt | sed 's/^/    /'
	@awk '$$2 == "$(VIEW_FAULT_PIN)" && $$4 == "setup" && /over/ { found = 1 } END { exit !found }' \
	  $(VIEW_CHECK)/fault/compare.rpt
	@grep -q ' passed, 1 failed$$' $(VIEW_CHECK)/fault/compare.rpt

# ------------------------------------------------------------------------------
# Flat timing of the block
# ------------------------------------------------------------------------------

FLAT_TIMING  := $(CHECKS)/flat
FLAT_CORNERS := ss ff

# $(call flat_timing,MODE,CORNER,SDC,DIR) times the block's final netlist
# with the tile's netlist and SPEF in every tile instance
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_DIR=$(4) \
  FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP)/final.$(2).spef \
  FLAT_TILE_NETLIST=$(TOP_TILE_NETLIST) FLAT_TILE_SPEF=$(TILE_VIEWS)/sft_tile.$(2).spef \
  $(LAYOUT) scripts/flat_timing.tcl

top-flat-timing: $(TOP)/final.odb $(TILE_VIEWS)/sft_tile.lef $(VIEW_LIBS)
	@mkdir -p $(FLAT_TIMING)
	@failed=0; \
	for mode in $(TOP_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_TIMING)/$$mode.$$corner.log; \
	    $(call flat_timing,$$mode,$$corner,constraints/sft_top.$$mode.sdc,$(FLAT_TIMING)) > $$log 2>&1 || failed=1; \
	    grep -h -e "^$$mode $$corner:" -e 'CHECK FAILED' -e '^Error' $$log | sed 's/^/    /'; \
	  done; \
	done; \
	sed -n '/^group/,/^$$/p' $(FLAT_TIMING)/func.ss.rpt | sed 's/^/    /'; \
	exit $$failed

# A clock period 39 ps short and a slow arm to tile 3, each planted in a copy
# of the functional SDC, must each fail the slow corner
FLAT_FAULTS := $(CHECKS)/flat_faults

top-flat-timing-fault: $(TOP)/final.odb $(TILE_VIEWS)/sft_tile.lef $(VIEW_LIBS)
	@rm -rf $(FLAT_FAULTS)
	@mkdir -p $(FLAT_FAULTS)
	@sed 's/^set clk_period  $$grade_period$$/set clk_period  [expr {$$grade_period - 39}]/' constraints/sft_top.func.sdc \
	  > $(FLAT_FAULTS)/period.sdc
	@! cmp -s constraints/sft_top.func.sdc $(FLAT_FAULTS)/period.sdc
	@{ cat constraints/sft_top.func.sdc; \
	   echo 'set_timing_derate -late 1.60 -cell_delay [get_cells -of_objects [get_pins -of_objects \
	     [get_nets -of_objects [get_pins u_tile3/clk]] -filter "direction == output"]]'; \
	 } > $(FLAT_FAULTS)/arm.sdc
	@for fault in period arm; do \
	  log=$(FLAT_FAULTS)/$$fault.log; \
	  if $(call flat_timing,func,ss,$(FLAT_FAULTS)/$$fault.sdc,$(FLAT_FAULTS)/$$fault) > $$log 2>&1; then \
	    echo "  $$fault: flat timing passed, the check missed the fault"; exit 1; \
	  fi; \
	  echo "  $$fault: $$(grep -m1 'CHECK FAILED' $$log || echo 'failed without a check message')"; \
	  grep -q 'CHECK FAILED' $$log; \
	done
