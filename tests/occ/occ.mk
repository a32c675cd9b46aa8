# Clock controller netlist simulation

SHELL        := /bin/bash

include tools/occ.mk

BUILD           ?= build
OCC_BUILD       ?= $(BUILD)/occsim
OCC_NETLIST     ?= $(FINAL_RESULT).v
OCC_SDF         ?= $(FINAL_RESULT)_slow.sdf
OCC_SDF_DELAY   ?= max
OCC_RUN         ?= $(OCC_BUILD)/run
OCC_SELFTEST    ?= $(OCC_BUILD)/selftest
OCC_DOMAINS     := core:5 pma:3 h:1
OCC_REGISTERS   ?= 2

# Kit cell models, with LVT and SLVT copies renamed from the RVT files
OCC_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OCC_RVT_CELLS   := $(wildcard $(OCC_CELL_DIR)/asap7sc7p5t_*.v $(OCC_CELL_DIR)/empty.v)
OCC_VT_CELLS    := $(foreach vt,L SL,$(addprefix $(OCC_BUILD)/cells/$(vt)/,$(notdir $(OCC_RVT_CELLS))))
OCC_MODELS      := $(OCC_RVT_CELLS) $(OCC_VT_CELLS) $(wildcard sim/models/fake*.v)

.PHONY: occ-netlist-sim occ-netlist-sim-selftest

$(OCC_BUILD)/cells/L/%.v: $(OCC_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(OCC_BUILD)/cells/SL/%.v: $(OCC_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Check the inputs, then find the trunk gates and a few registers behind each
define occ_probes
	@test -n "$(OCC_RVT_CELLS)" || { echo "occ: no cell models in $(OCC_CELL_DIR)"; exit 1; }
	@test -f $(OCC_NETLIST) || { echo "occ: netlist $(OCC_NETLIST) not found"; exit 1; }
	@test -f $(OCC_SDF) || { echo "occ: SDF $(OCC_SDF) not found"; exit 1; }
	mkdir -p $(1)
	python3 tests/occ/occ_netlist.py probes $(OCC_NETLIST) $(1)/occ_probes.svh --registers $(OCC_REGISTERS) $(OCC_DOMAINS)
endef

# Simulate the netlist with its delays through func, shift, capture and back to func
occ-netlist-sim: $(OCC_VT_CELLS)
	$(call occ_probes,$(OCC_RUN))
	@echo "occ: simulating $(OCC_NETLIST) with $(OCC_SDF) ($(OCC_SDF_DELAY) delays)"
	$(call occ_simulate,$(OCC_RUN),$(OCC_NETLIST),$(OCC_SDF),$(OCC_RUN)/occ_netlist.log); \
	  status=$$?; \
	  grep -E '^rule:|^  (capture|switch|shift).*(gate|mux):|^FAIL|^OCC SIM' $(OCC_RUN)/occ_netlist.log | head -400; \
	  grep -q '^OCC SIM PASS' $(OCC_RUN)/occ_netlist.log && [ $$status -eq 0 ] \
	    || { echo "occ: failed, see $(OCC_RUN)/occ_netlist.log"; exit 1; }
	$(call occ_check_annotation,$(OCC_RUN)/occ_netlist.log)

# Simulate a broken copy and require the check to fail on its controller: kind $(1), controller $(2),
# trunk $(3), expected failure $(4)
define occ_broken_copy
	python3 tests/occ/occ_netlist.py mutate $(OCC_NETLIST) $(OCC_SELFTEST)/utx_$(1).v --domain $(2) --kind $(1) --trunk $(3)
	if $(call occ_simulate,$(OCC_SELFTEST),$(OCC_SELFTEST)/utx_$(1).v,$(OCC_SDF),$(OCC_SELFTEST)/$(1).log); then \
	  echo "occ: the $(1) copy of u_occ_$(2) passed"; exit 1; fi
	grep -q '^OCC SIM FAIL' $(OCC_SELFTEST)/$(1).log
	grep -q '^FAIL .*u_occ_$(2) .*$(4)' $(OCC_SELFTEST)/$(1).log
	@echo "occ: the $(1) copy of u_occ_$(2) fails:"
	@grep '^FAIL .*$(4)' $(OCC_SELFTEST)/$(1).log | head -3
endef

# Show that the check fails on a pulse window held a cycle longer, a mux select held on the
# functional clock, a trunk gate without its latch and a mux select taken straight from scan_en
occ-netlist-sim-selftest: $(OCC_VT_CELLS)
	$(call occ_probes,$(OCC_SELFTEST))
	$(call occ_broken_copy,window,core,0,3 pulses)
	$(call occ_broken_copy,stuck,core,0,while test_clk is held low)
	$(call occ_broken_copy,latch,h,0,glitch)
	$(call occ_broken_copy,select,pma,0,glitch)
	@echo "occ: the check fails on every broken copy, as it must"
