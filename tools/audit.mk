# Router runs of the clock audit

ifndef LAYOUT
include tools/tools.mk
endif

# Pin the audit to four threads, since other runs share the machine
AUDIT_THREADS ?= 4
AUDIT_RUN = $(LAYOUT) -threads $(AUDIT_THREADS) -no_init -no_splash -exit

# Clock audit that must pass: log $(1), then the variables it reads
define run_clock_audit
	mkdir -p $(dir $(1))
	$(2) $(AUDIT_RUN) flow/clock_audit.tcl > $(1) 2>&1 || { grep -E '^(FAIL|summary|CLOCK AUDIT)' $(1); tail -5 $(1); exit 1; }
	grep -E '^(summary|CLOCK AUDIT)' $(1)
endef

# Clock audit that must fail: log $(1), then the variables it reads
define run_clock_audit_failing
	mkdir -p $(dir $(1))
	if $(2) $(AUDIT_RUN) flow/clock_audit.tcl > $(1) 2>&1; then \
	  tail -5 $(1); echo "the clock audit passed a broken input"; exit 1; fi
	grep -E '^(FAIL|summary|CLOCK AUDIT)' $(1)
endef
