# ==============================================================================
# handoff.mk : hand-off views, manifest and their read-back
# ==============================================================================

HANDOFF       := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_CHECK := $(CHECKS)/handoff
HANDOFF_TILE  := $(HANDOFF)/sft_tile
HANDOFF_TOP   := $(HANDOFF)/sft_top
RELEASE       ?= $(if $(GRADE_SUFFIX),1.4,1.1)

include sdc.mk

.PHONY: handoff handoff-check handoff-check-fault corner-trial-fault corner-trial-pictures doc-pins

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

HANDOFF_INPUTS := $(TILE)/final.gds $(TILE_VIEWS)/sft_tile.lef $(TILE_VIEWS)/sft_tile.v \
                  $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sft_tile.$(corner).lib $(TILE_VIEWS)/sft_tile.$(corner).spef) \
                  $(TOP)/final.gds $(TOP)/final.v $(TOP_VIEWS)/sft_top.lef \
                  $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/sft_top.$(corner).lib) \
                  $(wildcard constraints/sft_tile.*.sdc constraints/sft_top.*.sdc)

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels,
# and the checksums of every file. The block's LEF leaves the reserved corner
# to the chip and allows MX, which the corner trial below holds.
$(HANDOFF)/manifest.sha256: $(HANDOFF_INPUTS) $(foreach corner,$(TOP_CORNERS),$(TOP)/final.$(corner).spef) \
                            $(TOP)/final.def scripts/handoff_lef.py scripts/check_lef_def.py $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_CHECK)
	echo "ypsilanti-SFT hand-off views, release $(RELEASE)" > $(HANDOFF)/RELEASE
	cp $(TILE)/final.gds $(HANDOFF_TILE)/sft_tile.gds
	cp $(TILE_VIEWS)/sft_tile.lef $(TILE_VIEWS)/sft_tile.v $(filter $(HANDOFF_SDC)/sft_tile.%,$(HANDOFF_SDC_FILES)) \
	  $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sft_tile.$(corner).lib $(TILE_VIEWS)/sft_tile.$(corner).spef) \
	  $(HANDOFF_TILE)/
	cp $(TOP)/final.gds $(HANDOFF_TOP)/sft_top.gds
	cp $(TOP)/final.v $(HANDOFF_TOP)/sft_top.v
	$(foreach corner,$(TOP_CORNERS),cp $(TOP)/final.$(corner).spef $(HANDOFF_TOP)/sft_top.$(corner).spef;)
	$(PYTHON) scripts/handoff_lef.py --lef $(TOP_VIEWS)/sft_top.lef --def $(TOP)/final.def --symmetry X \
	  --release $(RELEASE) --out $(HANDOFF_TOP)/sft_top.lef --report $(HANDOFF_CHECK)/corner.rpt > /dev/null
	cp $(filter $(HANDOFF_SDC)/sft_top.%,$(HANDOFF_SDC_FILES)) \
	  $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/sft_top.$(corner).lib) $(HANDOFF_TOP)/
	cd $(HANDOFF) && find . -type f ! -name 'manifest.sha256*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > manifest.sha256.new
	mv $(HANDOFF)/manifest.sha256.new $@
	@sed 's/^/    /' $@

handoff: $(HANDOFF)/manifest.sha256

# ------------------------------------------------------------------------------
# Block views against the routed block
# ------------------------------------------------------------------------------

# The block is timed flat from the hand-off files, with the tile's netlist
# and SPEF in each tile instance, from the SDC that the views were written
# from, which is the sign-off's functional one without its driving cell
handoff_measure = VIEW_DESIGN=sft_top VIEW_CORNER=$(1) VIEW_NETLIST=$(HANDOFF_TOP)/sft_top.v \
  VIEW_SDC=$(HANDOFF_CHECK)/views.sdc VIEW_SPEF=$(HANDOFF_TOP)/sft_top.$(1).spef \
  VIEW_TILE_NETLIST=$(HANDOFF_TILE)/sft_tile.v VIEW_TILE_SPEF=$(HANDOFF_TILE)/sft_tile.$(1).spef \
  VIEW_TIMING=$(HANDOFF_CHECK)/views.$(1).tsv $(LAYOUT) scripts/check_views.tcl

$(HANDOFF_CHECK)/views.sdc: $(HANDOFF)/manifest.sha256 constraints/sft_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/sft_top.func.sdc > $@

$(HANDOFF_CHECK)/views.%.tsv: $(HANDOFF)/manifest.sha256 $(HANDOFF_CHECK)/views.sdc scripts/check_views.tcl
	$(call run_logged,$(HANDOFF_CHECK)/views.$*.log,$(call handoff_measure,$*))

# The resets are asynchronous and bounded by a maximum delay in the SDC,
# which a Liberty arc cannot hold. The view has the recovery check of each
# synchronizer's first stage in its place.
handoff_unmodelled = \
  --unmodelled rst_n "asynchronous reset, bounded by set_max_delay" \
  --unmodelled presetn "asynchronous reset, bounded by set_max_delay"

handoff_view_args = $(foreach corner,$(TOP_CORNERS), \
  --corner $(corner) $(HANDOFF_TOP)/sft_top.$(corner).lib $(HANDOFF_CHECK)/views.sdc $(HANDOFF_CHECK)/views.$(corner).tsv) \
  $(handoff_unmodelled)

$(HANDOFF_CHECK)/views.rpt: $(foreach corner,$(TOP_CORNERS),$(HANDOFF_CHECK)/views.$(corner).tsv) scripts/check_views.py
	$(PYTHON) scripts/check_views.py compare $(handoff_view_args) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -e 'arcs, worst' -e 'passed, ' $@ | sed 's/^/    /'

# ------------------------------------------------------------------------------
# Abstracts against the final layouts
# ------------------------------------------------------------------------------

$(HANDOFF_CHECK)/lef.sft_top.rpt: $(HANDOFF)/manifest.sha256 scripts/check_lef_def.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_lef_def.py --lef $(HANDOFF_TOP)/sft_top.lef --def $(TOP)/final.def \
	  --keepout-layers M1,M2,M3,M4,M5,M6,M7 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@ | sed 's/^/    /'

$(HANDOFF_CHECK)/lef.sft_tile.rpt: $(HANDOFF)/manifest.sha256 scripts/check_lef_def.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_lef_def.py --lef $(HANDOFF_TILE)/sft_tile.lef --def $(TILE)/final.def \
	  > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@ | sed 's/^/    /'

# ------------------------------------------------------------------------------
# Netlist, SPEF and SDC read together
# ------------------------------------------------------------------------------

# $(call handoff_read,LEVEL,MODE,CORNER,NETLIST,SPEF,SDC,LOG) reads one set
# of a level's views as an integrator would
handoff_read = READ_DESIGN=$(1) READ_MODE=$(2) READ_CORNER=$(3) READ_NETLIST=$(4) READ_SPEF=$(5) \
  READ_SDC=$(6) READ_LOG=$(7) READ_LEFS="$(if $(filter sft_top,$(1)),$(HANDOFF_TILE)/sft_tile.lef)" \
  READ_MACRO_LIBS="$(if $(filter sft_top,$(1)),$(HANDOFF_TILE)/sft_tile.$(3).lib)" \
  $(LAYOUT) scripts/read_views.tcl > $(7) 2>&1

# Any warning of the timer (an object that the SDC or SPEF names and the
# netlist lacks, a cell without a view) fails the read, except those that
# tools/tools.mk lists with their reasons
define handoff_read_rule
$(HANDOFF_CHECK)/read.$(1).$(2).$(3).log: $(HANDOFF)/manifest.sha256 scripts/read_views.tcl scripts/annotation.tcl \
                                          scripts/handoff_views.tcl
	@mkdir -p $$(@D)
	@echo "  read $(1) $(2) $(3)"
	@$$(call handoff_read,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1).$(3).spef,$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc,$$@.new) \
	  || { tail -20 $$@.new; exit 1; }
	@if $$(call layout_log_problems,$$@.new); then echo "    warnings in $$@.new"; exit 1; fi
	@grep -e '^read $(1)' -e '^ports without' $$@.new | sed 's/^/    /'
	@mv $$@.new $$@
endef

HANDOFF_READS := $(foreach mode,func shift,$(foreach corner,$(TILE_CORNERS),sft_tile.$(mode).$(corner) sft_top.$(mode).$(corner)))

$(foreach read,$(HANDOFF_READS),$(eval $(call handoff_read_rule,$(word 1,$(subst ., ,$(read))),$(word 2,$(subst ., ,$(read))),$(word 3,$(subst ., ,$(read))))))

# ------------------------------------------------------------------------------
# Reserved corner and orientation
# ------------------------------------------------------------------------------

# A chip with the block and a stand-in monitor in its corner is placed and
# routed from the hand-off LEF. The kit's technology LEF leaves its OVERLAP
# layer commented out, so the trial reads a copy with those three lines
# restored and nothing else changed. The origin is on the chip's grid: x a
# multiple of 2.16 um (M5, M9 and site pitches), y an odd multiple of 0.27 um
# (a flipped chip row at the origin).
TRIAL        := $(HANDOFF_CHECK)/trial
TRIAL_ORIGIN := 8.64 11.07
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(TRIAL)/tech.lef: $(KIT_TECH_LEF)
	@mkdir -p $(@D)
	sed -e 's/^#LAYER OVERLAP$$/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;$$/  TYPE OVERLAP ;/' \
	  -e 's/^#END OVERLAP$$/END OVERLAP/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq 3 || { echo "    the kit's OVERLAP layer was not found"; exit 1; }
	@mv $@.new $@

# $(call corner_trial,NAME,ORIENT,SHIFT,LEF,TECH,ORIGIN) places the block and
# the monitor, moved SHIFT um into the block, and routes the monitor's nets
corner_trial = TRIAL_ORIENT=$(2) TRIAL_SHIFT=$(3) TRIAL_BLOCK_LEF=$(4) TRIAL_TECH_LEF=$(5) TRIAL_ORIGIN="$(6)" \
  TRIAL_CORNER="$$(awk 'NR == 1 { print $$2, $$3, $$4, $$5 }' $(HANDOFF_CHECK)/corner.rpt)" \
  TRIAL_MONITOR_LEF=tests/cases/monitor_standin.lef TRIAL_NETLIST=tests/cases/corner_trial.v \
  TRIAL_DRC=$(TRIAL)/$(1).drc TRIAL_DEF=$(TRIAL)/$(1).def TRIAL_REPORT=$(TRIAL)/$(1).rpt \
  $(LAYOUT) scripts/corner_trial.tcl > $(TRIAL)/$(1).log 2>&1

# $(call orientation_check,NAME,CORNER) holds the block placed by a trial to
# the chip's tracks and rows
orientation_check = $(PYTHON) scripts/check_orientation.py --chip-def $(TRIAL)/$(1).def --lef $(HANDOFF_TOP)/sft_top.lef \
  --block-def $(TOP)/final.def --corner-at $(2) > $(TRIAL)/$(1).orientation.rpt

TRIAL_INPUTS := $(HANDOFF)/manifest.sha256 $(TRIAL)/tech.lef scripts/corner_trial.tcl scripts/check_orientation.py \
                tests/cases/monitor_standin.lef tests/cases/corner_trial.v

$(TRIAL)/%.rpt: $(TRIAL_INPUTS)
	@mkdir -p $(@D)
	@echo "  corner trial $*"
	@$(call corner_trial,$*,$(if $(filter mx,$*),MX,R0),0,$(HANDOFF_TOP)/sft_top.lef,$(TRIAL)/tech.lef,$(TRIAL_ORIGIN)) \
	  || { tail -20 $(TRIAL)/$*.log; exit 1; }
	@$(call orientation_check,$*,$(if $(filter mx,$*),southeast,northeast)) || { cat $(TRIAL)/$*.orientation.rpt; exit 1; }
	@grep -q '^trial passed' $(TRIAL)/$*.rpt || { cat $(TRIAL)/$*.rpt; exit 1; }
	@sed 's/^/    /' $(TRIAL)/$*.rpt $(TRIAL)/$*.orientation.rpt

# An option for a derivative, not built: with the M9 straps centred on M9
# tracks (0.036 um east), MY keeps pins, straps and rows on the chip's grids
# at an origin 0.648 um past the grid of R0, at the present width
TRIAL_OPTION_ORIGIN := 9.288 11.07

$(TRIAL)/option_my.rpt: $(TRIAL_INPUTS)
	@mkdir -p $(TRIAL)/option
	@echo "  corner trial of the MY option"
	@$(PYTHON) scripts/check_lef_def.py damage --lef $(HANDOFF_TOP)/sft_top.lef --out $(TRIAL)/option/vdd.lef \
	  --move-pin VDD --dx 0.036 > /dev/null
	@$(PYTHON) scripts/check_lef_def.py damage --lef $(TRIAL)/option/vdd.lef --out $(TRIAL)/option/sft_top.lef \
	  --move-pin VSS --dx 0.036 > /dev/null
	@$(call corner_trial,option_my,MY,0,$(TRIAL)/option/sft_top.lef,$(TRIAL)/tech.lef,$(TRIAL_OPTION_ORIGIN)) \
	  || { tail -20 $(TRIAL)/option_my.log; exit 1; }
	@$(PYTHON) scripts/check_orientation.py --chip-def $(TRIAL)/option_my.def --lef $(TRIAL)/option/sft_top.lef \
	  --block-def $(TOP)/final.def --corner-at northwest > $(TRIAL)/option_my.orientation.rpt \
	  || { cat $(TRIAL)/option_my.orientation.rpt; exit 1; }
	@grep -q '^trial passed' $(TRIAL)/option_my.rpt || { cat $(TRIAL)/option_my.rpt; exit 1; }
	@tail -1 $(TRIAL)/option_my.orientation.rpt | sed 's/^/    /'

# The monitor moved 1 um into the block, the rectangular abstract of release
# 1.0 and the kit's technology without OVERLAP must each fail the trial; an
# origin 0.024 um off the grid and MY must fail the orientation check
corner-trial-fault: $(TRIAL_INPUTS)
	@rm -rf $(TRIAL)/fault
	@mkdir -p $(TRIAL)/fault
	@for trial in "r0_moved R0 1 $(HANDOFF_TOP)/sft_top.lef $(TRIAL)/tech.lef" \
	              "mx_moved MX 1 $(HANDOFF_TOP)/sft_top.lef $(TRIAL)/tech.lef" \
	              "r0_rectangle R0 0 $(TOP_VIEWS)/sft_top.lef $(TRIAL)/tech.lef" \
	              "r0_kit_technology R0 0 $(HANDOFF_TOP)/sft_top.lef $(KIT_TECH_LEF)"; do \
	  set -- $$trial; \
	  $(call corner_trial,fault/$$1,$$2,$$3,$$4,$$5,$(TRIAL_ORIGIN)) || { tail -20 $(TRIAL)/fault/$$1.log; exit 1; }; \
	  if grep -q '^trial passed' $(TRIAL)/fault/$$1.rpt; then echo "  $$1: the trial passed, it missed the fault"; exit 1; fi; \
	  grep -q '^trial failed' $(TRIAL)/fault/$$1.rpt; \
	  echo "  $$1: $$(grep '^FAIL' $(TRIAL)/fault/$$1.rpt | cut -c7-60 | tr -s ' ' | paste -sd ';')"; \
	done
	@for trial in "mx_off_grid MX 8.664 11.07 southeast" "my MY 8.64 11.07 northwest"; do \
	  set -- $$trial; \
	  $(call corner_trial,fault/$$1,$$2,0,$(HANDOFF_TOP)/sft_top.lef,$(TRIAL)/tech.lef,$$3 $$4) \
	    || { tail -20 $(TRIAL)/fault/$$1.log; exit 1; }; \
	  if $(call orientation_check,fault/$$1,$$5); then echo "  $$1: the check passed, it missed the fault"; exit 1; fi; \
	  grep -q ' failed$$' $(TRIAL)/fault/$$1.orientation.rpt; \
	  echo "  $$1: $$(grep '^FAIL' $(TRIAL)/fault/$$1.orientation.rpt | cut -c7-60 | tr -s ' ' | paste -sd ';')"; \
	done
	@echo "corner-trial-fault: every damaged trial failed"

# Pictures of the trials for the integration notes
corner-trial-pictures: $(TRIAL)/r0.rpt $(TRIAL)/mx.rpt scripts/trial_picture.tcl
	$(foreach trial,r0 mx,TRIAL_TECH_LEF=$(TRIAL)/tech.lef TRIAL_BLOCK_LEF=$(HANDOFF_TOP)/sft_top.lef \
	  TRIAL_MONITOR_LEF=tests/cases/monitor_standin.lef PICTURE_DEF=$(TRIAL)/$(trial).def \
	  PICTURE_PNG=doc/images/corner_trial_$(trial).png $(VIEWER) scripts/trial_picture.tcl > $(TRIAL)/$(trial).picture.log 2>&1;)

# ------------------------------------------------------------------------------
# Pin table of the integration notes
# ------------------------------------------------------------------------------

doc-pins: $(HANDOFF)/manifest.sha256
	$(PYTHON) scripts/lef_pins.py --lef $(HANDOFF_TOP)/sft_top.lef --liberty $(HANDOFF_TOP)/sft_top.ss.lib \
	  --out doc/integration_pins.rst

$(HANDOFF_CHECK)/pins.rpt: $(HANDOFF)/manifest.sha256 scripts/lef_pins.py doc/integration_pins.rst
	@mkdir -p $(@D)
	$(PYTHON) scripts/lef_pins.py --lef $(HANDOFF_TOP)/sft_top.lef --liberty $(HANDOFF_TOP)/sft_top.ss.lib \
	  --out doc/integration_pins.rst --check > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

HANDOFF_REPORTS := $(HANDOFF_CHECK)/views.rpt $(HANDOFF_CHECK)/lef.sft_top.rpt $(HANDOFF_CHECK)/lef.sft_tile.rpt \
                   $(TRIAL)/r0.rpt $(TRIAL)/mx.rpt $(TRIAL)/option_my.rpt \
                   $(foreach read,$(SLACK_READS),$(HANDOFF_SDC_CHECK)/$(read).rpt) \
                   $(foreach read,$(HANDOFF_READS),$(HANDOFF_CHECK)/read.$(read).log) $(HANDOFF_CHECK)/pins.rpt

handoff-check: $(HANDOFF_REPORTS)
	@cd $(HANDOFF) && sha256sum --quiet -c manifest.sha256
	@echo "handoff-check: views, abstracts, timer reads and pin table agree with the layouts"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

HANDOFF_FAULTS    := $(HANDOFF_CHECK)/fault
HANDOFF_FAULT_PIN := strip_data[5]

# $(call handoff_read_fails,SPEF,SDC,LOG) succeeds only when reading the
# block's views with the given SPEF and SDC fails or warns
handoff_read_fails = { ! $(call handoff_read,sft_top,func,ss,$(HANDOFF_TOP)/sft_top.v,$(1),$(2),$(3)) \
  || $(call layout_log_problems,$(3)) > /dev/null; }

# A shifted setup table in the slow view, a moved pin and a dropped
# obstruction layer in the LEF, a net renamed in the SPEF and a port misspelt
# in the SDC must each fail the read-back
handoff-check-fault: $(HANDOFF_REPORTS) corner-trial-fault handoff-sdc-fault
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) scripts/check_views.py shift $(HANDOFF_TOP)/sft_top.ss.lib $(HANDOFF_FAULTS)/sft_top.ss.lib \
	  --pin '$(HANDOFF_FAULT_PIN)' --arc setup --edge rise --ps 10 | sed 's/^/    /'
	@if $(PYTHON) scripts/check_views.py compare --corner ss $(HANDOFF_FAULTS)/sft_top.ss.lib \
	    $(HANDOFF_CHECK)/views.sdc $(HANDOFF_CHECK)/views.ss.tsv $(handoff_unmodelled) > $(HANDOFF_FAULTS)/views.rpt; then \
	  echo "  shifted table: the comparison passed, the check missed the fault"; exit 1; \
	fi
	@awk '$$2 == "$(HANDOFF_FAULT_PIN)" && $$4 == "setup" && /over/ { found = 1 } END { exit !found }' $(HANDOFF_FAULTS)/views.rpt
	@grep -q ' passed, 1 failed' $(HANDOFF_FAULTS)/views.rpt
	@echo "  shifted table: $$(grep ' passed, ' $(HANDOFF_FAULTS)/views.rpt)"
	@sed '0,/^\*1 /s/^\*1 \(.*\)$$/*1 \1_renamed/' $(HANDOFF_TOP)/sft_top.ss.spef > $(HANDOFF_FAULTS)/sft_top.ss.spef
	@if ! $(call handoff_read_fails,$(HANDOFF_FAULTS)/sft_top.ss.spef,$(HANDOFF_TOP)/sft_top.func.ss.sdc,$(HANDOFF_FAULTS)/spef.log); then \
	  echo "  renamed net: the read passed, the check missed the fault"; exit 1; \
	fi
	@echo "  renamed net: $$($(call layout_log_problems,$(HANDOFF_FAULTS)/spef.log) | head -1)"
	@sed 's/get_ports res_ready\]/get_ports res_reddy]/' $(HANDOFF_TOP)/sft_top.func.ss.sdc > $(HANDOFF_FAULTS)/sft_top.func.sdc
	@! cmp -s $(HANDOFF_TOP)/sft_top.func.ss.sdc $(HANDOFF_FAULTS)/sft_top.func.sdc
	@if ! $(call handoff_read_fails,$(HANDOFF_TOP)/sft_top.ss.spef,$(HANDOFF_FAULTS)/sft_top.func.sdc,$(HANDOFF_FAULTS)/sdc.log); then \
	  echo "  misspelt port: the read passed, the check missed the fault"; exit 1; \
	fi
	@echo "  misspelt port: $$($(call layout_log_problems,$(HANDOFF_FAULTS)/sdc.log) | head -1)"
	@$(PYTHON) scripts/check_lef_def.py damage --lef $(HANDOFF_TOP)/sft_top.lef --out $(HANDOFF_FAULTS)/moved.lef \
	  --move-pin clk --dx 0.1 --dy 0 | sed 's/^/    /'
	@if $(PYTHON) scripts/check_lef_def.py --lef $(HANDOFF_FAULTS)/moved.lef --def $(TOP)/final.def \
	    --keepout-layers M1,M2,M3,M4,M5,M6,M7 > $(HANDOFF_FAULTS)/moved.rpt; then \
	  echo "  moved pin: the check passed, it missed the fault"; exit 1; \
	fi
	@grep -q '^FAIL  pins' $(HANDOFF_FAULTS)/moved.rpt
	@echo "  moved pin: $$(grep '^FAIL' $(HANDOFF_FAULTS)/moved.rpt | head -1)"
	@$(PYTHON) scripts/check_lef_def.py damage --lef $(HANDOFF_TOP)/sft_top.lef --out $(HANDOFF_FAULTS)/dropped.lef \
	  --drop-obs M3 | sed 's/^/    /'
	@if $(PYTHON) scripts/check_lef_def.py --lef $(HANDOFF_FAULTS)/dropped.lef --def $(TOP)/final.def \
	    --keepout-layers M1,M2,M3,M4,M5,M6,M7 > $(HANDOFF_FAULTS)/dropped.rpt; then \
	  echo "  dropped obstruction: the check passed, it missed the fault"; exit 1; \
	fi
	@grep -q '^FAIL  layers_inside' $(HANDOFF_FAULTS)/dropped.rpt
	@echo "  dropped obstruction: $$(grep '^FAIL' $(HANDOFF_FAULTS)/dropped.rpt | tr '\n' ' ')"
	@if $(PYTHON) scripts/check_lef_def.py --lef $(TOP_VIEWS)/sft_top.lef --def $(TOP)/final.def \
	    --keepout-layers M1,M2,M3,M4,M5,M6,M7 > $(HANDOFF_FAULTS)/rectangle.rpt; then \
	  echo "  rectangular abstract: the check passed, it missed the fault"; exit 1; \
	fi
	@grep -q '^FAIL  keepout' $(HANDOFF_FAULTS)/rectangle.rpt
	@grep -q '^FAIL  footprint' $(HANDOFF_FAULTS)/rectangle.rpt
	@echo "  rectangular abstract: $$(grep '^FAIL' $(HANDOFF_FAULTS)/rectangle.rpt | cut -c1-60 | tr '\n' ' ')"
	@cp doc/integration_pins.rst $(HANDOFF_FAULTS)/pins.rst
	@sed -i '0,/^south  scan_in\[3:0\]  /s/102.492/102.500/' $(HANDOFF_FAULTS)/pins.rst
	@! cmp -s doc/integration_pins.rst $(HANDOFF_FAULTS)/pins.rst
	@if $(PYTHON) scripts/lef_pins.py --lef $(HANDOFF_TOP)/sft_top.lef --liberty $(HANDOFF_TOP)/sft_top.ss.lib \
	    --out $(HANDOFF_FAULTS)/pins.rst --check > $(HANDOFF_FAULTS)/pins.rpt; then \
	  echo "  edited pin table: the check passed, it missed the fault"; exit 1; \
	fi
	@echo "  edited pin table: $$(head -1 $(HANDOFF_FAULTS)/pins.rpt)"
	@echo "handoff-check-fault: every damaged view failed the read-back"
