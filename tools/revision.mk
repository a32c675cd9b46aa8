# Simulator run of the metal revision read

POPPY            ?= poppy
REVISION_THREADS ?= 4

# Read the identity register: file list $(1), expected ID in hex $(2), log $(3)
# The netlist runs without delays and from X, as the other netlist runs do.
define revision_simulate
	$(POPPY) sim --timescale 1ns/1ps --top revision_read_tb -nospecify --seed 1 \
	  --threads $(REVISION_THREADS) --build-threads $(REVISION_THREADS) -f $(1) +revision_id=$(2) > $(3) 2>&1
endef
