# Layout flow: synthesis to detailed placement
#
# Each stage reruns when the content of its inputs changes. Its stamp holds the sums of those
# inputs and is rewritten only when they differ, so make sees a newer stamp only then.

include tools/tools.mk

DESIGN_TOP   := utx
FLOW_BUILD   ?= build/flow
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)
SDC_FUNC     := constraints/utx_func.sdc
SDC_MODES    := func shift capture
SDC_FILES    := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_CONFIG  := flow/config.tcl flow/read_design.tcl tools/layout_hooks.tcl
ENV_QUEUE_BLOCKS ?=
SYNTH_PARAMETERS := $(if $(ENV_QUEUE_BLOCKS),ENV_QUEUE_BLOCKS=$(ENV_QUEUE_BLOCKS))

SYNTH_RESULT     := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
FLOORPLAN_RESULT := $(FLOW_BUILD)/floorplan/$(DESIGN_TOP)
PLACE_RESULT     := $(FLOW_BUILD)/place/$(DESIGN_TOP)

SCAN_CHAIN_LIST  := $(PLACE_RESULT).scan_chains
CTS_RESULT       := $(FLOW_BUILD)/cts/$(DESIGN_TOP)
ROUTE_RESULT     := $(FLOW_BUILD)/route/$(DESIGN_TOP)
FINAL_RESULT     ?= $(FLOW_BUILD)/final/$(DESIGN_TOP)
SCENE_CONFIG     := $(FLOW_CONFIG) flow/read_scenes.tcl
STAMPS           := $(FLOW_BUILD)/stamps
PIN_TABLE        ?= flow/utx_pins.tsv
PICTURE          := doc/images/utx_layout.png
CONGESTION_MAP   := doc/images/utx_congestion.png

.PHONY: clock-insertion-cts pin-table-check pin-table-selftest synth floorplan place cts route final gds picture check-floorplan check-floorplan-bad check-floorplan-final equivalence equivalence-selftest early ci-flow flow-reports FORCE

synth: $(SYNTH_RESULT)
floorplan: $(FLOORPLAN_RESULT).odb
place: $(PLACE_RESULT).odb
cts: $(CTS_RESULT).odb
route: $(ROUTE_RESULT).odb
final: $(FINAL_RESULT).odb
gds: $(FINAL_RESULT).gds

# Stamp $(STAMPS)/$(1).sum over the files $(2) and the words $(3), once $(4) is built
define content_stamp
$(STAMPS)/$(1).sum: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_PARAMETERS) $(SLOW_LIBS) $(MACRO_LIBS)))

$(SYNTH_RESULT): $(STAMPS)/synth.sum
	$(call run_synthesis,$(FLOW_BUILD)/synth,$(SYNTH_PARAMETERS))

$(eval $(call content_stamp,floorplan,$(SYNTH_RESULT) $(SDC_FILES) $(FLOW_CONFIG) $(PIN_TABLE) flow/floorplan.tcl flow/scan_swap.tcl flow/spares.tcl flow/pdn.tcl,,$(SYNTH_RESULT)))
$(eval $(call content_stamp,place,$(FLOORPLAN_RESULT).odb $(SDC_FILES) $(FLOW_CONFIG) flow/place.tcl flow/scan_stitch.tcl,,$(FLOORPLAN_RESULT).odb))

$(eval $(call content_stamp,cts,$(PLACE_RESULT).odb $(SDC_FILES) $(SCENE_CONFIG) flow/cts.tcl,,$(PLACE_RESULT).odb))
$(eval $(call content_stamp,route,$(CTS_RESULT).odb $(SDC_FILES) $(SCENE_CONFIG) flow/route.tcl,,$(CTS_RESULT).odb))

$(FLOORPLAN_RESULT).odb: $(STAMPS)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(FLOW_BUILD)/logs/floorplan.log,\
	  DESIGN_TOP=$(DESIGN_TOP) NETLIST=$(SYNTH_RESULT) SDC_FUNC=$(SDC_FUNC) PIN_TABLE=$(PIN_TABLE) RESULT=$(FLOORPLAN_RESULT))
	grep '^floorplan: .* pins placed' $(FLOW_BUILD)/logs/floorplan.log

$(PLACE_RESULT).odb: $(STAMPS)/place.sum
	$(call run_layout,flow/place.tcl,$(FLOW_BUILD)/logs/place.log,\
	  FLOORPLAN=$(FLOORPLAN_RESULT) SDC_FUNC=$(SDC_FUNC) RESULT=$(PLACE_RESULT))

$(CTS_RESULT).odb: $(STAMPS)/cts.sum
	$(call run_layout,flow/cts.tcl,$(FLOW_BUILD)/logs/cts.log,DATABASE=$(PLACE_RESULT).odb RESULT=$(CTS_RESULT))

$(ROUTE_RESULT).odb: $(STAMPS)/route.sum
	$(call run_layout,flow/route.tcl,$(FLOW_BUILD)/logs/route.log,DATABASE=$(CTS_RESULT).odb RESULT=$(ROUTE_RESULT))

$(eval $(call content_stamp,final,$(ROUTE_RESULT).odb $(SDC_FILES) $(FLOW_CONFIG) flow/final.tcl,,$(ROUTE_RESULT).odb))

$(FINAL_RESULT).odb: $(STAMPS)/final.sum
	$(call run_layout,flow/final.tcl,$(FLOW_BUILD)/logs/final.log,\
	  DATABASE=$(ROUTE_RESULT).odb SDC_FILE=constraints/utx_func.sdc RESULT=$(FINAL_RESULT))

# Timing of the placed design in each mode, and the flow's own checks
flow-reports: $(PLACE_RESULT).odb
	mkdir -p $(FLOW_BUILD)/reports
	for mode in $(SDC_MODES); do \
	  DATABASE=$(PLACE_RESULT).odb SDC_FILE=constraints/utx_$$mode.sdc REPORT=$(FLOW_BUILD)/reports/$$mode \
	    $(LAYOUT_RUN) flow/report.tcl > $(FLOW_BUILD)/reports/$$mode.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/reports/$$mode.log; exit 1; }; \
	  grep '^timing:' $(FLOW_BUILD)/reports/$$mode.log; \
	done

picture: $(PICTURE) $(CONGESTION_MAP)
$(PICTURE): $(FINAL_RESULT).odb flow/picture.tcl
	$(call run_openroad,flow/picture.tcl,$(FLOW_BUILD)/logs/picture.log,\
	  DEF=$(FINAL_RESULT).def IMAGE=$(FLOW_BUILD)/picture.png)
	convert $(FLOW_BUILD)/picture.png -strip -colors 32 PNG8:$@

$(CONGESTION_MAP): $(FINAL_RESULT).odb flow/picture.tcl
	$(call run_openroad,flow/picture.tcl,$(FLOW_BUILD)/logs/congestion.log,\
	  DEF=$(FINAL_RESULT).def IMAGE=$(FLOW_BUILD)/congestion.png HEATMAP=1)
	convert $(FLOW_BUILD)/congestion.png -strip -colors 32 PNG8:$@

# The pin table must hold release 1.3's pins, and the floorplan must stop on a table with one pin
# moved: the first pin of the table 0.144 um along its edge, its sum left as it was
pin-table-check: $(RELEASE13_CHECKED)
	python3 flow/pin_table.py --def $(RELEASE13_FINAL).def --source "release 1.3's final DEF" --compare $(PIN_TABLE)

pin-table-selftest: $(SYNTH_RESULT) $(RELEASE13_CHECKED)
	mkdir -p $(FLOW_BUILD)/pin-selftest
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "0" { if ($$3 == "M5") { $$4 += 144; $$6 += 144 } else { $$5 += 144; $$7 += 144 } } { print }' \
	  $(PIN_TABLE) > $(FLOW_BUILD)/pin-selftest/moved.tsv
	! cmp -s $(PIN_TABLE) $(FLOW_BUILD)/pin-selftest/moved.tsv
	@if DESIGN_TOP=$(DESIGN_TOP) NETLIST=$(SYNTH_RESULT) SDC_FUNC=$(SDC_FUNC) PIN_TABLE=$(FLOW_BUILD)/pin-selftest/moved.tsv \
	    RESULT=$(FLOW_BUILD)/pin-selftest/utx $(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_BUILD)/pin-selftest/floorplan.log 2>&1; then \
	  echo "pin table selftest: the floorplan ran on a table with a moved pin"; exit 1; fi
	grep '^PIN TABLE STOP' $(FLOW_BUILD)/pin-selftest/floorplan.log
	@if python3 flow/pin_table.py --def $(RELEASE13_FINAL).def --source "release 1.3's final DEF" \
	    --compare $(FLOW_BUILD)/pin-selftest/moved.tsv; then \
	  echo "pin table selftest: the comparison passed a table with a moved pin"; exit 1; fi
	@echo "pin table selftest: the floorplan and the comparison stopped on the moved pin, as they must"

check-floorplan: $(PLACE_RESULT).odb
	$(call run_openroad,tests/check_floorplan.tcl,$(FLOW_BUILD)/logs/check_floorplan.log,\
	  DEF=$(PLACE_RESULT).def SDC_FUNC=$(SDC_FUNC))
	@cat $(FLOW_BUILD)/logs/check_floorplan.log

# The check must fail on a floorplan with a turned macro, a pin on the wrong edge and an
# incomplete spare group
check-floorplan-bad: $(PLACE_RESULT).odb
	mkdir -p $(FLOW_BUILD)/bad
	sed -f tests/cases/floorplan_bad.sed $(PLACE_RESULT).def > $(FLOW_BUILD)/bad/utx.def
	if DEF=$(FLOW_BUILD)/bad/utx.def SDC_FUNC=$(SDC_FUNC) $(OPENROAD_RUN) tests/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -E '^FAIL|cannot run' $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep -E '^FAIL  spare groups: .* 1 incomplete' $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep -E '^FAIL  spare reach: ' $(FLOW_BUILD)/logs/check_floorplan_bad.log

# The same checks on the final layout, where fill, clock and hold buffers have joined the rows;
# the cell-mix check reports its utilization without fill
check-floorplan-final: $(FINAL_RESULT).odb
	$(call run_openroad,tests/check_floorplan.tcl,$(FLOW_BUILD)/logs/check_floorplan_final.log,\
	  DEF=$(FINAL_RESULT).def SDC_FUNC=$(SDC_FUNC) FINAL_LAYOUT=1)
	@grep -E '^(PASS|FAIL|NOTE)  (utilization|spare|revision|keep-outs|chains:)|^check_floorplan' $(FLOW_BUILD)/logs/check_floorplan_final.log

# Every register that nothing reads must be a spare, since the equivalence proof drops such
# registers unseen
equivalence: $(PLACE_RESULT).odb
	python3 flow/unread_registers.py $(PLACE_RESULT).v --spare 'spare_*'
	$(call run_equivalence,$(realpath $(FLOW_BUILD))/equivalence)

# The unread register check must fail on a copy in which a functional register's only load is cut
equivalence-selftest: $(PLACE_RESULT).odb
	mkdir -p $(FLOW_BUILD)/bad
	python3 flow/unread_registers.py $(PLACE_RESULT).v --spare 'spare_*' --write-cut $(FLOW_BUILD)/bad/placed_cut.v
	@if python3 flow/unread_registers.py $(FLOW_BUILD)/bad/placed_cut.v --spare 'spare_*'; then \
	  echo "unread register check passed a netlist with a functional register cut off"; exit 1; fi
	@echo "unread register check fails on the cut copy, as it must"

early: $(PLACE_RESULT).odb
	$(SIGNOFF) run signoff/utx.toml --early $(PLACE_RESULT).def --out build/signoff-early -j 4

# CI: synthesis to placement, then the checks that fail the landing
ci-flow: flow-reports entry-check-place
	@if grep -E 'STA-0(351|363|364|365|366|471)' $(FLOW_BUILD)/logs/place.log $(FLOW_BUILD)/reports/*.log; then \
	  echo "ci-flow: a constraint names nothing"; exit 1; fi
	$(call run_layout,flow/checks.tcl,$(FLOW_BUILD)/logs/checks.log,DATABASE=$(PLACE_RESULT).odb)
	@grep -E '^(check|checks|FAIL)' $(FLOW_BUILD)/logs/checks.log
	$(MAKE) -f flow/flow.mk check-floorplan check-floorplan-bad early

# Insertion delay and skew of every clock in every mode, at the slow corner of the routed design
clock-insertion: $(FINAL_RESULT).odb
	mkdir -p $(FLOW_BUILD)/reports
	$(call run_layout,flow/clock_insertion.tcl,$(FLOW_BUILD)/logs/clock_insertion.log,\
	  DATABASE=$(FINAL_RESULT).odb SPEF=$(FINAL_RESULT).spef REPORT=$(FLOW_BUILD)/reports/clock_insertion.tsv)
	grep -E '^clock insertion|^CLOCK INSERTION' $(FLOW_BUILD)/logs/clock_insertion.log

# The same right after the clock tree stage, with wires estimated from placement, for this build
# and for release 1.2's
clock-insertion-cts: $(CTS_RESULT).odb $(RELEASE12_CHECKED)
	mkdir -p $(FLOW_BUILD)/reports
	$(call run_layout,flow/clock_insertion.tcl,$(FLOW_BUILD)/logs/clock_insertion_cts.log,\
	  DATABASE=$(CTS_RESULT).odb SPEF= REPORT=$(FLOW_BUILD)/reports/clock_insertion_cts.tsv)
	$(call run_layout,flow/clock_insertion.tcl,$(FLOW_BUILD)/logs/clock_insertion_cts_1.2.log,\
	  DATABASE=$(RELEASE12_CTS).odb SPEF= REPORT=$(FLOW_BUILD)/reports/clock_insertion_cts_1.2.tsv)
	@for log in clock_insertion_cts clock_insertion_cts_1.2; do echo "== $$log"; \
	  grep -E '^clock insertion: (func|.*hold buffers)|^CLOCK INSERTION' $(FLOW_BUILD)/logs/$$log.log; done

# The script must fail on a design without clock trees
clock-insertion-selftest: $(PLACE_RESULT).odb
	mkdir -p $(FLOW_BUILD)/bad
	if DATABASE=$(PLACE_RESULT).odb SPEF= REPORT=$(FLOW_BUILD)/bad/clock_insertion.tsv \
	    $(LAYOUT_RUN) flow/clock_insertion.tcl > $(FLOW_BUILD)/bad/clock_insertion.log 2>&1; then \
	  echo "clock insertion passed a design without clock trees"; exit 1; fi
	grep -E '^CLOCK INSERTION FAIL' $(FLOW_BUILD)/bad/clock_insertion.log

# Entry latency bound of the ready outputs: the 853.3 ps core period less 25.6 ps setup
# uncertainty and the west edge's 380 ps budget
ENTRY_BOUND_PS := 447.7

# Entry check of layout $(1) (.odb and .spef), report $(2), log $(3)
entry_check_run = mkdir -p $(dir $(2)) $(dir $(3)) && DATABASE=$(1).odb SPEF=$(1).spef REPORT=$(2) \
  ENTRY_BOUND_PS=$(ENTRY_BOUND_PS) $(LAYOUT_RUN) flow/entry_check.tcl > $(3) 2>&1

# Entry latency of the final layout at the slow corner
.PHONY: entry-check entry-check-selftest
entry-check: $(FINAL_RESULT).odb
	@$(call entry_check_run,$(FINAL_RESULT),$(FLOW_BUILD)/reports/entry_check.tsv,$(FLOW_BUILD)/logs/entry_check.log); \
	  status=$$?; grep -E '^(entry check|ENTRY CHECK)' $(FLOW_BUILD)/logs/entry_check.log; \
	  grep -q '^entry check: PASS' $(FLOW_BUILD)/logs/entry_check.log && [ $$status -eq 0 ] \
	    || { tail -5 $(FLOW_BUILD)/logs/entry_check.log; echo "entry check: failed, see $(FLOW_BUILD)/logs/entry_check.log"; exit 1; }

# The same on the placed design, with wires estimated from placement, before the clock tree and
# routing, where the synchronizer's place is judged
.PHONY: entry-check-place
entry-check-place: $(PLACE_RESULT).odb
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@DATABASE=$(PLACE_RESULT).odb SPEF= REPORT=$(FLOW_BUILD)/reports/entry_check_place.tsv ENTRY_BOUND_PS=$(ENTRY_BOUND_PS) \
	  $(LAYOUT_RUN) flow/entry_check.tcl > $(FLOW_BUILD)/logs/entry_check_place.log 2>&1; \
	  status=$$?; grep -E '^(entry check|ENTRY CHECK)' $(FLOW_BUILD)/logs/entry_check_place.log; \
	  grep -q '^entry check: PASS' $(FLOW_BUILD)/logs/entry_check_place.log && [ $$status -eq 0 ] \
	    || { tail -5 $(FLOW_BUILD)/logs/entry_check_place.log; echo "entry check: failed at placement"; exit 1; }

# The check must fail on release 1.3's layout, whose ready outputs have no gate
entry-check-selftest: $(RELEASE13_CHECKED)
	@if $(call entry_check_run,$(RELEASE13_FINAL),$(FLOW_BUILD)/bad/entry_check.tsv,$(FLOW_BUILD)/bad/entry_check.log); then \
	  echo "entry check selftest: the check passed release 1.3's layout"; exit 1; fi
	@grep -E '^(entry check|ENTRY CHECK)' $(FLOW_BUILD)/bad/entry_check.log || true
	@grep -q '^ENTRY CHECK FAIL: .*no path' $(FLOW_BUILD)/bad/entry_check.log \
	  || { tail -5 $(FLOW_BUILD)/bad/entry_check.log; echo "entry check selftest: the check failed without finding that no path exists"; exit 1; }
	@echo "entry check selftest: the check fails on release 1.3's layout, which has no path through a gate, as it must"

# Utilization of the placed, scan-stitched design against the 54% that sizes the core, and of
# the final layout; the SLVT share of both
cell-mix: $(PLACE_RESULT).odb $(FINAL_RESULT).odb
	DATABASE=$(PLACE_RESULT).odb UTILIZATION_TARGET=54 $(LAYOUT_RUN) flow/cell_mix.tcl \
	  > $(FLOW_BUILD)/logs/cell_mix_placed.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/cell_mix_placed.log; exit 1; }
	grep -E '^(cell mix|CELL MIX)' $(FLOW_BUILD)/logs/cell_mix_placed.log
	DATABASE=$(FINAL_RESULT).odb UTILIZATION_TARGET= $(LAYOUT_RUN) flow/cell_mix.tcl \
	  > $(FLOW_BUILD)/logs/cell_mix_final.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/cell_mix_final.log; exit 1; }
	grep -E '^(cell mix|CELL MIX)' $(FLOW_BUILD)/logs/cell_mix_final.log

# The script must fail on a core sized for another utilization
cell-mix-selftest: $(PLACE_RESULT).odb
	mkdir -p $(FLOW_BUILD)/bad
	if DATABASE=$(PLACE_RESULT).odb UTILIZATION_TARGET=60 $(LAYOUT_RUN) flow/cell_mix.tcl \
	    > $(FLOW_BUILD)/bad/cell_mix.log 2>&1; then \
	  echo "cell mix passed a utilization target that the core does not meet"; exit 1; fi
	grep -E '^CELL MIX FAIL' $(FLOW_BUILD)/bad/cell_mix.log

# GDS of the final layout, merged with the kit's cell layouts by KLayout
PYTHON_EXE ?= python3
$(FINAL_RESULT).gds: $(FINAL_RESULT).odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py -o $@ $(FINAL_RESULT).def > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	tail -2 $(FLOW_BUILD)/logs/gds.log
