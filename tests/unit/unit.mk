# Unit testbenches in Verilator
#
# Run from the project's root: make -f tests/unit/unit.mk unit-grant-lockstep

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD           ?= build
LOCKSTEP_BUILD  ?= $(BUILD)/lockstep
LOCKSTEP_SEEDS  := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
LOCKSTEP_CYCLES ?= 2000000
LOCKSTEP_JOBS   ?= 4
LOCKSTEP_BENCH  := tests/unit/grant_lockstep_tb.sv
LOCKSTEP_RTL    := sim/models/ICGx2_ASAP7_75t_R.v rtl/utx_clock_gate.v rtl/utx_reset_sync.v rtl/utx_sync2.v \
                   rtl/utx_wake.v rtl/utx_grant_capacity.v rtl/utx_grant_sched.v
LOCKSTEP_BROKEN := $(LOCKSTEP_BUILD)/broken/utx_wake.v

.PHONY: unit-grant-lockstep unit-grant-lockstep-selftest

# Build the bench from the files after the folder: folder $(1)
# Unset registers start random, so the first reset must clear what the copies compare.
define lockstep_build
	@mkdir -p $(1)
	@echo "lockstep: building $(1)/grant_lockstep_tb"
	verilator --binary --timing --assert -Wno-ZERODLY --x-assign unique --x-initial unique \
	  --top-module grant_lockstep_tb $(2) $(LOCKSTEP_BENCH) --Mdir $(1)/obj -j $(LOCKSTEP_JOBS) \
	  -o grant_lockstep_tb > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	cp $(1)/obj/grant_lockstep_tb $(1)/grant_lockstep_tb
endef

# Run every seed, $(LOCKSTEP_JOBS) at a time, with the progress of each: folder $(1)
define lockstep_run
	@echo "lockstep: $(words $(LOCKSTEP_SEEDS)) seeds of $(LOCKSTEP_CYCLES) cycles, $(LOCKSTEP_JOBS) at a time"
	@rm -f $(1)/seed_*.log $(1)/seed_*.rc
	@printf '%s\n' $(LOCKSTEP_SEEDS) | xargs -P $(LOCKSTEP_JOBS) -I@ bash -c ' \
	  $(1)/grant_lockstep_tb +seed=@ +cycles=$(LOCKSTEP_CYCLES) +verilator+seed+@ +verilator+rand+reset+2 2>&1 \
	    | tee $(1)/seed_@.log | grep --line-buffered -E "^(cycle|PASS|FAIL)" | sed -u "s/^/seed @: /"; \
	  echo $${PIPESTATUS[0]} > $(1)/seed_@.rc'
endef

# Tabulate the seeds of folder $(1): seed, exit code, cycles, asleep, differences, PASS and FAIL lines
# A seed without exactly one summary gets -1 differences, and one without an exit code gets missing.
define lockstep_totals
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(1)/seed_$$seed.log; rc=$$(cat $(1)/seed_$$seed.rc 2>/dev/null || echo missing); \
	  test -f $$log || { echo "$$seed $$rc 0 0 -1 0 0"; continue; }; \
	  awk -v seed=$$seed -v rc=$$rc ' \
	    $$1 == "grant_lockstep_tb:" && $$5 == "cycles," && $$14 == "differences" { n++; c = $$4; a = $$8; d = $$13 } \
	    /^PASS$$/ { pass++ } /^FAIL$$/ { fail++ } \
	    END { if (n != 1) { c = 0; a = 0; d = -1 } print seed, rc, c, a, d, pass + 0, fail + 0 }' $$log; \
	done
endef

$(LOCKSTEP_BUILD)/good/grant_lockstep_tb: $(LOCKSTEP_RTL) $(LOCKSTEP_BENCH)
	$(call lockstep_build,$(LOCKSTEP_BUILD)/good,$(LOCKSTEP_RTL))

# Drop the grant_busy term from the grant trunk's wake
$(LOCKSTEP_BROKEN): rtl/utx_wake.v
	@mkdir -p $(@D)
	sed 's/wake_grant <= grant_valid || grant_busy || /wake_grant <= grant_valid || /' $< > $@
	@! cmp -s $< $@ || { echo "lockstep: the wake was not changed"; exit 1; }
	@! grep -q 'wake_grant <=.*grant_busy' $@ || { echo "lockstep: grant_busy is still in the wake"; exit 1; }
	@diff $< $@ || true

$(LOCKSTEP_BUILD)/broken/grant_lockstep_tb: $(filter-out rtl/utx_wake.v,$(LOCKSTEP_RTL)) $(LOCKSTEP_BROKEN) $(LOCKSTEP_BENCH)
	$(call lockstep_build,$(LOCKSTEP_BUILD)/broken,$(filter-out rtl/utx_wake.v,$(LOCKSTEP_RTL)) $(LOCKSTEP_BROKEN))

# Run the gated and the ungated grant scheduler side by side and require no difference
unit-grant-lockstep: $(LOCKSTEP_BUILD)/good/grant_lockstep_tb
	$(call lockstep_run,$(LOCKSTEP_BUILD)/good)
	@$(call lockstep_totals,$(LOCKSTEP_BUILD)/good) > $(LOCKSTEP_BUILD)/good/totals
	@awk '{ printf "seed %s: exit %s, %s cycles, %s asleep, %s differences\n", $$1, $$2, $$3, $$4, $$5 } \
	  $$2 != "0" || $$5 != "0" || $$6 != 1 || $$7 != 0 { bad++ } \
	  { c += $$3; a += $$4; if ($$5 > 0) d += $$5 } \
	  END { printf "lockstep: %d seeds, %d cycles, %d asleep (%.1f%%), %d differences, %d failed\n", \
	          NR, c, a, (c ? 100 * a / c : 0), d, bad; \
	        if (NR == 0 || bad) { print "UNIT GRANT LOCKSTEP FAIL"; exit 1 } print "UNIT GRANT LOCKSTEP PASS" }' \
	  $(LOCKSTEP_BUILD)/good/totals

# Show that the bench fails on every seed when a busy grant check no longer wakes the trunk
unit-grant-lockstep-selftest: $(LOCKSTEP_BUILD)/broken/grant_lockstep_tb
	$(call lockstep_run,$(LOCKSTEP_BUILD)/broken)
	@$(call lockstep_totals,$(LOCKSTEP_BUILD)/broken) > $(LOCKSTEP_BUILD)/broken/totals
	@echo "lockstep: first differences of seed $(firstword $(LOCKSTEP_SEEDS)) with the broken wake:"
	@grep -m 3 '^DIFF' $(LOCKSTEP_BUILD)/broken/seed_$(firstword $(LOCKSTEP_SEEDS)).log
	@grep -m 2 -A1 '^FAIL' $(LOCKSTEP_BUILD)/broken/seed_$(firstword $(LOCKSTEP_SEEDS)).log
	@awk '{ printf "seed %s: exit %s, %s differences\n", $$1, $$2, $$5 } \
	  $$2 == "0" || $$2 == "missing" || $$5 <= 0 || $$7 != 1 { passed++ } \
	  END { if (NR == 0 || passed) { printf "lockstep: %d of %d seeds did not fail on the broken wake\n", passed, NR; exit 1 } \
	        print "lockstep: every seed fails on the broken wake, as it must" }' \
	  $(LOCKSTEP_BUILD)/broken/totals

# Reset race bench: two copies of the block see the race's reset just before and just
# after one clock edge, and copies whose registers are mixed from the two must end as one
RACE_BUILD   ?= $(BUILD)/reset_race
RACE_MIXES   := 8
RACE_JOBS    ?= 4
RACE_RANDOM  ?= 16
RACE_SEED    ?= 1
RACE_RELEASE := 037169f
RACE_BENCH   := tests/unit/reset_race_tb.sv tb/utx_tb_pkg.sv
RACE_TOOLS   := tests/unit/race_registers.py tests/unit/reset_race_run.py
RACE_SOURCES := design.json $(wildcard rtl/*.v) $(wildcard sim/models/*.v)

.PHONY: unit-reset-race unit-reset-race-commit unit-reset-race-selftest

# List the registers of the tree in folder $(1), then build the bench on it in folder $(2)
define race_build
	@mkdir -p $(2)
	cd $(1) && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(abspath $(2))/files.txt
	@test -s $(2)/files.txt || { echo "reset race: no RTL files in $(1)/design.json"; exit 1; }
	@echo "reset race: listing the registers of $(1)"
	cd $(1) && yosys -q -m slang -p "read_slang $$(tr '\n' ' ' < $(abspath $(2))/files.txt) sim/models/*.v --top utx; proc; \
	  write_json $(abspath $(2))/registers.json" > $(abspath $(2))/yosys.log 2>&1 || { tail -20 $(abspath $(2))/yosys.log; exit 1; }
	python3 tests/unit/race_registers.py --netlist $(2)/registers.json --out $(2)/race_registers.svh \
	  $$(sed 's|^|$(1)/|' $(2)/files.txt) $(1)/sim/models/*.v
	@echo "reset race: building $(2)/reset_race_tb"
	verilator --binary --timing -j $(RACE_JOBS) --top-module reset_race_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial 0 --x-assign 0 --timescale 1ns/1ps -GMIXES=$(RACE_MIXES) -I$(2) --Mdir $(2)/obj -o reset_race_tb \
	  tb/utx_tb_pkg.sv tests/unit/reset_race_tb.sv $$(sed 's|^|$(1)/|' $(2)/files.txt) $(1)/sim/models/*.v \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	cp $(2)/obj/reset_race_tb $(2)/reset_race_tb
endef

# Run every race case on the bench in folder $(1)
race_run = python3 tests/unit/reset_race_run.py --bench $(1)/reset_race_tb --log-dir $(1)/runs --jobs $(RACE_JOBS) \
  --random $(RACE_RANDOM) --seed $(RACE_SEED) --mixes $(RACE_MIXES)

$(RACE_BUILD)/current/reset_race_tb: $(RACE_SOURCES) $(RACE_BENCH) $(RACE_TOOLS)
	$(call race_build,.,$(RACE_BUILD)/current)

# Take release 1.4's RTL and models from its release commit
$(RACE_BUILD)/release-1.4/tree/design.json:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RACE_RELEASE) rtl sim design.json | tar -x -C $(@D)

$(RACE_BUILD)/release-1.4/reset_race_tb: $(RACE_BUILD)/release-1.4/tree/design.json $(RACE_BENCH) $(RACE_TOOLS)
	$(call race_build,$(RACE_BUILD)/release-1.4/tree,$(RACE_BUILD)/release-1.4)

# Present the asserted pma and bus resets to the framer and the register file at the edges of the race
unit-reset-race: $(RACE_BUILD)/current/reset_race_tb
	$(call race_run,$(RACE_BUILD)/current)

# Do the same on the RTL of a commit, RACE_COMMIT, rather than on the working tree's
RACE_COMMIT ?= HEAD

unit-reset-race-commit: $(RACE_BENCH) $(RACE_TOOLS)
	rm -rf $(RACE_BUILD)/commit
	mkdir -p $(RACE_BUILD)/commit/tree
	git archive $(RACE_COMMIT) rtl sim design.json | tar -x -C $(RACE_BUILD)/commit/tree
	@echo "reset race: RTL of commit $$(git rev-parse --short $(RACE_COMMIT))"
	$(call race_build,$(RACE_BUILD)/commit/tree,$(RACE_BUILD)/commit)
	$(call race_run,$(RACE_BUILD)/commit)

# Show that the bench fails on release 1.4's RTL, in each of the three kinds of case, and runs every case
unit-reset-race-selftest: $(RACE_BUILD)/release-1.4/reset_race_tb
	set -o pipefail; ! $(call race_run,$(RACE_BUILD)/release-1.4) | tee $(RACE_BUILD)/release-1.4/summary.log
	@grep -qE '^reset race: [0-9]+ cases, [1-9][0-9]* failed, 0 not run' $(RACE_BUILD)/release-1.4/summary.log \
	  || { echo "reset race: the bench did not run every case on release 1.4, or found no failure"; exit 1; }
	@for kind in framer table control; do \
	  grep -qE "^$$kind .* FAIL$$" $(RACE_BUILD)/release-1.4/summary.log \
	    || { echo "reset race: no $$kind case fails on release 1.4"; exit 1; }; \
	done
	@echo "reset race: the bench fails on release 1.4 in framer, table and control cases, as it must"

# Register handshakes through resets, with a table port that answers after a set wait
HANDSHAKE_BUILD  ?= $(BUILD)/handshake
HANDSHAKE_BENCH  := tests/unit/handshake_tb.sv
HANDSHAKE_FILES  := rtl/utx_ahb_regs.v rtl/utx_core_regs.v rtl/utx_reset_sync.v rtl/utx_sync2.v rtl/utx_revision_tie.v \
                    sim/models/TIEHIx1_ASAP7_75t_R.v sim/models/TIELOx1_ASAP7_75t_R.v
HANDSHAKE_SEEDS  := $(shell seq 1 300)
HANDSHAKE_DELAYS := 10 36 60 100 150 200 280
HANDSHAKE_BAD    := 6e5c150

.PHONY: unit-handshake unit-handshake-selftest

# Build the bench from the files of folder $(1) into folder $(2)
define handshake_build
	@mkdir -p $(2)
	@echo "handshake: building $(2)/handshake_tb"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module handshake_tb $(HANDSHAKE_BENCH) $(addprefix $(1)/,$(HANDSHAKE_FILES)) --Mdir $(2)/obj -j 4 \
	  -o handshake_tb > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# Run the random reset seeds and the cut table writes at each wait, and count the verdicts: folder $(1)
define handshake_run
	rm -f $(1)/*.run.log; failed=0; missing=0; \
	for seed in $(HANDSHAKE_SEEDS); do \
	  $(1)/obj/handshake_tb +seed=$$seed +mode=2 +verilator+seed+$$seed +verilator+rand+reset+2 > $(1)/random_$$seed.run.log 2>&1; \
	done; \
	for delay in $(HANDSHAKE_DELAYS); do for seed in 1 2 3 4 5 6 7 8; do \
	  $(1)/obj/handshake_tb +seed=$$seed +mode=1 +delay=$$delay +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(1)/cut_$${delay}_$$seed.run.log 2>&1; \
	done; done; \
	for log in $(1)/*.run.log; do \
	  if grep -q '^RESULT seed [0-9]* mode [0-9]* PASS$$' $$log; then :; \
	  elif grep -q '^RESULT seed [0-9]* mode [0-9]* FAIL$$' $$log; then failed=$$((failed + 1)); \
	  else missing=$$((missing + 1)); fi; \
	done; \
	total=$$(ls $(1)/*.run.log | wc -l); \
	echo "handshake: $$total runs, $$failed failed, $$missing without a verdict"; \
	test $$failed = 0 && test $$missing = 0
endef

$(HANDSHAKE_BUILD)/current/obj/handshake_tb: $(HANDSHAKE_BENCH) $(HANDSHAKE_FILES)
	$(call handshake_build,.,$(HANDSHAKE_BUILD)/current)

unit-handshake: $(HANDSHAKE_BUILD)/current/obj/handshake_tb
	@$(call handshake_run,$(HANDSHAKE_BUILD)/current)

# Show that the bench fails on the form that let a cut table access answer the next request
unit-handshake-selftest: $(HANDSHAKE_BENCH)
	rm -rf $(HANDSHAKE_BUILD)/bad
	mkdir -p $(HANDSHAKE_BUILD)/bad/tree
	git archive $(HANDSHAKE_BAD) rtl sim | tar -x -C $(HANDSHAKE_BUILD)/bad/tree
	$(call handshake_build,$(HANDSHAKE_BUILD)/bad/tree,$(HANDSHAKE_BUILD)/bad)
	@set -o pipefail; ! { $(call handshake_run,$(HANDSHAKE_BUILD)/bad); } | tee $(HANDSHAKE_BUILD)/bad/summary.log
	@grep -qE '^handshake: [0-9]+ runs, [1-9][0-9]* failed, 0 without a verdict' $(HANDSHAKE_BUILD)/bad/summary.log \
	  || { echo "handshake: the bench found no failure on commit $(HANDSHAKE_BAD), or some runs had no verdict"; exit 1; }
	@echo "handshake: the bench fails on commit $(HANDSHAKE_BAD), as it must"
