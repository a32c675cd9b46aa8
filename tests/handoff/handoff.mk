# Timing of the hand-off views against sign-off

STA             ?= sta
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS   ?= $(VIEWS)
HANDOFF_SIGNOFF ?= $(VIEWS_SIGNOFF)
HANDOFF_CHECK   := $(HANDOFF_BUILD)/check
HANDOFF_CASES   := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)-$(corner)))

# Kit Liberty of a corner and the SRAMs' own
handoff_liberty = $(subst _SS_,_$(1)_,$(SLOW_LIBS)) $(MACRO_LIBS)

.PHONY: handoff-sdc-check handoff-sdc-check-selftest $(addprefix handoff-sta-,$(HANDOFF_CASES))

# Time the views in a fresh session: mode $(1), corner $(2), SDC $(3), SPEF $(4), log $(5)
# The session's exit status is left to the comparison, which fails on its FAIL lines.
define handoff_sta
	@mkdir -p $(dir $(strip $(5)))
	@rm -f $(strip $(5))
	@echo "handoff: timing $(1) at $(2) on $(notdir $(strip $(3)))"
	MODE=$(1) CORNER=$(2) DESIGN=$(DESIGN_TOP) NETLIST=$(HANDOFF_VIEWS)/$(DESIGN_TOP).v SPEF=$(strip $(4)) \
	  SDC=$(strip $(3)) LIBERTY="$(call handoff_liberty,$(2))" \
	  $(STA) -threads $(HANDOFF_THREADS) -no_splash -exit tests/handoff/handoff_sta.tcl > $(strip $(5)) 2>&1 \
	  || echo "HANDOFF STA FAIL: $(1) $(2) ended with status $$?" >> $(strip $(5))
	@grep -E '^(worst slack|HANDOFF STA FAIL)' $(strip $(5)) || true
endef

# Compare the logs $(2) with the sign-off figures of the cases $(1)
define handoff_compare
	python3 tests/handoff/compare_slack.py --report $(HANDOFF_SIGNOFF)/report.json --def $(FINAL_RESULT).def \
	  --cases "$(1)" $(2)
endef

$(addprefix handoff-sta-,$(HANDOFF_CASES)): handoff-sta-%:
	$(call handoff_sta,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),\
	  $(HANDOFF_VIEWS)/sdc/$(DESIGN_TOP)_$(word 1,$(subst -, ,$*)).sdc,\
	  $(HANDOFF_VIEWS)/$(DESIGN_TOP)_$(word 2,$(subst -, ,$*)).spef,$(HANDOFF_CHECK)/$*.log)

# Time every mode at every corner on the views alone, and compare with sign-off within 2 ps
handoff-sdc-check: $(addprefix handoff-sta-,$(HANDOFF_CASES))
	$(call handoff_compare,$(subst -,:,$(HANDOFF_CASES)),$(addprefix $(HANDOFF_CHECK)/,$(addsuffix .log,$(HANDOFF_CASES))))

# Show that the check fails on an SDC without the core clock, on a missing SPEF and on a SPEF
# without one net
HANDOFF_SELFTEST := $(HANDOFF_BUILD)/selftest

handoff-sdc-check-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	test -f $(HANDOFF_VIEWS)/sdc/$(DESIGN_TOP)_func.sdc
	sed -f tests/cases/handoff_no_clock.sed $(HANDOFF_VIEWS)/sdc/$(DESIGN_TOP)_func.sdc \
	  > $(HANDOFF_SELFTEST)/$(DESIGN_TOP)_func.sdc
	@removed=$$(diff $(HANDOFF_VIEWS)/sdc/$(DESIGN_TOP)_func.sdc $(HANDOFF_SELFTEST)/$(DESIGN_TOP)_func.sdc \
	  | grep -c '^< create_clock'); \
	  [ "$$removed" = 1 ] || { echo "handoff selftest: the sed script removed $$removed create_clock lines, not 1"; exit 1; }
	$(call handoff_sta,func,SS,$(HANDOFF_SELFTEST)/$(DESIGN_TOP)_func.sdc,\
	  $(HANDOFF_VIEWS)/$(DESIGN_TOP)_SS.spef,$(HANDOFF_SELFTEST)/no_clock.log)
	if $(call handoff_compare,func:SS,$(HANDOFF_SELFTEST)/no_clock.log) > $(HANDOFF_SELFTEST)/no_clock.txt; then \
	  cat $(HANDOFF_SELFTEST)/no_clock.txt; echo "handoff selftest: the check passed an SDC without core_clk"; exit 1; fi
	cat $(HANDOFF_SELFTEST)/no_clock.txt
	grep -q '^FAIL setup_slack_func_SS_ns: ' $(HANDOFF_SELFTEST)/no_clock.txt
	$(call handoff_sta,func,SS,$(HANDOFF_VIEWS)/sdc/$(DESIGN_TOP)_func.sdc,\
	  $(HANDOFF_SELFTEST)/missing.spef,$(HANDOFF_SELFTEST)/no_spef.log)
	if $(call handoff_compare,func:SS,$(HANDOFF_SELFTEST)/no_spef.log) > $(HANDOFF_SELFTEST)/no_spef.txt; then \
	  cat $(HANDOFF_SELFTEST)/no_spef.txt; echo "handoff selftest: the check passed without a SPEF"; exit 1; fi
	cat $(HANDOFF_SELFTEST)/no_spef.txt
	grep -q '^FAIL .*has no file .*missing.spef' $(HANDOFF_SELFTEST)/no_spef.txt
	sed -f tests/cases/handoff_no_parasitics.sed $(HANDOFF_VIEWS)/$(DESIGN_TOP)_SS.spef > $(HANDOFF_SELFTEST)/$(DESIGN_TOP)_SS.spef
	$(call handoff_sta,func,SS,$(HANDOFF_VIEWS)/sdc/$(DESIGN_TOP)_func.sdc,\
	  $(HANDOFF_SELFTEST)/$(DESIGN_TOP)_SS.spef,$(HANDOFF_SELFTEST)/no_net.log)
	if $(call handoff_compare,func:SS,$(HANDOFF_SELFTEST)/no_net.log) > $(HANDOFF_SELFTEST)/no_net.txt; then \
	  cat $(HANDOFF_SELFTEST)/no_net.txt; echo "handoff selftest: the check passed a SPEF without a loaded net"; exit 1; fi
	cat $(HANDOFF_SELFTEST)/no_net.txt
	grep -q '^FAIL .*1 loaded nets without parasitics' $(HANDOFF_SELFTEST)/no_net.txt
	@echo "handoff selftest: the check fails without core_clk, without a SPEF and without a net's parasitics, as it must"
