# ==============================================================================
# power.mk : SRAM chip-enable duty and the clock gate power estimate
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Release 1.1 by default. For release 1.2 give its netlist, its design file
# and SRAM_DUTY_CLOCKING=gated, and another SRAM_DUTY_OUT to keep both reports.
SRAM_DUTY_NETLIST  ?= $(BUILD)/sft_top/final.v
SRAM_DUTY_TILE     ?= $(BUILD)/sft_tile/views/sft_tile.v
SRAM_DUTY_DESIGN   ?= designs/sft_top.json
SRAM_DUTY_CLOCKING ?= free
SRAM_DUTY_OUT      ?= $(BUILD)/checks/sram_duty

SRAM_DUTY_LIBS     := $(PLATFORM_DIR)/lib/NLDM
# Release 1.1 at TT on the workload run, and the share of the block's own
# cells (ypsilanti-SFT Integration Notes, section 4.3)
SRAM_DUTY_POWER_MW ?= 85.84
SRAM_DUTY_CELLS_MW ?= 6.4

# The netlists are read where they lie and are no prerequisites, so that
# neither target can start a stage of the layout
SRAM_DUTY = $(PYTHON) scripts/sram_duty.py \
  --tile-netlist $(SRAM_DUTY_TILE) --design $(SRAM_DUTY_DESIGN) \
  --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  --model tb/models/ICGx1_ASAP7_75t_R.sv --model tb/models/fakeram_256x64.sv \
  --model tb/models/fakeram_256x128.sv --probe tests/power/sram_duty_probe.sv \
  --simulate '$(call simulate_netlist,@FILES@,@TOP@)' \
  --ram-liberty $(SRAM_DUTY_LIBS)/fakeram_256x64.lib --ram-liberty $(SRAM_DUTY_LIBS)/fakeram_256x128.lib \
  --gate-liberty $(SRAM_DUTY_LIBS)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib --gate-cell ICGx1_ASAP7_75t_R \
  --block-power-mw $(SRAM_DUTY_POWER_MW) --cells-power-mw $(SRAM_DUTY_CELLS_MW) \
  --period-ns $(GRADE_PERIOD_NS) --threads $(THREADS)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: sram-duty sram-duty-fault

sram-duty:
	@start=$$SECONDS; \
	$(SRAM_DUTY) --netlist $(SRAM_DUTY_NETLIST) --clocking $(SRAM_DUTY_CLOCKING) --out $(SRAM_DUTY_OUT); \
	echo "  sram-duty done in $$((SECONDS - start)) s"

# Release 1.1 clocks every macro in every cycle, so the gated-edge check
# must fail on it
sram-duty-fault:
	@mkdir -p $(SRAM_DUTY_OUT)
	@if $(SRAM_DUTY) --netlist $(BUILD)/sft_top/final.v --clocking gated \
	    --out $(SRAM_DUTY_OUT)/fault > $(SRAM_DUTY_OUT)/fault.log 2>&1; then \
	  echo "  release 1.1 as gated: the check passed, it missed the free-running clocks"; exit 1; \
	fi
	@grep -q '^problem .*macro clk edges with ce_in low' $(SRAM_DUTY_OUT)/fault/duty.rpt
	@echo "  release 1.1 as gated: $$(grep -c '^problem .*with ce_in low' $(SRAM_DUTY_OUT)/fault/duty.rpt)" \
	  "of 10 macros clocked with ce_in low"
	@grep -h -m 1 '^problem .*with ce_in low' $(SRAM_DUTY_OUT)/fault/duty.rpt | sed 's/^/    /'
