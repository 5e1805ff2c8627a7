# ==============================================================================
# sdc.mk : stand-alone hand-off SDC and its slack read-back
# ==============================================================================

HANDOFF_SDC         := $(BUILD)/handoff_sdc$(GRADE_SUFFIX)
HANDOFF_SDC_CHECK   := $(HANDOFF_CHECK)/sdc
HANDOFF_SDC_LEVELS  := sft_tile sft_top
HANDOFF_SDC_MODES   := func shift
HANDOFF_SDC_CORNERS := ss tt ff
HANDOFF_SDC_NAMES   := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
                         $(foreach corner,$(HANDOFF_SDC_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_SDC_FILES   := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_SDC)/$(name).sdc)

# Corners of the read-back and the largest slack difference that it accepts
SLACK_CORNERS       := ss ff
SLACK_TOLERANCE     := 0.1

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-fault

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------

.SECONDARY: $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_SDC)/stamps/$(name))

# The sign-off times each mode and corner in a session of its own, in which
# the library chooses the register nearest the mean of that corner. No one
# register is within 0.1 ps of the mean at both SS and FF, so the hand-off
# SDC is written for each corner with the corner's own choice.
# $(call handoff_sdc_run,LEVEL,MODE,CORNER,LEVEL_DIR,MACRO_LIBS) resolves the
# reference pins of a level's sign-off SDC on its final database
handoff_sdc_run = SDC_DESIGN=$(1) SDC_MODE=$(2) SDC_CORNERS="$(3)" \
  SDC_DATABASE=$(4)/final.odb SDC_CONSTRAINTS=constraints/$(1).$(2).sdc SDC_RELEASE=$(RELEASE) \
  SDC_MACRO_LIBS="$(5)" SDC_OUT=$(HANDOFF_SDC)/$(1).$(2).$(3).sdc \
  SDC_PIN_REPORT=$(HANDOFF_SDC)/$(1).$(2).$(3).pins.tsv $(LAYOUT) scripts/handoff_sdc.tcl

HANDOFF_SDC_SETTINGS = $(LAYOUT) release=$(RELEASE)

# $(call sdc_level,LEVEL,LEVEL_DIR,MACRO_LIBS) gives a level's stamps and
# hand-off SDC, one file for each mode and corner
define sdc_level
$(HANDOFF_SDC)/stamps/$(1).%: $(2)/final.odb $(filter %.lib,$(3)) FORCE
	$$(call stamp,$$@,$(2)/final.odb $(2)/final.$$(lastword $$(subst ., ,$$*)).spef $(filter %.lib,$(3)) \
	  constraints/$(1).$$(firstword $$(subst ., ,$$*)).sdc scripts/handoff_sdc.tcl $(FLOW_COMMON),$(HANDOFF_SDC_SETTINGS))

$(HANDOFF_SDC)/$(1).%.sdc: $(HANDOFF_SDC)/stamps/$(1).%
	$$(call run_logged,$(HANDOFF_SDC)/logs/$(1).$$*.log,$$(call handoff_sdc_run,$(1),$$(firstword $$(subst ., ,$$*)),$$(lastword $$(subst ., ,$$*)),$(2),$(3)))
	@grep '^reference ' $(HANDOFF_SDC)/logs/$(1).$$*.log | sed 's/^/    /'
endef

$(eval $(call sdc_level,sft_tile,$(TILE),))
$(eval $(call sdc_level,sft_top,$(TOP),$(TOP_TILE_VIEW_LIBS)))

handoff-sdc: $(HANDOFF_SDC_FILES)

# ------------------------------------------------------------------------------
# Slack read-back
# ------------------------------------------------------------------------------

# $(call port_slack_run,LEVEL,CORNER,ORIGIN,SDC,TABLE) times a level's
# hand-off netlist and SPEF of one corner with one SDC. ORIGIN is handoff or
# signoff.
port_slack_run = SLACK_DESIGN=$(1) SLACK_CORNER=$(2) SLACK_ORIGIN=$(3) SLACK_SDC=$(4) SLACK_TABLE=$(5) \
  SLACK_NETLIST=$(HANDOFF)/$(1)/$(1).v SLACK_SPEF=$(HANDOFF)/$(1)/$(1).$(2).spef \
  SLACK_LEFS="$(if $(filter sft_top,$(1)),$(HANDOFF_TILE)/sft_tile.lef)" \
  SLACK_MACRO_LIBS="$(if $(filter sft_top,$(1)),$(HANDOFF_TILE)/sft_tile.$(2).lib)" \
  $(LAYOUT) scripts/port_slack.tcl

# $(call port_slack_table,LEVEL,MODE,CORNER,ORIGIN,SDC,INPUTS) writes the
# table of one read, and fails on any warning that tools/tools.mk does not
# accept. The hand-off SDC is held by the manifest.
define port_slack_table
$(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).$(4).tsv: $(HANDOFF)/manifest.sha256 $(5) scripts/port_slack.tcl scripts/handoff_views.tcl \
                                           $(FLOW_COMMON)
	$$(call run_logged,$(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).$(4).log,$$(call port_slack_run,$(1),$(3),$(4),$(5),$$@))
	@if $$(call layout_log_problems,$(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).$(4).log); then \
	  echo "    warnings in $(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).$(4).log"; rm -f $$@; exit 1; \
	fi
endef

define port_slack_rule
$(call port_slack_table,$(1),$(2),$(3),handoff,$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc)
$(call port_slack_table,$(1),$(2),$(3),signoff,constraints/$(1).$(2).sdc,constraints/$(1).$(2).sdc)

$(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).rpt: $(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).handoff.tsv \
                                         $(HANDOFF_SDC_CHECK)/$(1).$(2).$(3).signoff.tsv scripts/compare_port_slack.py
	@echo "  port slack $(1) $(2) $(3)"
	@$(PYTHON) scripts/compare_port_slack.py $$(filter %.tsv,$$^) --labels hand-off sign-off \
	  --tolerance $(SLACK_TOLERANCE) > $$@.new || { sed 's/^/    /' $$@.new; exit 1; }
	@tail -1 $$@.new | sed 's/^/    /'
	@mv $$@.new $$@
endef

SLACK_READS := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(SLACK_CORNERS),$(level).$(mode).$(corner))))

$(foreach read,$(SLACK_READS),$(eval $(call port_slack_rule,$(word 1,$(subst ., ,$(read))),$(word 2,$(subst ., ,$(read))),$(word 3,$(subst ., ,$(read))))))

handoff-sdc-check: $(foreach read,$(SLACK_READS),$(HANDOFF_SDC_CHECK)/$(read).rpt)
	@echo "handoff-sdc-check: the hand-off SDC gives the sign-off SDC's port slacks on every level, mode and corner"

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# The reference pin is dropped from the maximum APB output budget in a copy
# of the block's functional SDC, and the read-back at SS must then fail on
# the APB group, which it passes on the hand-off SDC itself
SDC_FAULT       := $(HANDOFF_SDC_CHECK)/fault
SDC_FAULT_READ  := sft_top.func.ss
SDC_FAULT_GROUP := APB
SDC_FAULT_LINE  := ^\(set_output_delay -clock pclk\) -reference_pin \[get_pins {[^}]*}\]\( -max \)

# $(call group_problem,REPORT) prints the fault group's row of a comparison
# if the comparison found it wrong
group_problem = awk '$$1 == "$(SDC_FAULT_GROUP)"' $(1) | grep -E 'over|not comparable|only in|against'

handoff-sdc-fault: $(HANDOFF_SDC_CHECK)/$(SDC_FAULT_READ).handoff.tsv $(HANDOFF_SDC_CHECK)/$(SDC_FAULT_READ).signoff.tsv
	@rm -rf $(SDC_FAULT)
	@mkdir -p $(SDC_FAULT)
	@$(PYTHON) scripts/compare_port_slack.py $^ --labels hand-off sign-off --tolerance $(SLACK_TOLERANCE) \
	  > $(SDC_FAULT)/clean.rpt || true
	@if $(call group_problem,$(SDC_FAULT)/clean.rpt); then \
	  echo "  the $(SDC_FAULT_GROUP) group differs without the fault"; exit 1; \
	fi
	@sed '0,/$(SDC_FAULT_LINE)/s//\1\2/' $(HANDOFF_TOP)/sft_top.func.ss.sdc > $(SDC_FAULT)/sft_top.func.sdc
	@test "$$(diff $(HANDOFF_TOP)/sft_top.func.ss.sdc $(SDC_FAULT)/sft_top.func.sdc | grep -c '^>')" -eq 1 \
	  || { echo "  the fault could not be planted"; exit 1; }
	@$(call port_slack_run,sft_top,ss,handoff,$(SDC_FAULT)/sft_top.func.sdc,$(SDC_FAULT)/sft_top.func.ss.handoff.tsv) \
	  > $(SDC_FAULT)/read.log 2>&1 || { tail -5 $(SDC_FAULT)/read.log; echo "  the damaged SDC could not be read"; exit 1; }
	@if $(PYTHON) scripts/compare_port_slack.py $(SDC_FAULT)/sft_top.func.ss.handoff.tsv $(lastword $^) \
	    --labels damaged sign-off --tolerance $(SLACK_TOLERANCE) > $(SDC_FAULT)/compare.rpt; then \
	  echo "  dropped reference pin: the comparison passed, it missed the fault"; exit 1; \
	fi
	@$(call group_problem,$(SDC_FAULT)/compare.rpt) | grep -q 'setup over'
	@echo "  dropped reference pin: $(SDC_FAULT_GROUP) $$(awk '$$1 == "$(SDC_FAULT_GROUP)" { print "setup", $$3, "against", $$4, "ps" }' \
	  $(SDC_FAULT)/compare.rpt)"
	@echo "handoff-sdc-fault: the damaged hand-off SDC failed the read-back"
