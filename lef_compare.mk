# ==============================================================================
# lef_compare.mk : abstracts of a build against a released build
# ==============================================================================

LEF_COMPARE        = $(CHECKS)/lef_compare
LEF_COMPARE_REPORT ?= $(LEF_COMPARE)/compare.rpt

.PHONY: lef-compare lef-compare-fault

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Each pair is reference:candidate. The default holds release 1.2's block to
# release 1.1's. A build that is to replace release 1.2 names the tile's and
# the block's hand-off LEFs of release 1.2 as references.
LEF_COMPARE_PAIRS ?= $(TOP_VIEWS)/sft_top.lef:$(ECO)/views/sft_top.lef

lef_pair_side = $(word $(2),$(subst :, ,$(1)))
lef_compare_args = $(foreach pair,$(LEF_COMPARE_PAIRS), \
  --reference $(call lef_pair_side,$(pair),1) --candidate $(call lef_pair_side,$(pair),2))

lef-compare:
	$(if $(strip $(LEF_COMPARE_PAIRS)),,$(error LEF_COMPARE_PAIRS names no reference:candidate pair))
	$(foreach pair,$(LEF_COMPARE_PAIRS),$(if $(filter-out 2,$(words $(subst :, ,$(pair)))), \
	  $(error LEF_COMPARE_PAIRS: $(pair) is not a reference:candidate pair)))
	@mkdir -p $(dir $(LEF_COMPARE_REPORT))
	@$(PYTHON) scripts/compare_lef.py $(lef_compare_args) > $(LEF_COMPARE_REPORT) \
	  || { cat $(LEF_COMPARE_REPORT); exit 1; }
	@grep -e '^PASS' -e '^compare_lef:' $(LEF_COMPARE_REPORT) | sed 's/^/    /'

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# The tile's pins on its east and west edges sit 0.144 um apart on M4, so the
# pin is moved north onto the next pin's track. The unchanged copy must pass,
# and the moved one must fail on that pin alone.
LEF_COMPARE_FAULT     = $(LEF_COMPARE)/fault
LEF_COMPARE_FAULT_LEF ?= $(TILE_VIEWS)/sft_tile.lef
LEF_COMPARE_FAULT_PIN ?= cfg_amp_gain[0]
LEF_COMPARE_FAULT_DX  ?= 0
LEF_COMPARE_FAULT_DY  ?= 0.144

lef-compare-fault: $(LEF_COMPARE_FAULT_LEF)
	@rm -rf $(LEF_COMPARE_FAULT)
	@mkdir -p $(LEF_COMPARE_FAULT)
	@cp $(LEF_COMPARE_FAULT_LEF) $(LEF_COMPARE_FAULT)/copy.lef
	@$(PYTHON) scripts/compare_lef.py --reference $(LEF_COMPARE_FAULT_LEF) --candidate $(LEF_COMPARE_FAULT)/copy.lef \
	  > $(LEF_COMPARE_FAULT)/copy.rpt \
	  || { cat $(LEF_COMPARE_FAULT)/copy.rpt; echo "  unchanged copy: the check failed"; exit 1; }
	@echo "  unchanged copy: $$(tail -1 $(LEF_COMPARE_FAULT)/copy.rpt)"
	@$(PYTHON) scripts/check_lef_def.py damage --lef $(LEF_COMPARE_FAULT)/copy.lef --out $(LEF_COMPARE_FAULT)/moved.lef \
	  --move-pin '$(LEF_COMPARE_FAULT_PIN)' --dx $(LEF_COMPARE_FAULT_DX) --dy $(LEF_COMPARE_FAULT_DY) > /dev/null
	@if cmp -s $(LEF_COMPARE_FAULT)/copy.lef $(LEF_COMPARE_FAULT)/moved.lef; then \
	  echo "  moved pin: the damaged copy equals the original"; exit 1; \
	fi
	@if $(PYTHON) scripts/compare_lef.py --reference $(LEF_COMPARE_FAULT_LEF) --candidate $(LEF_COMPARE_FAULT)/moved.lef \
	    > $(LEF_COMPARE_FAULT)/moved.rpt; then \
	  echo "  moved pin: the check passed, it missed the fault"; exit 1; \
	fi
	@grep -q ' 0 reading problems, failed$$' $(LEF_COMPARE_FAULT)/moved.rpt \
	  || { cat $(LEF_COMPARE_FAULT)/moved.rpt; echo "  moved pin: the check did not read both files"; exit 1; }
	@grep -qF '      pin $(LEF_COMPARE_FAULT_PIN): ' $(LEF_COMPARE_FAULT)/moved.rpt \
	  || { cat $(LEF_COMPARE_FAULT)/moved.rpt; echo "  moved pin: the report does not name the pin"; exit 1; }
	@if grep '^      ' $(LEF_COMPARE_FAULT)/moved.rpt | grep -v -e '^      layers ' \
	    -e '^      pin $(subst [,\[,$(subst ],\],$(LEF_COMPARE_FAULT_PIN))): '; then \
	  echo "  moved pin: the report names more than $(LEF_COMPARE_FAULT_PIN)"; exit 1; \
	fi
	@echo "  moved pin: $$(tail -1 $(LEF_COMPARE_FAULT)/moved.rpt)"
	@grep '^      pin ' $(LEF_COMPARE_FAULT)/moved.rpt
	@echo "lef-compare-fault: the moved pin failed the comparison and no other pin was named"
