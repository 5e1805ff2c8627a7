# ==============================================================================
# layout_checks.mk : clock and SLVT share checks of the routed layouts
# ==============================================================================

.PHONY: tile-clock-check tile-clock-check-fault tile-vt-check tile-vt-check-fault top-vt-check top-vt-check-fault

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

# The root clock buffer swapped for a delay cell, the leaf buffer of the
# most port registers made smaller, and an output driven straight from an
# input are each planted in a copy of the repaired tile, which the final
# stage then completes. The check must fail each at SS for its own rule.
tile-clock-check-fault: $(TILE)/eco.odb
	@rm -rf $(CLOCK_FAULTS)
	@for fault in late skew port; do \
	  dir=$(CLOCK_FAULTS)/$$fault; mkdir -p $$dir; \
	  case $$fault in late) expected='clock insertion' ;; skew) expected='port-register arrivals' ;; \
	    port) expected='port win_valid reaches port win_credit' ;; esac; \
	  FAULT=$$fault FAULT_DIR=$$dir $(LAYOUT) flow/tile/faults.tcl > $$dir/plant.log 2>&1 \
	    || { echo "  $$fault: the fault could not be planted"; exit 1; }; \
	  TILE_DIR=$$dir $(LAYOUT) flow/tile/final.tcl > $$dir/final.log 2>&1 \
	    || { echo "  $$fault: the final stage failed on the copy, see $$dir/final.log"; exit 1; }; \
	  if $(call check_tile_clock,$$dir,ss,$$dir/ss) > $$dir/ss.log 2>&1; then \
	    echo "  $$fault: the clock check passed, it missed the fault"; exit 1; \
	  fi; \
	  grep -h -e 'swapped' -e 'resized' -e 'connected' $$dir/plant.log | tail -1 | sed "s/^/  $$fault: /"; \
	  grep -h 'CHECK FAILED' $$dir/ss.log | sed "s/^/  $$fault: /" || true; \
	  grep -q "CHECK FAILED: $$expected" $$dir/ss.log || { echo "  $$fault: no failure of the $$expected"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

VT_CHECK := $(CHECKS)/vt
VT_FAULT := $(CHECKS)/vt_fault

check_vt_share = VT_LEVEL=$(1) VT_DATABASE=$(2) VT_REPORT=$(3) $(LAYOUT) scripts/check_vt_share.tcl

# $(call vt_share_check,LEVEL,DATABASE) passes only on the script's verdict
# in its report
define vt_share_check
	@mkdir -p $(VT_CHECK)
	@rm -f $(VT_CHECK)/$(1).rpt
	@status=0; \
	$(call check_vt_share,$(1),$(2),$(VT_CHECK)/$(1)) > $(VT_CHECK)/$(1).log 2>&1 || status=1; \
	grep -h -e '^$(1):' -e 'CHECK FAILED' -e '^Error' $(VT_CHECK)/$(1).log | sed 's/^/    /' || true; \
	grep -q '^PASS $(1)$$' $(VT_CHECK)/$(1).rpt 2>/dev/null || status=1; \
	exit $$status
endef

tile-vt-check: $(TILE)/final.odb
	$(call vt_share_check,$(notdir $(TILE)),$(TILE)/final.odb)

top-vt-check: $(TOP)/final.odb
	$(call vt_share_check,$(notdir $(TOP)),$(TOP)/final.odb)

# $(call vt_share_fault,LEVEL,FAULT_SCRIPT): RVT cells of a copy of the
# level's final database swapped for their SLVT twins until SLVT holds 30%
# must fail the check
define vt_share_fault
	@rm -rf $(VT_FAULT)/$(1)
	@mkdir -p $(VT_FAULT)/$(1)
	@FAULT=slvt FAULT_DIR=$(VT_FAULT)/$(1) $(LAYOUT) $(2) > $(VT_FAULT)/$(1)/plant.log 2>&1 \
	  || { echo "  slvt: the fault could not be planted"; exit 1; }
	@if $(call check_vt_share,$(1),$(VT_FAULT)/$(1)/final.odb,$(VT_FAULT)/$(1)/vt) > $(VT_FAULT)/$(1)/check.log 2>&1; then \
	  echo "  slvt: the SLVT check passed, it missed the fault"; exit 1; \
	fi
	@grep -h 'swapped' $(VT_FAULT)/$(1)/plant.log | sed 's/^/  slvt: /'
	@grep -h 'CHECK FAILED' $(VT_FAULT)/$(1)/check.log | sed 's/^/  slvt: /' || true
	@grep -q 'CHECK FAILED: SLVT share' $(VT_FAULT)/$(1)/check.log || { echo "  slvt: no failure of the SLVT share"; exit 1; }
endef

tile-vt-check-fault: $(TILE)/final.odb
	$(call vt_share_fault,$(notdir $(TILE)),flow/tile/faults.tcl)

top-vt-check-fault: $(TOP)/final.odb
	$(call vt_share_fault,$(notdir $(TOP)),flow/top/faults.tcl)
