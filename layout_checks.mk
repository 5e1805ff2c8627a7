# ==============================================================================
# layout_checks.mk : clock and SLVT share checks of the routed layouts
# ==============================================================================

.PHONY: tile-clock-check

# ------------------------------------------------------------------------------
# Tile clock
# ------------------------------------------------------------------------------

CLOCK_CHECK := $(CHECKS)/clock

# $(call check_tile_clock,DIR,CORNER,REPORT) times DIR/final.odb with its
# SPEF at one corner and holds the insertion and port-register arrivals
check_tile_clock = TILE_DIR=$(1) CLOCK_CORNER=$(2) CLOCK_REPORT=$(3) $(LAYOUT) scripts/check_tile_clock.tcl

tile-clock-check: $(TILE)/final.odb
	@mkdir -p $(CLOCK_CHECK)
	@failed=0; \
	for corner in $(TILE_CORNERS); do \
	  base=$(CLOCK_CHECK)/$$corner; rm -f $$base.rpt; \
	  $(call check_tile_clock,$(TILE),$$corner,$$base) > $$base.log 2>&1 || failed=1; \
	  grep -h -e "^$$corner:" -e 'CHECK FAILED' -e '^Error' $$base.log | sed 's/^/    /' || true; \
	  grep -q "^PASS $$corner$$" $$base.rpt 2>/dev/null || failed=1; \
	done; \
	exit $$failed
