# ==============================================================================
# eco_tb.mk : SRAM clock checker runs of release 1.2
# ==============================================================================

# Included after eco.mk, whose copy of the patched RTL and bench these use
ECO_CLOCK_SIM   = $(ECO)/sram_clock
ECO_TB_FAULT    = $(ECO)/tb_fault
ECO_TB_PATCH   := eco/tb_sram_clock.patch
ECO_CLOCK_TOP  := sft_sram_clock_tb
ECO_CLOCK_TB   := sft_tb_pkg.sv sft_tb_apb_check.sv sft_tb_reset_check.sv sft_tb_stream_check.sv \
                  sft_tb.sv sft_tb_sram_clock_check.sv sft_sram_clock_tb.sv
ECO_SRAMS      := $(foreach copy,0 1 2 3 4 5 6 7,u_template_store.u_tpl$(copy)) \
                  u_peak_finder.u_strip_buf0 u_peak_finder.u_strip_buf1
ECO_CLOCK_NS   := 0.8889

.PHONY: eco-tb-sram-clock eco-tb-fault

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------

# Every run of the block's bench list, each of which must pass and print the
# counts of all ten macros
eco-tb-sram-clock: $(ECO)/rtl/.patched
	@rm -rf $(ECO_CLOCK_SIM) && mkdir -p $(ECO_CLOCK_SIM)
	@sed -e 's#^rtl/#$(ECO)/rtl/#' -e 's#^tb/#$(ECO)/tb/#' tb/sft_rtl.f > $(ECO_CLOCK_SIM)/rtl.f
	@runs=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    designs/sft_top_eco.json) || exit 1; \
	test -n "$$runs" || { echo "eco-tb-sram-clock: no runs in designs/sft_top_eco.json"; exit 1; }; \
	for run in $$runs; do \
	  log=$(ECO_CLOCK_SIM)/$${run#+test=}.log; \
	  if $(SIMULATE) $$log $(ECO_CLOCK_TOP) "" "$$run +period_ns=$(ECO_CLOCK_NS)" \
	        -f $(ECO_CLOCK_SIM)/rtl.f $(addprefix $(ECO)/tb/,$(ECO_CLOCK_TB)) \
	      && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	      && test "$$(grep -c '^sram clock ' $$log)" -eq $(words $(ECO_SRAMS)); then \
	    echo "  $$run: pass"; \
	  else \
	    grep -E '^BENCH FAIL|^sram clock' $$log | head -12; \
	    echo "  $$run: FAIL, see $$log"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Frozen RTL
# ------------------------------------------------------------------------------

# The checker must fail on the frozen RTL, which clocks each macro on every
# clk edge, and must name all ten macros
eco-tb-fault:
	@rm -rf $(ECO_TB_FAULT) && mkdir -p $(ECO_TB_FAULT)
	@cp -r tb $(ECO_TB_FAULT)/tb
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_TB_FAULT) < $(ECO_TB_PATCH) > $(ECO_TB_FAULT)/patch.log \
	  || { cat $(ECO_TB_FAULT)/patch.log; echo "eco-tb-fault: $(ECO_TB_PATCH) does not apply"; exit 1; }
	@! grep -q -e offset -e fuzz $(ECO_TB_FAULT)/patch.log \
	  || { cat $(ECO_TB_FAULT)/patch.log; echo "eco-tb-fault: $(ECO_TB_PATCH) applies only with an offset"; exit 1; }
	@sed 's#^tb/#$(ECO_TB_FAULT)/tb/#' tb/sft_rtl.f > $(ECO_TB_FAULT)/rtl.f
	@if $(SIMULATE) $(ECO_TB_FAULT)/basic.log $(ECO_CLOCK_TOP) "" "+test=basic +period_ns=$(ECO_CLOCK_NS)" \
	    -f $(ECO_TB_FAULT)/rtl.f $(addprefix $(ECO_TB_FAULT)/tb/,$(ECO_CLOCK_TB)); then \
	  echo "eco-tb-fault: the bench passed the frozen RTL"; exit 1; \
	fi
	@! grep -q '^BENCH PASS' $(ECO_TB_FAULT)/basic.log \
	  || { echo "eco-tb-fault: the bench printed BENCH PASS on the frozen RTL"; exit 1; }
	@for macro in $(ECO_SRAMS); do \
	  grep -q "^BENCH FAIL .* sram clock $$macro: 1 clock edge in a cycle with ce_in 0 and scan_en 0" \
	    $(ECO_TB_FAULT)/basic.log \
	    || { echo "eco-tb-fault: no clock failure for $$macro"; tail -5 $(ECO_TB_FAULT)/basic.log; exit 1; }; \
	done
	@grep '^BENCH FAIL .* sram clock ' $(ECO_TB_FAULT)/basic.log
	@echo "eco-tb-fault: every macro is clocked with its chip enable low"
