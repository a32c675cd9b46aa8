# Scan flush of the netlist in Verilator

BUILD            ?= build
NETLIST          ?= $(FINAL_RESULT).v
SCAN_CHAINS      ?= $(SCAN_CHAIN_LIST)
SCAN_DIR         ?= $(BUILD)/scan
SCAN_SEED        ?= 1
SCAN_BREAK_CHAIN ?= 7
SCAN_THREADS     ?= 4

SCAN_KIT         := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES   := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(SCAN_KIT)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
                    $(wildcard $(SCAN_KIT)/empty.v)
SCAN_MODELS      := tests/scan/scan_cells.v $(wildcard sim/models/fake*.v)
SCAN_CELLS       := $(SCAN_DIR)/cells/asap7_R.v $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v

.PHONY: scan-flush scan-flush-selftest

# Copy the kit's RVT logic models for each threshold voltage
# The kit ships Verilog for RVT only. The LVT and SLVT cells have the same function, so their
# copies take the RVT modules under their own names. The register primitives are dropped, since
# registers and clock gates come from tests/scan/scan_cells.v instead.
$(SCAN_DIR)/cells/asap7_R.v: $(SCAN_KIT_FILES)
	@test $(words $(SCAN_KIT_FILES)) -eq 5 || { echo "scan: kit models missing under $(SCAN_KIT)"; exit 1; }
	mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' $(SCAN_KIT_FILES) > $@

$(SCAN_DIR)/cells/asap7_%.v: $(SCAN_DIR)/cells/asap7_R.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Build the flush testbench around netlist $(1) in folder $(2)
# The C++ is compiled without optimization: at the default level the flat netlist took 17 minutes
# to compile, and the flush itself runs in about a second either way.
define scan_build
	mkdir -p $(2)
	verilator --binary --timing -j $(SCAN_THREADS) --top-module scan_flush_tb --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0' -Mdir $(2) -o Vscan_flush_tb tests/scan/scan_flush_tb.sv $(1) $(SCAN_CELLS) $(SCAN_MODELS) \
	  > $(2)/build.log 2>&1 || { tail -40 $(2)/build.log; exit 1; }
endef

# Run the flush in folder $(1); the registers start from random values
define scan_run
	timeout 600 $(1)/Vscan_flush_tb +scan_chains=$(SCAN_CHAINS) +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 \
	  > $(1)/flush.log 2>&1; echo "exit status $$?" >> $(1)/flush.log
endef

# Flush every chain of the netlist
scan-flush: $(SCAN_CELLS)
	@test -f $(NETLIST) || { echo "scan: no netlist $(NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan: no chain report $(SCAN_CHAINS)"; exit 1; }
	@echo "scan: building the flush of $(NETLIST)"
	$(call scan_build,$(NETLIST),$(SCAN_DIR)/flush)
	$(call scan_run,$(SCAN_DIR)/flush)
	@grep '^scan flush: chain .*checked\|^SCAN FLUSH\|^exit status' $(SCAN_DIR)/flush/flush.log
	@grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/flush/flush.log && grep -q '^exit status 0$$' $(SCAN_DIR)/flush/flush.log

# Show that the flush fails when one flip-flop of a chain is skipped
scan-flush-selftest: $(SCAN_CELLS)
	@test -f $(NETLIST) || { echo "scan: no netlist $(NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan: no chain report $(SCAN_CHAINS)"; exit 1; }
	rm -rf $(SCAN_DIR)/broken
	mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/break_chain.py $(NETLIST) $(SCAN_CHAINS) $(SCAN_BREAK_CHAIN) $(SCAN_DIR)/broken/utx.v
	$(call scan_build,$(SCAN_DIR)/broken/utx.v,$(SCAN_DIR)/broken)
	$(call scan_run,$(SCAN_DIR)/broken)
	@grep '^scan flush: chain .*checked\|^SCAN FLUSH\|^exit status' $(SCAN_DIR)/broken/flush.log
	@grep -q '^SCAN FLUSH FAIL: 1 of 16 chains' $(SCAN_DIR)/broken/flush.log
	@grep -q '^exit status [1-9]' $(SCAN_DIR)/broken/flush.log
	@grep -Eq '^scan flush: chain +$(SCAN_BREAK_CHAIN) .* FAIL$$' $(SCAN_DIR)/broken/flush.log
	@echo "scan flush fails on the broken copy of chain $(SCAN_BREAK_CHAIN), as it must"
