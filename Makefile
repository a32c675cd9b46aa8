# Pamir-UTX build

SHELL := /bin/bash
.DEFAULT_GOAL := check
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8

-include flow/release12.mk
-include flow/release13.mk
-include flow/release131.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/release11.mk
-include tb/bench.mk
-include model/model.mk
-include tools/sim.mk
-include tests/audit/audit.mk
-include tests/occ/occ.mk
-include tests/scan/scan.mk
-include tests/power/power.mk
-include tests/unit/unit.mk
-include tests/revision/revision.mk
-include tests/reset/power_up.mk

.PHONY: check model-test signoff-function signoff-mutants signoff-coverage signoff signoff-run signoff-release signoff-views signoff-views-selftest \
    lef-check own-checks own-selftests

# Run the reference model's tests, which also regenerate the cases
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Judge the lock, the design description and the testbench
signoff-function:
	signoff run signoff/utx.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/function

# Draw mutants and run the testbench against each
signoff-mutants:
	signoff run signoff/utx.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# Measure the line and branch coverage of the testbench
signoff-coverage:
	signoff run signoff/utx.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

# Run what every landing must pass: the model's tests, the testbench, its coverage and mutants,
# the power-up check, the flow to placement with its checks, and equivalence
check: model-test signoff-function signoff-coverage signoff-mutants power-up-check ci-flow equivalence

# Build release 1.3 from its own release commit and check it against its sum, since the pin
# table and sign-off's frozen check compare this release with its layout; then lay out the RTL
# afresh to GDS, draw the pictures, run the project's own checks, record the whole sign-off run's
# figures, and judge the same layout again at the release bars; then write the hand-off views
# from the recorded run and time them, compare the abstract with release 1.3's, and break the
# recorded run's power down by group. Run it as make -k signoff, so that one failure does not
# hide the others. The sign-off command compares a release with the record, and takes no record
# from a release run, so the record comes from a run of its own first.
SIGNOFF_OUT := $(BUILD)/signoff/utx

signoff: release-1.3 pin-table-check
	$(MAKE) --no-print-directory synth gds picture own-checks signoff-run signoff-release signoff-views \
	  lef-check power-breakdown

signoff-run: $(FINAL_RESULT).gds $(SYNTH_RESULT)
	signoff run signoff/utx.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)

signoff-release: $(FINAL_RESULT).gds $(SYNTH_RESULT)
	signoff run signoff/utx.toml --release -j $(THREADS) --out $(BUILD)/signoff/utx-release

# The views take their parasitics from the recorded run, so they follow it in this order and do
# not depend on its verdict
signoff-views:
	$(MAKE) --no-print-directory views handoff-sdc-check VIEWS_SIGNOFF=$(SIGNOFF_OUT) VIEWS_SIGNOFF_RUN=0

# Show that the views' timing check fails on bad views, against the recorded run
signoff-views-selftest:
	$(MAKE) --no-print-directory handoff-sdc-check-selftest VIEWS_SIGNOFF=$(SIGNOFF_OUT) VIEWS_SIGNOFF_RUN=0

# The abstract must equal release 1.3's, whose sum run release-13 recorded
# It takes the views as signoff-views wrote them from the recorded run, so that no sign-off run
# of its own starts.
LEF_SUM := eco/release-1.3-lef.sha256

lef-check:
	$(MAKE) --no-print-directory views-lef VIEWS_SIGNOFF=$(SIGNOFF_OUT) VIEWS_SIGNOFF_RUN=0
	@if [ "$$(sha256sum < $(VIEWS)/$(DESIGN_TOP).lef | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(LEF_SUM))" ]; then \
	  echo "lef check: the abstract equals release 1.3's"; \
	else \
	  echo "LEF CHECK FAIL: $(VIEWS)/$(DESIGN_TOP).lef differs from release 1.3's abstract"; exit 1; \
	fi

# The project's own checks of the targets that sign-off does not measure
own-checks: cell-mix clock-insertion clock-audit occ-netlist-sim scan-flush idle-power reset-xcheck \
    unit-grant-lockstep unit-reset-race check-floorplan-final revision-check revision-read entry-check \
    power-up-check unit-handshake

# Show that each of them fails on a bad input, that the floorplan stops on a moved pin, and that
# the floorplan, unread register, revision, spare table and entry checks fail on bad inputs
own-selftests: cell-mix-selftest clock-insertion-selftest clock-audit-selftest occ-netlist-sim-selftest \
    scan-flush-selftest idle-power-selftest reset-xcheck-selftest unit-grant-lockstep-selftest \
    unit-reset-race-selftest \
    signoff-views-selftest power-breakdown-selftest pin-table-selftest check-floorplan-bad \
    equivalence-selftest revision-check-selftest revision-read-selftest spare-table-selftest \
    entry-check-selftest power-up-check-selftest unit-handshake-selftest
