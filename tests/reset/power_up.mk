# Power-up reset check in Verilator
#
# Run from the project's root: make -f tests/reset/power_up.mk power-up-check

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD            ?= build
POWER_UP_DIR     ?= $(BUILD)/power_up
POWER_UP_SEEDS   ?= $(shell seq 1 512)
POWER_UP_JOBS    ?= 4
POWER_UP_BENCH   := tests/reset/power_up_tb.sv
POWER_UP_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_UP_MODELS  := $(wildcard sim/models/*.v)
POWER_UP_RTL     ?= $(POWER_UP_FILES) $(POWER_UP_MODELS)
POWER_UP_RELEASE := 4aceea0
POWER_UP_OLD_RTL := $(BUILD)/old_rtl

.PHONY: power-up-check power-up-copy power-up-check-selftest power-up-force

# Keep the file list of folder $(1) as $(2), rewriting it only when it changes
define power_up_list
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/rtl.list.new
	@cmp -s $(1)/rtl.list.new $(1)/rtl.list || mv $(1)/rtl.list.new $(1)/rtl.list
	@rm -f $(1)/rtl.list.new
endef

# Build the bench in folder $(1) on the files that its list names
# Registers and unset variables start from the run's random state.
define power_up_build
	@echo "power-up: building $(1)/power_up_tb on $$(wc -l < $(1)/rtl.list) files"
	@for file in $$(cat $(1)/rtl.list); do test -f $$file || { echo "power-up: missing $$file"; exit 1; }; done
	verilator --binary --timing -j 4 --top-module power_up_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-assign unique --x-initial unique --Mdir $(1)/obj -o power_up_tb \
	  $(POWER_UP_BENCH) $$(cat $(1)/rtl.list) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	cp $(1)/obj/power_up_tb $(1)/power_up_tb
endef

# Run every seed in folder $(1), $(POWER_UP_JOBS) at a time, and print each verdict
define power_up_run
	@echo "power-up: $(words $(POWER_UP_SEEDS)) seeds in $(1), $(POWER_UP_JOBS) at a time"
	@rm -f $(1)/seed_*.log $(1)/seed_*.rc
	@date +%s.%N > $(1)/start
	@printf '%s\n' $(POWER_UP_SEEDS) | xargs -P $(POWER_UP_JOBS) -I@ bash -c ' \
	  timeout 120 $(1)/power_up_tb +seed=@ +verilator+seed+@ +verilator+rand+reset+2 > $(1)/seed_@.log 2>&1; \
	  echo $$? > $(1)/seed_@.rc; \
	  verdict=$$(grep -E "^POWER-UP SEED @ (PASS|FAIL)" $(1)/seed_@.log | tail -1); \
	  detail=$$(grep -E "^power-up: FAIL|%Error" $(1)/seed_@.log | sed "s/^/seed @:   /"); \
	  printf "%s\n" "seed @: $${verdict:-no verdict} (exit $$(cat $(1)/seed_@.rc))" $${detail:+"$$detail"}'
	@printf 'power-up: %.2f s for $(words $(POWER_UP_SEEDS)) seeds\n' $$(echo "$$(date +%s.%N) - $$(cat $(1)/start)" | bc)
endef

# Tabulate folder $(1) as seed, exit code and verdict; a seed without a verdict line fails
define power_up_totals
	@for seed in $(POWER_UP_SEEDS); do \
	  rc=$$(cat $(1)/seed_$$seed.rc 2>/dev/null || echo missing); \
	  verdict=$$(grep -E "^POWER-UP SEED $$seed (PASS|FAIL)" $(1)/seed_$$seed.log 2>/dev/null | tail -1 | cut -d' ' -f4 | tr -d :); \
	  echo "$$seed $$rc $${verdict:-none}"; \
	done > $(1)/totals
endef

power-up-force:

$(POWER_UP_DIR)/rtl/rtl.list: power-up-force
	$(call power_up_list,$(@D),$(POWER_UP_RTL))

$(POWER_UP_DIR)/rtl/power_up_tb: $(POWER_UP_DIR)/rtl/rtl.list $(POWER_UP_BENCH) $(POWER_UP_RTL)
	$(call power_up_build,$(@D))

# Check the RTL: both ready outputs stay 0 until ENABLE is written, then grant_ready rises
power-up-check: $(POWER_UP_DIR)/rtl/power_up_tb
	$(call power_up_run,$(POWER_UP_DIR)/rtl)
	$(call power_up_totals,$(POWER_UP_DIR)/rtl)
	@awk '$$2 != "0" || $$3 != "PASS" { bad++; list = list " " $$1 } \
	  END { if (NR == 0) { print "POWER-UP CHECK FAIL: no seeds"; exit 1 } \
	        if (bad) { printf "POWER-UP CHECK FAIL: %d of %d seeds (seeds%s)\n", bad, NR, list; exit 1 } \
	        printf "POWER-UP CHECK PASS: %d of %d seeds\n", NR, NR }' $(POWER_UP_DIR)/rtl/totals

# Check a copy of the RTL in folder POWER_UP_COPY, which holds the files of design.json by name
POWER_UP_COPY     ?=
POWER_UP_COPY_DIR := $(POWER_UP_DIR)/copy
POWER_UP_COPY_RTL  = $(addprefix $(POWER_UP_COPY)/,$(notdir $(POWER_UP_FILES))) $(POWER_UP_MODELS)

$(POWER_UP_COPY_DIR)/rtl.list: power-up-force
	$(if $(POWER_UP_COPY),,$(error give the folder of the RTL copy as POWER_UP_COPY))
	$(call power_up_list,$(@D),$(POWER_UP_COPY_RTL))

$(POWER_UP_COPY_DIR)/power_up_tb: $(POWER_UP_COPY_DIR)/rtl.list $(POWER_UP_BENCH) $(if $(POWER_UP_COPY),$(POWER_UP_COPY_RTL))
	$(call power_up_build,$(@D))

power-up-copy: $(POWER_UP_COPY_DIR)/power_up_tb
	$(call power_up_run,$(POWER_UP_COPY_DIR))
	$(call power_up_totals,$(POWER_UP_COPY_DIR))
	@awk '$$2 != "0" || $$3 != "PASS" { bad++; list = list " " $$1 } \
	  END { if (NR == 0) { print "POWER-UP CHECK FAIL: no seeds"; exit 1 } \
	        if (bad) { printf "POWER-UP CHECK FAIL: %d of %d seeds on %s (seeds%s)\n", bad, NR, "$(POWER_UP_COPY)", list; exit 1 } \
	        printf "POWER-UP CHECK PASS: %d of %d seeds on %s\n", NR, NR, "$(POWER_UP_COPY)" }' $(POWER_UP_COPY_DIR)/totals

# Show that the check fails on release 1.5's RTL
# Every seed must reach a verdict, and at least one must fail with a ready output up
# before the write.
$(POWER_UP_OLD_RTL)/.extracted:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "power-up: extracting the RTL of $(POWER_UP_RELEASE) into $(@D)"
	for file in $$(git ls-tree --name-only $(POWER_UP_RELEASE) rtl/ | grep '\.v$$'); do \
	  git show $(POWER_UP_RELEASE):$$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	@touch $@

power-up-check-selftest: $(POWER_UP_OLD_RTL)/.extracted
	@$(MAKE) --no-print-directory -f $(firstword $(filter %power_up.mk,$(MAKEFILE_LIST))) power-up-copy \
	  POWER_UP_COPY=$(POWER_UP_OLD_RTL) POWER_UP_COPY_DIR=$(POWER_UP_DIR)/old_rtl; rc=$$?; \
	  awk -v rc=$$rc '$$3 == "none" { none++ } $$3 == "FAIL" { fail++ } \
	    END { if (rc == 0 || NR == 0 || none || !fail) { \
	            printf "power-up: the check does not fail on the RTL of $(POWER_UP_RELEASE) (%d of %d failed, %d without a verdict)\n", fail, NR, none; exit 1 } \
	          printf "power-up: the check fails on release 1.5'"'"'s RTL in %d of %d seeds, as it must\n", fail, NR }' \
	    $(POWER_UP_DIR)/old_rtl/totals
	@grep -lE 'FAIL (grant|mac)_ready rose' $(POWER_UP_DIR)/old_rtl/seed_*.log > /dev/null \
	  || { echo "power-up: no seed on the RTL of $(POWER_UP_RELEASE) fails with a ready output up"; exit 1; }
