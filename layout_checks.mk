# ==============================================================================
# layout_checks.mk : clock and SLVT share checks of the routed layouts
# ==============================================================================

.PHONY: tile-clock-check tile-clock-check-fault

# ------------------------------------------------------------------------------
# Tile clock
# ------------------------------------------------------------------------------

CLOCK_CHECK  := $(CHECKS)/clock
CLOCK_FAULTS := $(CHECKS)/clock_faults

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

# The root clock buffer swapped for a delay cell, and the leaf buffer of the
# most port registers made smaller, are each planted in a copy of the
# repaired tile, which the final stage then completes. The check must fail
# each at SS for its own limit.
tile-clock-check-fault: $(TILE)/eco.odb
	@rm -rf $(CLOCK_FAULTS)
	@for fault in late skew; do \
	  dir=$(CLOCK_FAULTS)/$$fault; mkdir -p $$dir; \
	  case $$fault in late) expected='clock insertion' ;; skew) expected='port-register arrivals' ;; esac; \
	  FAULT=$$fault FAULT_DIR=$$dir $(LAYOUT) flow/tile/faults.tcl > $$dir/plant.log 2>&1 \
	    || { echo "  $$fault: the fault could not be planted"; exit 1; }; \
	  TILE_DIR=$$dir $(LAYOUT) flow/tile/final.tcl > $$dir/final.log 2>&1 \
	    || { echo "  $$fault: the final stage failed on the copy, see $$dir/final.log"; exit 1; }; \
	  if $(call check_tile_clock,$$dir,ss,$$dir/ss) > $$dir/ss.log 2>&1; then \
	    echo "  $$fault: the clock check passed, it missed the fault"; exit 1; \
	  fi; \
	  grep -h -e 'swapped' -e 'resized' $$dir/plant.log | tail -1 | sed "s/^/  $$fault: /"; \
	  grep -h 'CHECK FAILED' $$dir/ss.log | sed "s/^/  $$fault: /" || true; \
	  grep -q "CHECK FAILED: $$expected" $$dir/ss.log || { echo "  $$fault: no failure of the $$expected"; exit 1; }; \
	done
