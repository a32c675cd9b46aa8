# Gate-level runs of the idle power check

POPPY ?= poppy

# One bench run on a netlist: file list $(1), plusargs $(2), log $(3), cache folder $(4)
# The kit's cell models run in Poppy and not in Verilator, which evaluates their sequential
# primitives in one pass, so that a flip-flop takes the new value of another flip-flop on the
# same edge. Memories and datapath registers have no reset, so the netlist starts from random
# values in two states, as in sign-off's random starts. From X the MAC and grant ports stay
# unknown and the workload fails.
define run_gate_simulation
	$(POPPY) sim --timescale 1ns/1ps --top utx_tb -nospecify --seed $(POWER_SEED) \
	  --two-state=random:$(POWER_SEED) --two-state-module utx \
	  --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --cache $(4) -f $(1) $(2) > $(3) 2>&1
endef
