# Clock audit of a layout database

include tools/audit.mk

DATABASE  ?= $(FINAL_RESULT).odb
AUDIT_DIR ?= build/audit
SELFTEST  := $(AUDIT_DIR)/selftest

.PHONY: clock-audit clock-audit-selftest

# Audit the clock pins and clocks of $(DATABASE) in func, shift and capture
clock-audit:
	$(call run_clock_audit,$(AUDIT_DIR)/clock_audit.log,\
	  DATABASE=$(DATABASE) SDC_DIR=constraints REPORT_DIR=$(AUDIT_DIR))

# Show that the audit fails on a copy of the constraints with broken clocks
clock-audit-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/constraints
	cp constraints/*.sdc constraints/*.tcl $(SELFTEST)/constraints/
	sed -f tests/cases/clock_audit_bad.sed constraints/clocks.tcl > $(SELFTEST)/constraints/clocks.tcl
	$(call run_clock_audit_failing,$(SELFTEST)/clock_audit.log,\
	  DATABASE=$(DATABASE) SDC_DIR=$(SELFTEST)/constraints REPORT_DIR=$(SELFTEST))
	grep -q '^  wrong_clock u_ahb_regs\..* sees test_clk, expected test_clk_h' $(SELFTEST)/clock_audit.log
	grep -q '^  no_uncertainty pma_clk_occ: has no hold uncertainty' $(SELFTEST)/clock_audit.log
	grep -q '^  gate_held_open u_occ_pma\.g_trunk\[1\]' $(SELFTEST)/clock_audit.log
	grep -q '^  no_clock u_ahb_regs\.hreadyout' $(SELFTEST)/clock_audit.log
	grep -q '^CLOCK AUDIT FAIL' $(SELFTEST)/clock_audit.log
	@echo "clock audit fails on the broken copy, as it must"
