# Testbench runs in Verilator and in the simulator

BENCH_DIR     := $(BUILD)/bench
BENCH_RUNS    := workload idle short_bursts overlap wake core_reset pma_reset ahb_reset table grant_errors line_rate capture scan
BENCH_PERIOD  := 0.853333
BENCH_SOURCES := $(shell cat tb/bench.f)
BENCH_RTL     := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.v)) $(wildcard sim/models/*.v)

BENCH_SEED    ?= 3

# Plusargs of a run named by the shell variable run, as the sign-off gives them
bench_plusargs = +test=$$run +period_ns=$(BENCH_PERIOD)

.PHONY: bench-verilator bench-sim

$(BENCH_DIR)/verilator/Vutx_tb: tb/bench.f $(BENCH_SOURCES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j 4 --top-module utx_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(BENCH_DIR)/verilator -o Vutx_tb -f tb/bench.f $(BENCH_RTL) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Run every run and print its verdict, exit status and time
bench-verilator: $(BENCH_DIR)/verilator/Vutx_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  t0=$$(date +%s.%N); \
	  timeout 300 $< $(bench_plusargs) > $$log 2>&1; rc=$$?; \
	  t1=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-16s %-11s exit %-3s %6.2f s\n' $$run "$${verdict:-no verdict}" $$rc $$(echo "$$t1 - $$t0" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$rc = 0 ] || failed=1; \
	done; \
	echo "total $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed

# Build the bench with an envelope queue of 24 entries and run the queue case alone
# The case shows its fault only with a deep queue, so this build and run use the RTL only.
BENCH_QUEUE_DIR := $(BENCH_DIR)/queue-24

.PHONY: bench-queue-24

# The bench instantiates the design with its defaults, so this build takes a copy of the top
# whose default queue size is 24, and stops if the copy did not change.
$(BENCH_QUEUE_DIR)/utx.v: rtl/utx.v
	mkdir -p $(BENCH_QUEUE_DIR)
	sed 's/^    parameter ENV_QUEUE_BLOCKS = 9$$/    parameter ENV_QUEUE_BLOCKS = 24/' $< > $@
	@grep -q '^    parameter ENV_QUEUE_BLOCKS = 24$$' $@ || { echo "bench-queue-24: no default queue size of 9 in $<"; rm -f $@; exit 1; }

$(BENCH_QUEUE_DIR)/Vutx_tb: tb/bench.f $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_QUEUE_DIR)/utx.v
	verilator --binary --timing -j 4 --top-module utx_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -GENV_QUEUE_BLOCKS=24 -Mdir $(BENCH_QUEUE_DIR) -o Vutx_tb -f tb/bench.f \
	  $(filter-out rtl/utx.v,$(BENCH_RTL)) $(BENCH_QUEUE_DIR)/utx.v > $(BENCH_QUEUE_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_QUEUE_DIR)/build.log; exit 1; }

bench-queue-24: $(BENCH_QUEUE_DIR)/Vutx_tb
	@log=$(BENCH_QUEUE_DIR)/remainder_queue.log; t0=$$(date +%s.%N); \
	timeout 300 $< +test=line_rate +case=remainder_queue +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	t1=$$(date +%s.%N); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	printf '%-16s %-11s exit %-3s %6.2f s\n' remainder_queue "$${verdict:-no verdict}" $$rc $$(echo "$$t1 - $$t0" | bc); \
	[ "$$verdict" = "BENCH PASS" ] && [ $$rc = 0 ]

# The simulator's command line comes from run_simulation in tools/sim.mk:
# $(1) file list, $(2) top, $(3) seed, $(4) plusargs, $(5) log; it keeps the simulator's exit status
$(BENCH_DIR)/sim/files.f: tb/bench.f $(BENCH_SOURCES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/sim
	printf '%s\n' $(BENCH_RTL) $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_DIR)/sim/files.f
	$(if $(value run_simulation),,$(error run_simulation is not defined by tools/sim.mk))
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$run.log; \
	  $(call run_simulation,$<,utx_tb,$(BENCH_SEED),$(bench_plusargs),$$log); rc=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-16s %-11s exit %s\n' $$run "$${verdict:-no verdict}" $$rc; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$rc = 0 ] || failed=1; \
	done; \
	exit $$failed
