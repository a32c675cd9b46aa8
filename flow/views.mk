# Hand-off views of the final layout

ifndef LAYOUT_RUN
include tools/tools.mk
endif

DESIGN_TOP   ?= utx
BUILD        ?= build
FLOW_BUILD   ?= build/flow
SDC_FUNC     ?= constraints/utx_func.sdc
SDC_MODES    ?= func shift capture
SDC_FILES    ?= $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_CONFIG  ?= flow/config.tcl flow/read_design.tcl
FINAL_RESULT ?= $(FLOW_BUILD)/final/$(DESIGN_TOP)
VIEWS        := $(FLOW_BUILD)/views
HANDOFF_BUILD := $(FLOW_BUILD)/handoff
VIEWS_STAMPS := $(HANDOFF_BUILD)/stamps

# Layout targets that the views wait for
# With VIEWS_LAYOUT= the views take the final layout as it stands, and make leaves the layout
# stages alone even where their inputs have changed since.
VIEWS_LAYOUT ?= $(FINAL_RESULT).odb $(FINAL_RESULT).gds

# Sign-off timing run of this layout, whose parasitics the views hand on
# The SPEF of each corner is sign-off's own extraction, so that the views time the same wires.
# VIEWS_SIGNOFF_RUN=0 takes a finished sign-off run in VIEWS_SIGNOFF, such as the whole run of
# make signoff, and never starts one there, since a run empties its folder.
VIEWS_SIGNOFF ?= $(BUILD)/signoff/handoff-ref
VIEWS_SIGNOFF_RUN ?= 1
VIEWS_CORNERS := SS TT FF

# Files that the constraints source from outside the project
VIEWS_SDC_HELPERS = $(sort $(shell sed -n 's|^[[:space:]]*source \(/[^[:space:]]*\).*|\1|p' $(SDC_FILES)))

VIEWS_SLOW    := $(VIEWS)/$(DESIGN_TOP)_slow.lib $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v
VIEWS_FAST    := $(VIEWS)/$(DESIGN_TOP)_fast.lib
VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_SDC     := $(foreach mode,$(SDC_MODES),$(VIEWS)/sdc/$(DESIGN_TOP)_$(mode).sdc)
VIEWS_GDS     := $(VIEWS)/$(DESIGN_TOP).gds
VIEWS_REPORTS := $(VIEWS)/reports/clock_audit.log $(VIEWS)/reports/occ_netlist.log
VIEWS_SPARES  := $(VIEWS)/$(DESIGN_TOP)_spares.tsv
VIEWS_FILES   := $(VIEWS_SLOW) $(VIEWS_FAST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_GDS) $(VIEWS_REPORTS) $(VIEWS_SPARES)
VIEWS_MANIFEST := $(VIEWS)/MANIFEST.txt

.PHONY: views views-lef views-lib-slow views-lib-fast views-netlist views-spef views-sdc views-gds \
    views-reports views-spares views-signoff views-manifest spare-table-selftest VIEWS_FORCE
.DELETE_ON_ERROR:

views: views-manifest

views-lef: $(VIEWS)/$(DESIGN_TOP).lef
views-lib-slow: $(VIEWS)/$(DESIGN_TOP)_slow.lib
views-lib-fast: $(VIEWS_FAST)
views-netlist: $(VIEWS)/$(DESIGN_TOP).v
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
views-gds: $(VIEWS_GDS)
views-reports: $(VIEWS_REPORTS)
views-spares: $(VIEWS_SPARES)
views-signoff: $(VIEWS_SIGNOFF)/report.json
views-manifest: $(VIEWS_MANIFEST)

# Stamp $(VIEWS_STAMPS)/$(1).sum over the files $(2) and the words $(3), once $(4) is built
# As in the layout flow, the stamp is rewritten only when the sums change.
define views_stamp
$(VIEWS_STAMPS)/$(1).sum: VIEWS_FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views $(1): inputs changed"; fi
endef

# Sign-off's timing checks of the final layout
# A run empties its folder, so its log stands beside the views.
$(eval $(call views_stamp,signoff,$(FINAL_RESULT).def $(SDC_FILES) $(VIEWS_SDC_HELPERS) signoff/utx.toml \
    signoff/utx.limits.toml design.json,$(FLOW_BUILD) $(VIEWS_SIGNOFF),$(VIEWS_LAYOUT)))

ifeq ($(VIEWS_SIGNOFF_RUN),1)
$(VIEWS_SIGNOFF)/report.json: $(VIEWS_STAMPS)/signoff.sum
	mkdir -p $(VIEWS)/logs
	$(SIGNOFF) run signoff/utx.toml --only timing -D flow=$(FLOW_BUILD) -j $(THREADS) --out $(VIEWS_SIGNOFF) \
	  > $(VIEWS)/logs/signoff.log 2>&1 || { tail -30 $(VIEWS)/logs/signoff.log; exit 1; }
	@tail -1 $(VIEWS)/logs/signoff.log
	@test -f $@ || { echo "views: sign-off wrote no $@"; exit 1; }
else
$(VIEWS_SIGNOFF)/report.json: VIEWS_FORCE
	@test -f $@ || { echo "views: no sign-off run in $(VIEWS_SIGNOFF)"; exit 1; }
	@test $@ -nt $(FINAL_RESULT).def || { echo "views: the sign-off run in $(VIEWS_SIGNOFF) is older than the layout"; exit 1; }
endif

# Parasitics of each corner, copied only when they differ
$(VIEWS)/$(DESIGN_TOP)_%.spef: $(VIEWS_SIGNOFF)/report.json
	@mkdir -p $(@D)
	@test -f $(VIEWS_SIGNOFF)/parasitics/$*.spef || { echo "views: sign-off left no parasitics for $*"; exit 1; }
	cmp -s $(VIEWS_SIGNOFF)/parasitics/$*.spef $@ || cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

# Slow session: timing model, abstract and netlist
$(eval $(call views_stamp,slow,$(FINAL_RESULT).odb flow/views.tcl $(FLOW_CONFIG) $(SDC_FILES) \
    $(VIEWS)/$(DESIGN_TOP)_SS.spef,,$(VIEWS)/$(DESIGN_TOP)_SS.spef))

$(VIEWS_SLOW) &: $(VIEWS_STAMPS)/slow.sum
	$(call run_layout,flow/views.tcl,$(VIEWS)/logs/slow.log,\
	  CORNER=slow VIEWS=$(VIEWS) DATABASE=$(FINAL_RESULT).odb SDC_FILE=$(SDC_FUNC) SPEF=$(VIEWS)/$(DESIGN_TOP)_SS.spef)
	@grep '^views:' $(VIEWS)/logs/slow.log

# Fast session: timing model
$(eval $(call views_stamp,fast,$(FINAL_RESULT).odb flow/views.tcl $(FLOW_CONFIG) $(SDC_FILES) \
    $(VIEWS)/$(DESIGN_TOP)_FF.spef,,$(VIEWS)/$(DESIGN_TOP)_FF.spef))

$(VIEWS_FAST): $(VIEWS_STAMPS)/fast.sum
	$(call run_layout,flow/views.tcl,$(VIEWS)/logs/fast.log,\
	  CORNER=fast VIEWS=$(VIEWS) DATABASE=$(FINAL_RESULT).odb SDC_FILE=$(SDC_FUNC) SPEF=$(VIEWS)/$(DESIGN_TOP)_FF.spef)
	@grep '^views:' $(VIEWS)/logs/fast.log

# Self-contained constraints of each mode, with the port budgets resolved on the routed trees
$(eval $(call views_stamp,sdc,$(FINAL_RESULT).odb flow/handoff_sdc.tcl flow/config.tcl $(SDC_FILES) \
    $(VIEWS_SDC_HELPERS) $(VIEWS_SPEF),$(VIEWS_CORNERS),$(VIEWS_SPEF)))

$(VIEWS)/sdc/$(DESIGN_TOP)_%.sdc: $(VIEWS_STAMPS)/sdc.sum
	@mkdir -p $(@D)
	$(call run_layout,flow/handoff_sdc.tcl,$(VIEWS)/logs/sdc_$*.log,\
	  MODE=$* CORNERS="$(VIEWS_CORNERS)" DATABASE=$(FINAL_RESULT).odb SPEF_DIR=$(VIEWS) OUTPUT=$@)
	@grep '^handoff:' $(VIEWS)/logs/sdc_$*.log

# Clock audit of the final database
$(eval $(call views_stamp,audit,$(FINAL_RESULT).odb $(SDC_FILES) $(VIEWS_SDC_HELPERS) flow/clock_audit.tcl \
    $(FLOW_CONFIG) tests/audit/audit.mk tests/audit/clock_domains.tcl tools/audit.mk,,$(VIEWS_LAYOUT)))

$(VIEWS)/reports/clock_audit.log: $(VIEWS_STAMPS)/audit.sum
	$(MAKE) --no-print-directory clock-audit DATABASE=$(FINAL_RESULT).odb AUDIT_DIR=$(HANDOFF_BUILD)/audit
	@mkdir -p $(@D)
	cp $(HANDOFF_BUILD)/audit/clock_audit.log $@

# Clock controller simulation of the final netlist with its delays
$(eval $(call views_stamp,occ,$(FINAL_RESULT).v $(FINAL_RESULT)_slow.sdf tests/occ/occ.mk tests/occ/occ_netlist.py \
    tests/occ/occ_netlist_tb.sv tools/occ.mk $(wildcard sim/models/fake*.v),,$(VIEWS_LAYOUT)))

$(VIEWS)/reports/occ_netlist.log: $(VIEWS_STAMPS)/occ.sum
	$(MAKE) --no-print-directory occ-netlist-sim OCC_NETLIST=$(FINAL_RESULT).v OCC_SDF=$(FINAL_RESULT)_slow.sdf \
	  OCC_BUILD=$(HANDOFF_BUILD)/occ
	@mkdir -p $(@D)
	cp $(HANDOFF_BUILD)/occ/run/occ_netlist.log $@

# Layout, as merged by the flow
$(eval $(call views_stamp,gds,$(FINAL_RESULT).gds,,$(VIEWS_LAYOUT)))

$(VIEWS_GDS): $(VIEWS_STAMPS)/gds.sum
	@mkdir -p $(@D)
	cp $(FINAL_RESULT).gds $@

# Spare cell table of the final layout
# The table stops on a spare that is not FIXED, an input off its group's tie net, a connected
# output or an incomplete group.
$(eval $(call views_stamp,spares,$(FINAL_RESULT).def flow/spare_table.py flow/config.tcl,,$(VIEWS_LAYOUT)))

$(VIEWS_SPARES): $(VIEWS_STAMPS)/spares.sum
	python3 flow/spare_table.py $(FINAL_RESULT).def $@ $(addprefix --lef ,$(CELL_LEFS))

# The table must stop on a copy of the layout whose first inv1 spare is PLACED, not FIXED
SPARE_SELFTEST     := $(HANDOFF_BUILD)/spare-selftest
SPARE_SELFTEST_DEF ?= $(FINAL_RESULT).def

spare-table-selftest:
	@rm -rf $(SPARE_SELFTEST)
	@mkdir -p $(SPARE_SELFTEST)
	python3 flow/spare_table.py $(SPARE_SELFTEST_DEF) $(SPARE_SELFTEST)/good.tsv $(addprefix --lef ,$(CELL_LEFS))
	sed '0,/^\( *- spare_g[0-9]*_inv1 [^ ]* + \)FIXED/s//\1PLACED/' $(SPARE_SELFTEST_DEF) > $(SPARE_SELFTEST)/placed.def
	! cmp -s $(SPARE_SELFTEST_DEF) $(SPARE_SELFTEST)/placed.def
	@if python3 flow/spare_table.py $(SPARE_SELFTEST)/placed.def $(SPARE_SELFTEST)/placed.tsv $(addprefix --lef ,$(CELL_LEFS)) \
	    > $(SPARE_SELFTEST)/placed.log 2>&1; then \
	  cat $(SPARE_SELFTEST)/placed.log; echo "spare table selftest: the table passed a spare that is not FIXED"; exit 1; fi
	grep 'is PLACED, not FIXED' $(SPARE_SELFTEST)/placed.log
	grep '^spare table: FAIL ' $(SPARE_SELFTEST)/placed.log
	@test ! -e $(SPARE_SELFTEST)/placed.tsv || { echo "spare table selftest: the failed run wrote a table"; exit 1; }
	@echo "spare table selftest: the table stops on a spare that is not FIXED, as it must"

# Manifest of the views, rewritten only when it changes
# Files of an earlier set of views that this one does not make are removed first.
VIEWS_STALE = $(filter-out $(VIEWS_FILES) $(VIEWS_MANIFEST),$(wildcard $(VIEWS)/*.* $(VIEWS)/sdc/* $(VIEWS)/reports/*))

$(VIEWS_MANIFEST): $(VIEWS_FILES) flow/handoff_manifest.tcl VIEWS_FORCE
	$(if $(VIEWS_STALE),rm -f $(VIEWS_STALE))
	tclsh flow/handoff_manifest.tcl $(VIEWS) $(FLOW_BUILD) $(VIEWS_SIGNOFF) $(patsubst $(VIEWS)/%,%,$(VIEWS_FILES))

-include tests/handoff/handoff.mk
