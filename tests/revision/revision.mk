# Metal revision wiring and read

SHELL := /bin/bash

ifeq ($(origin run_layout),undefined)
include tools/tools.mk
endif
include tools/revision.mk

FLOW_BUILD         ?= build/flow
REVISION_DIR       ?= $(FLOW_BUILD)/revision
REVISION_FOLD_BIT  ?= 2
REVISION_MOVE_BIT  ?= 1

# Netlists of the release and the ID that they read, with the metal revision in its low four bits
REVISION_NETLISTS  ?= $(FLOW_BUILD)/synth/utx.v $(FLOW_BUILD)/place/utx.v $(FLOW_BUILD)/final/utx.v
REVISION_ID        ?= 55545860

# Netlists of the base release, which keep its own ID
REVISION_BASE_NETLISTS ?= $(if $(RELEASE13_FLOW),$(RELEASE13_FLOW)/synth/utx.v $(RELEASE13_FLOW)/place/utx.v $(RELEASE13_FLOW)/final/utx.v)
REVISION_BASE_ID   ?= 55545810

# Netlist of the read, and of the selftests' edited copies
REVISION_NETLIST   ?= $(lastword $(REVISION_NETLISTS))
REVISION_SELFTEST_NETLIST ?= $(firstword $(REVISION_NETLISTS))

REVISION_SCRIPT    := python3 tests/revision/revision_netlist.py
REVISION_LEFS      := $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))
REVISION_METAL     := $$(( 0x$(REVISION_ID) & 15 ))
REVISION_BASE_METAL := $$(( 0x$(REVISION_BASE_ID) & 15 ))
REVISION_MOVED_ID  := $$(printf '%08x' $$(( 0x$(REVISION_ID) ^ (1 << $(REVISION_MOVE_BIT)) )))

# Kit cell models, with LVT and SLVT copies renamed from the RVT files
REVISION_CELL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
REVISION_RVT_CELLS := $(wildcard $(REVISION_CELL_DIR)/asap7sc7p5t_*.v $(REVISION_CELL_DIR)/empty.v)
REVISION_VT_CELLS  := $(foreach vt,L SL,$(addprefix $(REVISION_DIR)/cells/$(vt)/,$(notdir $(REVISION_RVT_CELLS))))
REVISION_MODELS    := $(REVISION_RVT_CELLS) $(REVISION_VT_CELLS) $(wildcard sim/models/fake*.v)

.PHONY: revision-check revision-check-selftest revision-read revision-read-selftest

$(REVISION_DIR)/cells/L/%.v: $(REVISION_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(REVISION_DIR)/cells/SL/%.v: $(REVISION_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Check the tie pairs of the release's netlists, then of the base's
# Every netlist is checked before the target fails, so that one failure hides no other.
revision-check:
	@test -n "$(strip $(REVISION_NETLISTS))" || { echo "revision: no netlists in REVISION_NETLISTS"; exit 1; }
	@status=0; \
	for netlist in $(REVISION_NETLISTS); do \
	  echo "revision: checking $$netlist for ID $(REVISION_ID)"; \
	  $(REVISION_SCRIPT) check $$netlist --revision $(REVISION_METAL) $(REVISION_LEFS) || status=1; \
	done; \
	for netlist in $(REVISION_BASE_NETLISTS); do \
	  echo "revision: checking the base netlist $$netlist for ID $(REVISION_BASE_ID)"; \
	  $(REVISION_SCRIPT) check $$netlist --revision $(REVISION_BASE_METAL) $(REVISION_LEFS) || status=1; \
	done; \
	$(if $(strip $(REVISION_BASE_NETLISTS)),,echo "revision: no base netlists given, the base is not checked";) \
	exit $$status

# Show that the check fails on a copy with one bit folded to a constant, and that it follows the
# expected revision on a copy with another bit's ties swapped
revision-check-selftest:
	@test -f $(REVISION_SELFTEST_NETLIST) || { echo "revision: no netlist $(REVISION_SELFTEST_NETLIST)"; exit 1; }
	rm -rf $(REVISION_DIR)/selftest
	mkdir -p $(REVISION_DIR)/selftest
	@$(REVISION_SCRIPT) fold --bit $(REVISION_FOLD_BIT) $(REVISION_SELFTEST_NETLIST) $(REVISION_DIR)/selftest/folded.v $(REVISION_LEFS)
	@if $(REVISION_SCRIPT) check $(REVISION_DIR)/selftest/folded.v --revision $(REVISION_METAL) $(REVISION_LEFS) \
	    > $(REVISION_DIR)/selftest/folded.log 2>&1; then \
	  cat $(REVISION_DIR)/selftest/folded.log; echo "revision: the check passed the folded copy"; exit 1; fi
	@grep -E '^(revision bit|REVISION CHECK)' $(REVISION_DIR)/selftest/folded.log
	@grep -q '^revision bit $(REVISION_FOLD_BIT) .*: FAIL: .* has no load' $(REVISION_DIR)/selftest/folded.log
	@grep -q '^REVISION CHECK FAIL: .* bit $(REVISION_FOLD_BIT) wrong' $(REVISION_DIR)/selftest/folded.log
	@echo "revision: the check fails on the copy with bit $(REVISION_FOLD_BIT) folded, as it must"
	@$(REVISION_SCRIPT) swap --bit $(REVISION_MOVE_BIT) $(REVISION_SELFTEST_NETLIST) $(REVISION_DIR)/selftest/swapped.v $(REVISION_LEFS)
	@if $(REVISION_SCRIPT) check $(REVISION_DIR)/selftest/swapped.v --revision $(REVISION_METAL) $(REVISION_LEFS) \
	    > $(REVISION_DIR)/selftest/swapped.log 2>&1; then \
	  cat $(REVISION_DIR)/selftest/swapped.log; echo "revision: the check passed the swapped copy"; exit 1; fi
	@grep -E '^REVISION CHECK' $(REVISION_DIR)/selftest/swapped.log
	@grep -q '^REVISION CHECK FAIL: .* bit $(REVISION_MOVE_BIT) wrong' $(REVISION_DIR)/selftest/swapped.log
	@echo "revision: the check fails on the copy with bit $(REVISION_MOVE_BIT) swapped, as it must"
	@$(REVISION_SCRIPT) check $(REVISION_DIR)/selftest/swapped.v \
	  --revision $$(( $(REVISION_METAL) ^ (1 << $(REVISION_MOVE_BIT)) )) $(REVISION_LEFS)

# Copy the netlist with the loads of one bit moved to the other tie of its pair
define revision_move
	@test -f $(REVISION_NETLIST) || { echo "revision: no netlist $(REVISION_NETLIST)"; exit 1; }
	mkdir -p $(REVISION_DIR)/read
	@$(REVISION_SCRIPT) move --bit $(REVISION_MOVE_BIT) $(REVISION_NETLIST) $(REVISION_DIR)/read/moved.v $(REVISION_LEFS)
	@printf '%s\n' $(REVISION_MODELS) $(REVISION_NETLIST) tests/revision/revision_read_tb.sv > $(REVISION_DIR)/read/unmoved.f
	@printf '%s\n' $(REVISION_MODELS) $(REVISION_DIR)/read/moved.v tests/revision/revision_read_tb.sv > $(REVISION_DIR)/read/moved.f
endef

# Read ID from copy $(1) expecting $(2); the run must pass
define revision_read_pass
	@echo "revision: reading ID from the $(1) netlist, expecting $(2)"
	@$(call revision_simulate,$(REVISION_DIR)/read/$(1).f,$(2),$(REVISION_DIR)/read/$(1).log); \
	  status=$$?; \
	  grep -E '^(revision read|REVISION READ|FATAL|ERROR)' $(REVISION_DIR)/read/$(1).log; \
	  grep -q '^REVISION READ PASS' $(REVISION_DIR)/read/$(1).log && [ $$status -eq 0 ] \
	    || { echo "revision: the read of the $(1) netlist failed, see $(REVISION_DIR)/read/$(1).log"; exit 1; }
endef

# Read ID from the netlist and from the copy with bit $(REVISION_MOVE_BIT) moved
revision-read: $(REVISION_VT_CELLS)
	@test -n "$(REVISION_RVT_CELLS)" || { echo "revision: no cell models in $(REVISION_CELL_DIR)"; exit 1; }
	$(revision_move)
	$(call revision_read_pass,unmoved,$(REVISION_ID))
	$(call revision_read_pass,moved,$(REVISION_MOVED_ID))

# Show that the read fails when the copy with the moved bit is expected to read as before
revision-read-selftest: $(REVISION_VT_CELLS)
	@test -n "$(REVISION_RVT_CELLS)" || { echo "revision: no cell models in $(REVISION_CELL_DIR)"; exit 1; }
	$(revision_move)
	@if $(call revision_simulate,$(REVISION_DIR)/read/moved.f,$(REVISION_ID),$(REVISION_DIR)/read/moved_selftest.log); then \
	  tail -5 $(REVISION_DIR)/read/moved_selftest.log; echo "revision: the read passed the moved copy"; exit 1; fi
	@grep -E '^(revision read|REVISION READ)' $(REVISION_DIR)/read/moved_selftest.log
	@grep -q '^REVISION READ FAIL: ID reads' $(REVISION_DIR)/read/moved_selftest.log
	@echo "revision: the read fails on the moved copy against the unmoved ID, as it must"
