# Idle power against full load
#
# Run from the project's root: make -f tests/power/power.mk idle-power

SHELL := /bin/bash
.DELETE_ON_ERROR:

ifeq ($(origin run_layout),undefined)
include tools/tools.mk
endif
include tools/power.mk

BUILD          ?= build
FLOW_BUILD     ?= $(BUILD)/flow
FINAL_RESULT   ?= $(FLOW_BUILD)/final/utx
POWER_DIR      ?= $(BUILD)/power
POWER_NETLIST  ?= $(FINAL_RESULT).v
POWER_DATABASE ?= $(FINAL_RESULT).odb
POWER_SPEF     ?= $(FINAL_RESULT).spef
POWER_SDC      ?= constraints/utx_func.sdc
POWER_LIMIT    ?= 15
POWER_PERIOD   ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_SEED     ?= 1
POWER_THREADS  ?= 4
POWER_BENCH    ?= $(shell cat tb/bench.f)

KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS    := $(wildcard sim/models/fake*.v)
POWER_FILES     := $(POWER_DIR)/files.f
POWER_REPORT    := $(POWER_DIR)/report

.PHONY: idle-power idle-power-selftest power-netlist-stamp

# Stamp the netlist's path and content, rewritten only when they change, so that another
# netlist in the same folder runs the bench again
$(POWER_DIR)/netlist.sum: power-netlist-stamp
	@test -f $(POWER_NETLIST) || { echo "no netlist $(POWER_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(POWER_NETLIST); sha256sum < $(POWER_NETLIST); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Simulate the RVT models for every Vt, without the cells that have no ports
# The kit has Verilog models of its RVT cells alone, and its LVT and SLVT cells have the same
# functions, so the simulated copy of the netlist names the RVT cells in their place. Taps,
# fillers and decaps have no model.
$(POWER_DIR)/netlist.v: $(POWER_DIR)/netlist.sum
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	sed -E -e '/^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' -e 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' \
	  $(POWER_NETLIST) > $@

$(POWER_FILES): $(POWER_DIR)/netlist.v $(POWER_BENCH) tests/power/utx_power_dump.sv $(MACRO_MODELS)
	printf '%s\n' $(KIT_CELL_MODELS) $(MACRO_MODELS) $(POWER_DIR)/netlist.v $(POWER_BENCH) \
	  tests/power/utx_power_dump.sv > $@

# Measured windows in ns, from the run's log
# The workload prints its traffic window. The idle run notes the start of its idle time and
# its length.
window_workload = awk '/^FIGURE traffic_from_ns /{from=$$3} /^FIGURE traffic_to_ns /{to=$$3} \
                       END{if (from != "" && to != "") print from, to}'
window_idle     = awk '$$3 == "idle" && $$4 == "for" && $$6 == "us" {from=$$1; to=$$1 + 1000*$$5} \
                       END{if (from != "") printf "%.3f %.3f\n", from, to}'
window_gates_open = $(window_idle)

# Run the bench on the netlist, dumping the DUT's nets from the time it is enabled
$(POWER_DIR)/idle/activity.vcd $(POWER_DIR)/workload/activity.vcd: $(POWER_DIR)/%/activity.vcd: $(POWER_FILES)
	mkdir -p $(@D)
	@echo "gate-level run $*"
	@start=$$(date +%s); \
	$(call run_gate_simulation,$<,+test=$* +period_ns=$(POWER_PERIOD) +power_dump=$@,$(@D)/run.log,$(POWER_DIR)/cache) \
	  || { tail -20 $(@D)/run.log; exit 1; }; \
	echo "run $* took $$(( $$(date +%s) - start )) s"
	@grep -q '^BENCH PASS' $(@D)/run.log || { grep -m5 ERROR $(@D)/run.log; echo "run $* fails on the netlist"; exit 1; }
	@$(window_$*) $(@D)/run.log > $(@D)/window
	@test -s $(@D)/window || { echo "run $* printed no window"; exit 1; }
	@echo "run $* window $$(cat $(@D)/window) ns"

# The idle run again, with clock gates that never close
# The open gate comes last in the file list, so it replaces the kit's model.
$(POWER_DIR)/gates_open/activity.vcd: $(POWER_FILES) tests/cases/power_gates_open.v
	mkdir -p $(@D)
	{ cat $<; echo tests/cases/power_gates_open.v; } > $(@D)/files.f
	@echo "gate-level run idle with the clock gates open"
	@start=$$(date +%s); \
	$(call run_gate_simulation,$(@D)/files.f,+test=idle +period_ns=$(POWER_PERIOD) +power_dump=$@,$(@D)/run.log,$(@D)/cache) \
	  || { tail -20 $(@D)/run.log; exit 1; }; \
	echo "run idle with open gates took $$(( $$(date +%s) - start )) s"
	@grep -q '^BENCH PASS' $(@D)/run.log || { echo "idle run with open gates fails"; exit 1; }
	@$(window_gates_open) $(@D)/run.log > $(@D)/window
	@test -s $(@D)/window || { echo "idle run with open gates printed no window"; exit 1; }

# Power script inputs: $(1) idle run folder, $(2) workload run folder, $(3) report folder
power_inputs = DATABASE=$(POWER_DATABASE) SPEF=$(POWER_SPEF) SDC_FUNC=$(POWER_SDC) LIMIT_PCT=$(POWER_LIMIT) \
  SCOPE=utx_tb/dut REPORT=$(3) \
  IDLE_VCD=$(1)/activity.vcd IDLE_WINDOW="$$(cat $(1)/window)" \
  WORKLOAD_VCD=$(2)/activity.vcd WORKLOAD_WINDOW="$$(cat $(2)/window)"

idle-power: THREADS = $(POWER_THREADS)
idle-power: $(POWER_DIR)/idle/activity.vcd $(POWER_DIR)/workload/activity.vcd
	$(call run_layout,flow/idle_power.tcl,$(POWER_DIR)/idle_power.log,\
	  $(call power_inputs,$(POWER_DIR)/idle,$(POWER_DIR)/workload,$(POWER_REPORT)))
	@grep -E '^(idle power|IDLE POWER)' $(POWER_DIR)/idle_power.log

# The script must fail where the clocks keep toggling in idle, with a ratio above that of the
# real idle run, and must not run on a missing file
worst_ratio = sed -n 's/^IDLE POWER [A-Z]*: .* at most \([0-9.]*\)%.*/\1/p'

idle-power-selftest: THREADS = $(POWER_THREADS)
idle-power-selftest: $(POWER_DIR)/idle/activity.vcd $(POWER_DIR)/workload/activity.vcd $(POWER_DIR)/gates_open/activity.vcd
	mkdir -p $(POWER_DIR)/selftest
	@log=$(POWER_DIR)/selftest/idle.log; \
	echo "selftest: the idle run"; \
	$(call power_inputs,$(POWER_DIR)/idle,$(POWER_DIR)/workload,$(POWER_DIR)/selftest/idle) \
	  $(LAYOUT_RUN) flow/idle_power.tcl > $$log 2>&1; \
	grep -E '^IDLE POWER (PASS|FAIL)' $$log || { tail -5 $$log; echo "selftest: no verdict on the idle run"; exit 1; }
	@real=$$($(worst_ratio) $(POWER_DIR)/selftest/idle.log); \
	for case in workload gates_open; do \
	  log=$(POWER_DIR)/selftest/$$case.log; \
	  echo "selftest: the $$case activity as the idle one"; \
	  if $(call power_inputs,$(POWER_DIR)/$$case,$(POWER_DIR)/workload,$(POWER_DIR)/selftest/$$case) \
	      $(LAYOUT_RUN) flow/idle_power.tcl > $$log 2>&1; then \
	    grep -E '^IDLE POWER' $$log; echo "selftest: the check passed a bad input"; exit 1; fi; \
	  grep -E '^(idle power: ratio|IDLE POWER)' $$log; \
	  grep -q '^IDLE POWER FAIL' $$log || { tail -5 $$log; echo "selftest: no FAIL verdict"; exit 1; }; \
	  bad=$$($(worst_ratio) $$log); \
	  awk -v bad=$$bad -v real=$$real 'BEGIN { exit !(bad > real) }' \
	    || { echo "selftest: ratio $$bad% is not above the idle run's $$real%"; exit 1; }; \
	done
	@log=$(POWER_DIR)/selftest/missing.log; \
	echo "selftest: a missing database"; \
	if $(call power_inputs,$(POWER_DIR)/idle,$(POWER_DIR)/workload,$(POWER_DIR)/selftest/missing) \
	    DATABASE=$(POWER_DIR)/selftest/missing.odb $(LAYOUT_RUN) flow/idle_power.tcl > $$log 2>&1; then \
	  echo "selftest: the check ran without its database"; exit 1; fi; \
	grep '^idle power: cannot run' $$log || { tail -5 $$log; echo "selftest: no cannot-run message"; exit 1; }
	@echo "idle power selftest: every bad input failed, as it must"

# Power by group, at full load and in idle
# The full-load run is the whole workload dump, from time zero to its end, as sign-off's power
# figure takes it; the idle run is the idle power check's window. Sign-off adds a fixed power for
# each SRAM from the limits ([power.macro_mw]) to the power from activity; the summary adds it too
# and compares the total with sign-off's power_mw in POWER_SIGNOFF_REPORT.
POWER_SIGNOFF_REPORT ?= $(BUILD)/signoff/utx/report.json
POWER_BREAKDOWN      := $(POWER_DIR)/breakdown
breakdown_inputs = DATABASE=$(POWER_DATABASE) SPEF=$(POWER_SPEF) SDC_FUNC=$(POWER_SDC) SCOPE=utx_tb/dut

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown: THREADS = $(POWER_THREADS)
power-breakdown: $(POWER_DIR)/idle/activity.vcd $(POWER_DIR)/workload/activity.vcd
	@test -f $(POWER_SIGNOFF_REPORT) || { echo "power breakdown: no sign-off report $(POWER_SIGNOFF_REPORT) to compare with"; exit 1; }
	mkdir -p $(POWER_BREAKDOWN)
	$(call run_layout,flow/power_breakdown.tcl,$(POWER_BREAKDOWN)/workload.log,\
	  $(breakdown_inputs) RUN=workload VCD=$(POWER_DIR)/workload/activity.vcd WINDOW=dump REPORT=$(POWER_BREAKDOWN))
	$(call run_layout,flow/power_breakdown.tcl,$(POWER_BREAKDOWN)/idle.log,\
	  $(breakdown_inputs) RUN=idle VCD=$(POWER_DIR)/idle/activity.vcd WINDOW="$$(cat $(POWER_DIR)/idle/window)" REPORT=$(POWER_BREAKDOWN))
	@grep -h -E '^(power breakdown|POWER BREAKDOWN)' $(POWER_BREAKDOWN)/workload.log $(POWER_BREAKDOWN)/idle.log
	python3 tests/power/breakdown_summary.py --breakdown $(POWER_BREAKDOWN) --limits signoff/utx.limits.toml \
	  --def $(POWER_DATABASE:.odb=.def) --signoff $(POWER_SIGNOFF_REPORT) | tee $(POWER_BREAKDOWN)/summary.txt

# The script must not run on a missing database, nor on a window outside its dump
power-breakdown-selftest: THREADS = $(POWER_THREADS)
power-breakdown-selftest: $(POWER_DIR)/idle/activity.vcd
	mkdir -p $(POWER_DIR)/selftest
	@for case in missing window; do \
	  log=$(POWER_DIR)/selftest/breakdown-$$case.log; \
	  database=$(POWER_DATABASE); window="$$(cat $(POWER_DIR)/idle/window)"; \
	  if [ $$case = missing ]; then database=$(POWER_DIR)/selftest/missing.odb; else window="1e9 2e9"; fi; \
	  echo "selftest: power breakdown on a bad input ($$case)"; \
	  if $(breakdown_inputs) DATABASE=$$database RUN=idle VCD=$(POWER_DIR)/idle/activity.vcd WINDOW="$$window" \
	      REPORT=$(POWER_DIR)/selftest/breakdown $(LAYOUT_RUN) flow/power_breakdown.tcl > $$log 2>&1; then \
	    echo "selftest: the breakdown ran on a bad input"; exit 1; fi; \
	  grep '^power breakdown: cannot run' $$log || { tail -5 $$log; echo "selftest: no cannot-run message"; exit 1; }; \
	done
	@echo "selftest: power breakdown summary on a table with a cut line"
	@mkdir -p $(POWER_DIR)/selftest/cut
	@test -f $(POWER_BREAKDOWN)/workload.tsv || { echo "selftest: run make power-breakdown first"; exit 1; }
	@cp $(POWER_BREAKDOWN)/idle.tsv $(POWER_DIR)/selftest/cut/idle.tsv
	@sed '5s/\t[^\t]*$$//' $(POWER_BREAKDOWN)/workload.tsv > $(POWER_DIR)/selftest/cut/workload.tsv
	@if python3 tests/power/breakdown_summary.py --breakdown $(POWER_DIR)/selftest/cut --limits signoff/utx.limits.toml \
	    --def $(POWER_DATABASE:.odb=.def) --signoff $(POWER_SIGNOFF_REPORT) > $(POWER_DIR)/selftest/cut/summary.txt; then \
	  echo "selftest: the summary read a cut table"; exit 1; fi
	@cat $(POWER_DIR)/selftest/cut/summary.txt
	@echo "power breakdown selftest: every bad input failed, as it must"
