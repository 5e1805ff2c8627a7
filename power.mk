# ==============================================================================
# power.mk : SRAM chip-enable duty, gate estimate and measured power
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
SRAM_DUTY_RUN      ?= +test=workload

SRAM_DUTY_LIBS     := $(PLATFORM_DIR)/lib/NLDM
# Release 1.1 at TT on the workload run, and the share of the block's own
# cells (ypsilanti-SFT Integration Notes, section 4.3)
SRAM_DUTY_POWER_MW ?= 85.84
SRAM_DUTY_CELLS_MW ?= 6.4

# The netlists are read where they lie and are no prerequisites, so that
# neither target can start a stage of the layout
SRAM_DUTY = $(PYTHON) scripts/sram_duty.py \
  --tile-netlist $(SRAM_DUTY_TILE) --design $(SRAM_DUTY_DESIGN) --run '$(SRAM_DUTY_RUN)' \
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

# ------------------------------------------------------------------------------
# Measured power in the workload and in sustained fitting
# ------------------------------------------------------------------------------

# Release 1.2 by default. For another block give its folder, its tile's
# folder and its design file, and for a speed grade also its SFT_GRADE, which
# the functional SDC reads.
POWER_FITTING_BLOCK        ?= $(BUILD)/sft_top_eco
POWER_FITTING_TILE         ?= $(BUILD)/sft_tile
POWER_FITTING_DESIGN       ?= designs/sft_top_eco.json
POWER_FITTING_SDC          ?= constraints/sft_top.func.sdc
POWER_FITTING_SIGNOFF      ?= $(BUILD)/signoff/$(notdir $(POWER_FITTING_BLOCK))
POWER_FITTING_TILE_SIGNOFF ?= $(BUILD)/signoff/$(notdir $(POWER_FITTING_TILE))
POWER_FITTING_OUT          ?= $(BUILD)/power_fitting/$(notdir $(POWER_FITTING_BLOCK))
# The workload run as the design file names it: a speed grade's bench runs
# carry the grade's period
POWER_FITTING_RUN          ?= +test=workload$(if $(GRADE_SUFFIX), +period_ns=$(GRADE_PERIOD_NS))

# The bench's clock is the design file's fit clock, as the sign-off runs it.
# The analysis fails if the SDC's clk period differs from it by more than 1%.
POWER_FITTING_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json, sys; \
  print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' \
  $(POWER_FITTING_DESIGN))

POWER_FITTING = $(PYTHON) scripts/power_fitting.py \
  --design $(POWER_FITTING_DESIGN) --run '$(POWER_FITTING_RUN)' --sdc $(POWER_FITTING_SDC) \
  --signoff $(POWER_FITTING_SIGNOFF) --tile-signoff $(POWER_FITTING_TILE_SIGNOFF) \
  --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  --model tb/models/ICGx1_ASAP7_75t_R.sv --model tb/models/fakeram_256x64.sv \
  --model tb/models/fakeram_256x128.sv --probe tests/power/sram_duty_probe.sv \
  --simulate '$(call simulate_observed,@FILES@,@TOP@)' --layout '$(LAYOUT)' --threads $(THREADS)

.PHONY: power-fitting power-fitting-fault

# The folders are read where they lie and are no prerequisites, so that the
# target never starts a stage of the layout
power-fitting:
	@start=$$SECONDS; \
	$(POWER_FITTING) --block $(POWER_FITTING_BLOCK) --tile $(POWER_FITTING_TILE) \
	  --period-ns $(POWER_FITTING_PERIOD_NS) --out $(POWER_FITTING_OUT); \
	echo "  power-fitting done in $$((SECONDS - start)) s"

# A tile folder without its SPEF and a clock period that the SDC does not
# give must each fail with its reason, before any simulation
POWER_FITTING_FAULTS := $(BUILD)/power_fitting/faults

power-fitting-fault:
	@rm -rf $(POWER_FITTING_FAULTS)
	@mkdir -p $(POWER_FITTING_FAULTS)/tile
	@ln -s $(abspath $(POWER_FITTING_TILE))/final.v $(POWER_FITTING_FAULTS)/tile/final.v
	@for fault in spef period; do \
	  tile=$(POWER_FITTING_TILE); period=$(POWER_FITTING_PERIOD_NS); \
	  case $$fault in \
	    spef)   tile=$(POWER_FITTING_FAULTS)/tile; reason="no file $(POWER_FITTING_FAULTS)/tile/final.tt.spef" ;; \
	    period) period=1.0; reason="clk is simulated at 1000.0 ps, the SDC gives" ;; \
	  esac; \
	  if $(POWER_FITTING) --block $(POWER_FITTING_BLOCK) --tile $$tile --period-ns $$period \
	      --out $(POWER_FITTING_FAULTS)/$$fault > $(POWER_FITTING_FAULTS)/$$fault.log 2>&1; then \
	    echo "  $$fault: the measurement passed, it missed the fault"; exit 1; \
	  fi; \
	  grep -q "^problem .*$$reason" $(POWER_FITTING_FAULTS)/$$fault/power_fitting.rpt || \
	    { echo "  $$fault: failed without the reason '$$reason'"; tail -5 $(POWER_FITTING_FAULTS)/$$fault.log; exit 1; }; \
	  echo "  $$fault: $$(grep -m1 '^problem' $(POWER_FITTING_FAULTS)/$$fault/power_fitting.rpt | sed 's/^problem *//')"; \
	done

# ------------------------------------------------------------------------------
# Static drop in sustained fitting
# ------------------------------------------------------------------------------

# Release 1.2 by default. The tile and the block are counted over the
# sustained-fitting window by sign-off runs of their own, side by side, and
# their drops are then summed on each rail. The window must be the one that
# power-fitting found, so that target runs first.
DROP_FITTING_TILE   ?= sft_tile_fitting
DROP_FITTING_BLOCK  ?= sft_top_eco_fitting
DROP_FITTING_WINDOW ?= $(POWER_FITTING_OUT)/power_fitting.rpt
DROP_FITTING_OUT    ?= $(BUILD)/checks_eco/drop_fitting

DROP_FITTING = $(PYTHON) scripts/drop_fitting.py --tile $(BUILD)/signoff/$(DROP_FITTING_TILE) \
  --block $(BUILD)/signoff/$(DROP_FITTING_BLOCK) --window $(DROP_FITTING_WINDOW) --pending signoff/pending

.PHONY: drop-fitting drop-fitting-runs drop-fitting-fault

drop-fitting-runs:
	@mkdir -p $(DROP_FITTING_OUT)
	@start=$$SECONDS; \
	$(SIGNOFF) run -j $(THREADS) signoff/$(DROP_FITTING_TILE).toml --only power,ir \
	  --out $(BUILD)/signoff/$(DROP_FITTING_TILE) > $(DROP_FITTING_OUT)/$(DROP_FITTING_TILE).log 2>&1 & tile=$$!; \
	block=0; $(SIGNOFF) run -j $(THREADS) signoff/$(DROP_FITTING_BLOCK).toml --only power,ir \
	  --out $(BUILD)/signoff/$(DROP_FITTING_BLOCK) > $(DROP_FITTING_OUT)/$(DROP_FITTING_BLOCK).log 2>&1 || block=$$?; \
	wait $$tile && tile=0 || tile=$$?; \
	grep -h '^SIGNOFF' $(DROP_FITTING_OUT)/$(DROP_FITTING_TILE).log $(DROP_FITTING_OUT)/$(DROP_FITTING_BLOCK).log; \
	echo "  sign-off runs in sustained fitting done in $$((SECONDS - start)) s"; \
	test $$tile -eq 0 -a $$block -eq 0

drop-fitting: drop-fitting-runs
	$(DROP_FITTING) --tile-config signoff/$(DROP_FITTING_TILE).toml --block-config signoff/$(DROP_FITTING_BLOCK).toml \
	  --out $(DROP_FITTING_OUT)/drop.rpt

# A window one period off and a block that leaves its 256x128 SRAMs at their
# window power must each fail with their reason
DROP_FITTING_FAULTS = $(DROP_FITTING_OUT)/faults

drop-fitting-fault:
	@rm -rf $(DROP_FITTING_FAULTS)
	@mkdir -p $(DROP_FITTING_FAULTS)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"^(from_ns *= *)([\d.]+)", lambda m: m.group(1) + str(float(m.group(2)) + 1.0), text, flags=re.M), end="")' \
	  signoff/$(DROP_FITTING_TILE).toml > $(DROP_FITTING_FAULTS)/window.toml
	@sed -E 's/^(fakeram_256x128 *= *).*/\10.0/' signoff/$(DROP_FITTING_BLOCK).toml > $(DROP_FITTING_FAULTS)/sram.toml
	@for fault in window sram; do \
	  tile=signoff/$(DROP_FITTING_TILE).toml; block=signoff/$(DROP_FITTING_BLOCK).toml; \
	  case $$fault in \
	    window) tile=$(DROP_FITTING_FAULTS)/window.toml; reason="the measurement gives" ;; \
	    sram)   block=$(DROP_FITTING_FAULTS)/sram.toml; reason="below the 3.0 mW of a fakeram_256x128" ;; \
	  esac; \
	  if cmp -s $$tile signoff/$(DROP_FITTING_TILE).toml && cmp -s $$block signoff/$(DROP_FITTING_BLOCK).toml; then \
	    echo "  $$fault: the fault was not planted"; exit 1; \
	  fi; \
	  if $(DROP_FITTING) --tile-config $$tile --block-config $$block --out $(DROP_FITTING_FAULTS)/$$fault.rpt \
	      > $(DROP_FITTING_FAULTS)/$$fault.log 2>&1; then \
	    echo "  $$fault: the check passed, it missed the fault"; exit 1; \
	  fi; \
	  grep -q "^problem .*$$reason" $(DROP_FITTING_FAULTS)/$$fault.rpt || \
	    { echo "  $$fault: failed without the reason '$$reason'"; tail -3 $(DROP_FITTING_FAULTS)/$$fault.log; exit 1; }; \
	  echo "  $$fault: $$(grep -m1 "^problem .*$$reason" $(DROP_FITTING_FAULTS)/$$fault.rpt | sed 's/^problem *//')"; \
	done
