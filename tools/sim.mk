# Simulator runs of the project's own checks

POPPY ?= poppy
RESET_DIR := $(BUILD)/reset
RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_MODELS := $(wildcard sim/models/fake*.v)
KIT_CELLS := $(wildcard sim/models/*_ASAP7_75t_*.v)

.PHONY: reset-xcheck reset-xcheck-selftest

# Run the four-state reset check on the RTL
reset-xcheck:
	mkdir -p $(RESET_DIR)
	$(POPPY) sim --timescale 1ns/1ps --top reset_xcheck_tb --seed 1 \
	    tests/reset/reset_xcheck_tb.sv $(RESET_RTL) $(RESET_MODELS) $(KIT_CELLS) | tee $(RESET_DIR)/reset_xcheck.log
	grep -q '^RESET CHECK PASS' $(RESET_DIR)/reset_xcheck.log

# Show that the check fails when tx_en loses its asynchronous clear
reset-xcheck-selftest:
	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad
	cp $(RESET_RTL) $(RESET_MODELS) $(RESET_DIR)/bad/
	sed -i 's/always @(posedge clk or negedge arst_n)/always @(posedge clk)/; s/if (!arst_n)/if (1'"'"'b0)/' $(RESET_DIR)/bad/utx_gearbox.v
	! $(POPPY) sim --timescale 1ns/1ps --top reset_xcheck_tb --seed 1 \
	    tests/reset/reset_xcheck_tb.sv $(addprefix $(RESET_DIR)/bad/,$(notdir $(RESET_RTL) $(RESET_MODELS))) $(KIT_CELLS) \
	    > $(RESET_DIR)/bad/reset_xcheck.log 2>&1
	grep -q 'FAIL lane0_tx_en' $(RESET_DIR)/bad/reset_xcheck.log
	@echo "reset check fails on the broken copy, as it must"
	rm -rf $(RESET_DIR)/enabled
	mkdir -p $(RESET_DIR)/enabled
	cp $(RESET_RTL) $(RESET_MODELS) $(RESET_DIR)/enabled/
	sed -i 's/reg_enable      <= 1'"'"'b0;/reg_enable      <= 1'"'"'b1;/' $(RESET_DIR)/enabled/utx_ahb_regs.v
	! $(POPPY) sim --timescale 1ns/1ps --top reset_xcheck_tb --seed 1 \
	    tests/reset/reset_xcheck_tb.sv $(addprefix $(RESET_DIR)/enabled/,$(notdir $(RESET_RTL) $(RESET_MODELS))) $(KIT_CELLS) \
	    > $(RESET_DIR)/enabled/reset_xcheck.log 2>&1
	grep -q 'FAIL grant_ready is 1' $(RESET_DIR)/enabled/reset_xcheck.log
	@echo "reset check fails on a copy whose ENABLE resets to 1, as it must"

# Run one simulation: file list, top, seed, plusargs, log
SIMULATOR ?= $(POPPY)
define run_simulation
	$(SIMULATOR) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1
endef
