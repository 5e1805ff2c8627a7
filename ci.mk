# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

SIGNOFF_CI := $(BUILD)/signoff-ci
CI_GROUPS  ?= lock,design,bench,coverage,mutants
LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: ci ci-model ci-sim ci-function ci-tile ci-top ci-early ci-handoff ci-eco ci-grade \
        tile-equiv-rtl tile-floorplan-check top-floorplan-check floorplan-check-faults spare-check-faults

ci: ci-model
	$(MAKE) --no-print-directory eco-rtl grade-designs-fast
	$(MAKE) --no-print-directory ci-parts
	@echo "ci: every check passed"

# The checks fall into three parts that share no build folder: the
# simulations and sign-off's function groups, the layout of release 1.1 and
# 1.2 with its checks, and the grade. Each part runs in a serial make of its
# own, with its own log, and the threads are split so that the three use the
# machine's 15 cores. The patched RTL and the grade's design descriptions,
# which more than one part reads, are made before.
CI_PARTS              := function layout grade
CI_PART.function      := ci-sim ci-function eco-bench eco-xcheck eco-tb-sram-clock eco-tb-fault
CI_PART.layout        := ci-tile ci-top ci-early ci-handoff eco-rtl-check top-eco-sram eco-floorplan-check \
                         sram-duty sram-duty-eco sram-duty-fault
CI_PART.grade         := ci-grade
CI_THREADS.function   ?= 7
CI_THREADS.layout     ?= 5
CI_THREADS.grade      ?= 3

.PHONY: ci-parts $(addprefix ci-part-,$(CI_PARTS))

$(foreach part,$(CI_PARTS),$(eval ci-part-$(part): $(CI_PART.$(part))))

# Every part runs to its end; the logs are shown in full once all have
# ended, and a part that failed fails CI
ci-parts:
	@mkdir -p $(BUILD)/logs
	@$(foreach part,$(CI_PARTS),start=$$SECONDS; \
	  { status=0; $(MAKE) -j1 --no-print-directory ci-part-$(part) THREADS=$(CI_THREADS.$(part)) \
	      > $(BUILD)/logs/ci-$(part).log 2>&1 || status=$$?; \
	    echo "ci-$(part): exit $$status after $$((SECONDS - start)) s" >> $(BUILD)/logs/ci-$(part).log; \
	    exit $$status; } & pid_$(part)=$$!;) \
	failed=""; \
	$(foreach part,$(CI_PARTS),wait $$pid_$(part) || failed="$$failed $(part)";) \
	for part in $(CI_PARTS); do echo "==== ci-$$part"; cat $(BUILD)/logs/ci-$$part.log; done; \
	if [ -n "$$failed" ]; then echo "ci: failed part(s):$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

ci-model:
	python3 -m pytest -q -p no:cacheprovider model
	python3 -m model.gen_cases --check

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

ci-function:
	$(SIGNOFF) run -j $(THREADS) signoff/sft_tile.toml --only $(CI_GROUPS) --out $(SIGNOFF_CI)/sft_tile
	$(SIGNOFF) run -j $(THREADS) signoff/sft_top.toml --only $(CI_GROUPS) --out $(SIGNOFF_CI)/sft_top

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------

# The placed tile, scan flops and repairs included, is proved against the RTL
tile-equiv-rtl: $(TILE)/detail_place.odb
	$(EQUIV_RTL) $(TILE)/equiv_rtl $(TILE)/detail_place.v sft_tile $(TILE)/synth/stages \
	  "SFT_LANES=$(LANES)" scan_out $(TILE_RTL)

TILE_LEFS := $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a, \
               --lef $(LEF_DIR)/$(lef).lef)

# Utilization is held on the routed tile, which the block's views need anyway
tile-floorplan-check: $(TILE)/final.odb
	python3 scripts/check_floorplan.py --level tile --def $(TILE)/final.def --routed --settings $(TILE_CONFIG) $(TILE_LEFS)

TOP_LEFS := $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
              fakeram_256x64 fakeram_256x128,--lef $(LEF_DIR)/$(lef).lef) --lef $(TOP_TILE_LEF)

top-floorplan-check: $(TOP)/detail_place.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP)/detail_place.def --settings $(TOP_CONFIG) $(TOP_LEFS)

# The floorplan check must fail on a block whose strip buffers are turned
# round, whose keep-out holds a cell and whose result port is on the wrong edge
floorplan-check-faults: $(TOP)/detail_place.odb
	@mkdir -p $(BUILD)/floorplan_faults
	python3 scripts/plant_floorplan_faults.py $(TOP)/detail_place.def $(BUILD)/floorplan_faults/faulty.def
	@if python3 scripts/check_floorplan.py --level top --def $(BUILD)/floorplan_faults/faulty.def \
	    --settings $(TOP_CONFIG) $(TOP_LEFS) > $(BUILD)/floorplan_faults/check.log 2>&1; then \
	  echo "the floorplan check passed a faulty block"; exit 1; \
	fi
	@grep -E '^FAIL' $(BUILD)/floorplan_faults/check.log
	@for item in macros/orientation keepout pins/sides; do \
	  grep -q "^FAIL  $$item" $(BUILD)/floorplan_faults/check.log || { echo "missed fault: $$item"; exit 1; }; \
	done

# The spare check must fail on a tile that lacks one spare group, and on one
# with a spare input taken off its tie net
spare-check-faults: $(TILE)/detail_place.odb
	@mkdir -p $(BUILD)/spare_faults
	python3 scripts/plant_spare_faults.py $(TILE)/detail_place.def $(BUILD)/spare_faults/removed.def \
	  $(BUILD)/spare_faults/floating.def
	@for fault in removed:spares/groups floating:spares/ties; do \
	  copy=$${fault%%:*}; item=$${fault#*:}; \
	  if python3 scripts/check_floorplan.py --level tile --def $(BUILD)/spare_faults/$$copy.def \
	      --settings $(TILE_CONFIG) $(TILE_LEFS) > $(BUILD)/spare_faults/$$copy.log 2>&1; then \
	    echo "the spare check passed the $$copy tile"; exit 1; \
	  fi; \
	  grep -E '^FAIL' $(BUILD)/spare_faults/$$copy.log; \
	  grep -q "^FAIL  $$item" $(BUILD)/spare_faults/$$copy.log || { echo "missed fault: $$item on the $$copy tile"; exit 1; }; \
	done

ci-tile: tile-place tile-place-faults tile-equiv-rtl tile-views tile-floorplan-check spare-check-faults \
         tile-clock-check tile-clock-check-fault tile-vt-check tile-vt-check-fault

ci-top: top-place top-place-faults top-floorplan-check floorplan-check-faults top-vt-check top-vt-check-fault

ci-early: tile-early top-early

# Both levels to their final layouts and hand-off views, read back as the
# chip reads them, with the corner trial and the planted faults
ci-handoff: handoff handoff-check handoff-check-fault

# The release 1.2 change: its patches on a clean copy, the lock, RTL and
# bench of the changed design, its own bench checks, and the gate stage on
# the final block with the duty count of the gated netlist
ci-eco: eco-rtl-check eco-bench eco-xcheck eco-tb-sram-clock eco-tb-fault top-eco-sram eco-floorplan-check \
        sram-duty sram-duty-eco sram-duty-fault

# The 1.25 GHz grade: the lock of both configurations, the early sign-off of
# the placed tile and of the block's netlist before placement
ci-grade: grade-lock grade-early

# ------------------------------------------------------------------------------
# Own simulations
# ------------------------------------------------------------------------------

SIM        := $(BUILD)/sim
BENCH_TB   := tb/sft_tb_pkg.sv tb/sft_tb_apb_check.sv tb/sft_tb_reset_check.sv tb/sft_tb_stream_check.sv \
              tb/sft_tb.sv
BENCH_SRC  := -f tb/sft_rtl.f $(BENCH_TB)
LANES2_RUNS := basic stalls framing empty lanes burst apb reset_clk reset_apb reset_both run_toggle

.PHONY: sim-lanes2 sim-xcheck sim-wrap sim-wrap-fault sim-cut-fault

# The RTL at two lanes must give the same results on every case; the
# workload run is left out, because its rate halves by design
sim-lanes2:
	@for run in $(LANES2_RUNS); do \
	  if $(SIMULATE) $(SIM)/lanes2/$$run.log sft_tb "SFT_LANES=2" "+test=$$run +period_ns=0.8889" $(BENCH_SRC) \
	      && grep -q '^BENCH PASS' $(SIM)/lanes2/$$run.log; then \
	    echo "  lanes 2, $$run: pass"; \
	  else \
	    echo "  lanes 2, $$run: FAIL, see $(SIM)/lanes2/$$run.log"; exit 1; \
	  fi; \
	done

# Four-state run: no control output is unknown after the resets
sim-xcheck:
	@$(SIMULATE) $(SIM)/xcheck.log sft_xcheck_tb "" "" -f tb/sft_rtl.f tb/sft_xcheck_tb.sv \
	  || { tail -3 $(SIM)/xcheck.log; exit 1; }
	@grep '^XCHECK PASS' $(SIM)/xcheck.log

# Sequence number and counters across their wrap, presetting the counters
WRAP_SRC := tb/sft_tb_pkg.sv tb/sft_wrap_tb.sv

sim-wrap:
	@$(SIMULATE) $(SIM)/wrap.log sft_wrap_tb "" "" -f tb/sft_rtl.f $(WRAP_SRC) \
	  || { tail -5 $(SIM)/wrap.log; exit 1; }
	@grep -q '^WRAP FAIL' $(SIM)/wrap.log && { grep '^WRAP FAIL' $(SIM)/wrap.log; exit 1; } || true
	@grep '^WRAP PASS' $(SIM)/wrap.log

# The same bench must fail on a copy of the RTL whose PLANES and WINDOWS
# counters saturate instead of wrapping
WRAP_FAULT := $(SIM)/wrap_fault

sim-wrap-fault:
	@rm -rf $(WRAP_FAULT) && mkdir -p $(WRAP_FAULT)/rtl && cp rtl/*.sv $(WRAP_FAULT)/rtl/
	@sed -i "s/\(planes_received <= planes_received + \)/if (~\&planes_received) \1/" $(WRAP_FAULT)/rtl/sft_peak_receive.sv
	@sed -i "s/\(windows_sent <= windows_sent + \)/if (~\&windows_sent) \1/" $(WRAP_FAULT)/rtl/sft_dispatcher.sv
	@! cmp -s rtl/sft_peak_receive.sv $(WRAP_FAULT)/rtl/sft_peak_receive.sv \
	  && ! cmp -s rtl/sft_dispatcher.sv $(WRAP_FAULT)/rtl/sft_dispatcher.sv \
	  || { echo "sim-wrap-fault: the fault was not planted"; exit 1; }
	@sed 's#^rtl/#$(WRAP_FAULT)/rtl/#' tb/sft_rtl.f > $(WRAP_FAULT)/rtl.f
	@if $(SIMULATE) $(WRAP_FAULT)/wrap.log sft_wrap_tb "" "" -f $(WRAP_FAULT)/rtl.f $(WRAP_SRC); then \
	  echo "sim-wrap-fault: the wrap bench passed saturating counters"; exit 1; \
	fi
	@grep -q '^WRAP FAIL .*PLANES reads 0xffffffff' $(WRAP_FAULT)/wrap.log \
	  && grep -q '^WRAP FAIL .*WINDOWS reads 0xffffffff' $(WRAP_FAULT)/wrap.log \
	  || { echo "sim-wrap-fault: the wrap bench did not report the saturated counters"; tail -5 $(WRAP_FAULT)/wrap.log; exit 1; }
	@grep '^WRAP FAIL' $(WRAP_FAULT)/wrap.log | head -4
	@echo "sim-wrap-fault: saturating counters found"

# Cut plane after rst_n alone. Run reset_clk of the sign-off bench goes on
# with the cases of run reset_cut, which alone is shorter for the faults.
CUT_RUN    := +test=reset_cut +period_ns=0.8889
CUT_FAULTS := cut_plane_forgotten cut_drop_forgotten

# The run must fail on a copy of the RTL without the cut-plane flag, and on
# one whose flag misses a second reset at the start of the drop. Either way
# the tail of the cut plane comes out as a plane with a header of its own.
sim-cut-fault: $(addprefix sim-cut-fault-,$(CUT_FAULTS))

.PHONY: $(addprefix sim-cut-fault-,$(CUT_FAULTS))

$(addprefix sim-cut-fault-,$(CUT_FAULTS)): sim-cut-fault-%:
	@rm -rf $(SIM)/$* && mkdir -p $(SIM)/$*/rtl && cp rtl/*.sv $(SIM)/$*/rtl/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(SIM)/$* < tests/faults/$*.patch > $(SIM)/$*/patch.log \
	  || { cat $(SIM)/$*/patch.log; echo "$@: tests/faults/$*.patch does not apply"; exit 1; }
	@! grep -q -e offset -e fuzz $(SIM)/$*/patch.log \
	  || { cat $(SIM)/$*/patch.log; echo "$@: tests/faults/$*.patch applies only with an offset"; exit 1; }
	@sed 's#^rtl/#$(SIM)/$*/rtl/#' tb/sft_rtl.f > $(SIM)/$*/rtl.f
	@if $(SIMULATE) $(SIM)/$*/reset_cut.log sft_tb "" "$(CUT_RUN)" -f $(SIM)/$*/rtl.f $(BENCH_TB); then \
	  echo "$@: run reset_cut passed the RTL of tests/faults/$*.patch"; exit 1; \
	fi
	@! grep -q '^BENCH PASS' $(SIM)/$*/reset_cut.log \
	  || { echo "$@: run reset_cut printed BENCH PASS on the faulty RTL"; exit 1; }
	@grep -q '^BENCH FAIL .* (sequence 0) word 0 is ' $(SIM)/$*/reset_cut.log \
	  || { echo "$@: no wrong header reported"; tail -5 $(SIM)/$*/reset_cut.log; exit 1; }
	@grep '^BENCH FAIL' $(SIM)/$*/reset_cut.log | head -4
	@echo "$@: the tail of the cut plane was sent as a plane"

# The flag that misses a second reset at the start of the drop must fail
# each sweep of that reset, the one after a run write and the one out of
# reset. The run stops at its first failing plane, so it runs once with
# each sweep first, and each must stop inside the sweep that came first.
CUT_SWEEP_RTL := $(SIM)/cut_drop_sweeps

sim-cut-fault-cut_drop_forgotten: sim-cut-fault-sweeps

.PHONY: sim-cut-fault-sweeps

sim-cut-fault-sweeps:
	@rm -rf $(CUT_SWEEP_RTL) && mkdir -p $(CUT_SWEEP_RTL)/rtl && cp rtl/*.sv $(CUT_SWEEP_RTL)/rtl/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(CUT_SWEEP_RTL) < tests/faults/cut_drop_forgotten.patch \
	  > $(CUT_SWEEP_RTL)/patch.log || { cat $(CUT_SWEEP_RTL)/patch.log; exit 1; }
	@sed 's#^rtl/#$(CUT_SWEEP_RTL)/rtl/#' tb/sft_rtl.f > $(CUT_SWEEP_RTL)/rtl.f
	@for first in 'by a run write' 'out of reset'; do \
	  case "$$first" in \
	    out*) log=$(CUT_SWEEP_RTL)/release.log; order=+release_sweep_first;; \
	    *)    log=$(CUT_SWEEP_RTL)/run_write.log; order=;; \
	  esac; \
	  if $(SIMULATE) $$log sft_tb "" "$(CUT_RUN) $$order" -f $(CUT_SWEEP_RTL)/rtl.f $(BENCH_TB); then \
	    echo "$@: run reset_cut $$order passed the faulty RTL"; exit 1; \
	  fi; \
	  if [ "$$(grep '^sweep of rst_n' $$log)" != "sweep of rst_n over a drop begun $$first" ] \
	     || ! grep -q '^BENCH FAIL .* (sequence 0) word 0 is ' $$log; then \
	    echo "$@: run reset_cut did not stop with a wrong header in the sweep of a drop begun $$first"; \
	    tail -5 $$log; exit 1; \
	  fi; \
	  echo "  drop begun $$first: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	done
	@echo "$@: both sweeps send the tail of the cut plane as a plane"

ci-sim: sim-xcheck sim-lanes2 sim-wrap sim-wrap-fault sim-cut-fault
