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
