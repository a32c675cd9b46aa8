# Release 1.3.1, rebuilt from its own release commit
#
# Release 1.3.1 was a metal-only ECO on release 1.3's routed database. Its commit holds the ECO's
# stage scripts, which later releases dropped. This target unpacks the tree of that commit into a
# build folder of its own and builds the ECO there with its own make files, on the release 1.3
# build that make release-1.3 checked in this checkout. It then checks the final DEF against
# release-131's sum and release 1.3's files with the RTL patch against the commit's RTL. The git
# history of the checkout must hold the commit.

RELEASE131_COMMIT  := 6560ee8f801f6c7007481b4ade4da6a86f7a7cf4
RELEASE131_BUILD   ?= build/release-1.3.1
RELEASE131_SOURCE  := $(RELEASE131_BUILD)/source
RELEASE131_SUMS    := eco/release-1.3.1.sha256
RELEASE131_ECO     := $(RELEASE131_SOURCE)/build/eco
RELEASE131_FINAL   := $(RELEASE131_ECO)/final/utx
RELEASE131_PATCH   := eco/rtl-1.3.1.patch
RELEASE131_BASE_RTL := eco/release-1.3
RELEASE131_PATCHED := $(RELEASE131_BUILD)/patched

# Make in the release's tree
# Command-line variables of this make reach the nested one through MAKEFLAGS, so every variable
# that the nested build reads is named here. RELEASE13_BUILD is absolute, so that the nested
# build takes this checkout's checked release 1.3 and never unpacks it in its own tree.
RELEASE131_ARGS = --no-print-directory -C $(RELEASE131_SOURCE) THREADS=8 BUILD=build \
  FLOW_BUILD=build/eco ECO_BUILD=build/eco RELEASE13_BUILD=$(abspath $(RELEASE13_BUILD))

.PHONY: release-1.3.1 release-1.3.1-build release-1.3.1-check release-1.3.1-rtl release-1.3.1-layers \
    release-1.3.1-timing entry-check-release-1.3.1 RELEASE131_FORCE

# The nested makes take turns, so that two of them never share the release's tree
release-1.3.1: release-1.3.1-check release-1.3.1-rtl .WAIT release-1.3.1-layers .WAIT release-1.3.1-timing

# Unpack the release's tree once; another commit here unpacks it again
$(RELEASE131_SOURCE)/commit: RELEASE131_FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE131_COMMIT)" ]; then \
	  echo "release 1.3.1: unpacking commit $(RELEASE131_COMMIT) into $(RELEASE131_SOURCE)"; \
	  rm -rf $(RELEASE131_SOURCE) && mkdir -p $(RELEASE131_SOURCE) && \
	  git cat-file -e $(RELEASE131_COMMIT)^{commit} \
	    || { echo "release 1.3.1: commit $(RELEASE131_COMMIT) is not in this checkout's history"; exit 1; }; \
	  git archive $(RELEASE131_COMMIT) | tar -x -C $(RELEASE131_SOURCE) && echo $(RELEASE131_COMMIT) > $@; \
	fi

# Synthesize the patched RTL and make the ECO to GDS
release-1.3.1-build: $(RELEASE131_SOURCE)/commit $(RELEASE13_CHECKED)
	$(MAKE) $(RELEASE131_ARGS) synth gds

# Compare the ECO's GDS layers with release 1.3's; none below M1 may differ
release-1.3.1-layers: release-1.3.1-build
	$(MAKE) $(RELEASE131_ARGS) gds-layers

# Check the final DEF against release-131's sum
release-1.3.1-check: release-1.3.1-build
	@cd $(RELEASE131_SOURCE)/build && if sha256sum --check --strict $(CURDIR)/$(RELEASE131_SUMS); then \
	  echo "release 1.3.1 check: the final DEF matches release 1.3.1"; \
	else \
	  echo "RELEASE 1.3.1 CHECK FAIL: the final DEF in $(RELEASE131_SOURCE)/build differs from release 1.3.1"; exit 1; \
	fi

# Apply the RTL patch to a copy of release 1.3's files, and stop unless each equals the commit's
release-1.3.1-rtl: $(RELEASE131_SOURCE)/commit
	rm -rf $(RELEASE131_PATCHED) && mkdir -p $(RELEASE131_PATCHED)/rtl
	cp $(RELEASE131_BASE_RTL)/*.v $(RELEASE131_PATCHED)/rtl/
	patch --quiet --forward -p1 -d $(RELEASE131_PATCHED) < $(RELEASE131_PATCH)
	@for file in $(RELEASE131_PATCHED)/rtl/*.v; do \
	  release=$(RELEASE131_SOURCE)/rtl/$$(basename $$file); \
	  cmp -s $$file $$release || { echo "RELEASE 1.3.1 RTL FAIL: $$file differs from $$release"; exit 1; }; \
	done
	@echo "release 1.3.1 rtl: release 1.3's files with the patch equal release 1.3.1's"

# Time the ECO's new paths and the entry latency
# Release 1.3.1 misses the entry latency bound (588.2 ps to mac_ready), a miss that it lists as
# pending, so the nested target fails. This target passes only when the script ran to its end
# and the entry latency lines are the log's only failures.
RELEASE131_TIMING_LOG := $(RELEASE131_ECO)/logs/eco_timing.log

release-1.3.1-timing: release-1.3.1-build
	rm -f $(RELEASE131_TIMING_LOG) $(RELEASE131_BUILD)/eco_timing.status
	$(MAKE) $(RELEASE131_ARGS) eco-timing; echo $$? > $(RELEASE131_BUILD)/eco_timing.status
	@test "$$(cat $(RELEASE131_BUILD)/eco_timing.status)" != 0 \
	  || { echo "RELEASE 1.3.1 TIMING FAIL: eco-timing passed, but release 1.3.1 misses the entry latency"; exit 1; }
	@test -f $(RELEASE131_TIMING_LOG) || { echo "RELEASE 1.3.1 TIMING FAIL: eco-timing wrote no log"; exit 1; }
	@faults=$$(grep -c '^ECO TIMING FAIL: ' $(RELEASE131_TIMING_LOG)); \
	  entry=$$(grep -c -E '^ECO TIMING FAIL: entry latency to (mac|grant)_ready [0-9.]+ ps, over $(subst .,\.,$(ENTRY_BOUND_PS)) ps$$' $(RELEASE131_TIMING_LOG)); \
	  grep -q "eco timing: $$faults faults" $(RELEASE131_TIMING_LOG) \
	    || { tail -5 $(RELEASE131_TIMING_LOG); echo "RELEASE 1.3.1 TIMING FAIL: eco-timing stopped before its summary"; exit 1; }; \
	  if [ "$$entry" -eq 0 ] || [ "$$entry" -ne "$$faults" ]; then \
	    grep '^ECO TIMING FAIL: ' $(RELEASE131_TIMING_LOG); \
	    echo "RELEASE 1.3.1 TIMING FAIL: $$faults faults, $$entry of them the entry latency"; exit 1; \
	  fi
	@echo "release 1.3.1 timing: every new path meets, and the entry latency alone misses, as release 1.3.1 states"

# Run this release's entry check on release 1.3.1's layout
# The check must fail there on the bound alone: every failure line but the count of faults ends
# "over <bound> ps".
RELEASE131_ENTRY_LOG   := $(RELEASE131_BUILD)/entry_check.log
RELEASE131_ENTRY_OVER  = ^ENTRY CHECK FAIL: .*over $(subst .,\.,$(ENTRY_BOUND_PS)) ps

entry-check-release-1.3.1: release-1.3.1-build
	@if $(call entry_check_run,$(RELEASE131_FINAL),$(RELEASE131_BUILD)/entry_check.tsv,$(RELEASE131_ENTRY_LOG)); then \
	  echo "entry check release 1.3.1: the check passed release 1.3.1's layout"; exit 1; fi
	@grep -E '^(entry check|ENTRY CHECK)' $(RELEASE131_ENTRY_LOG) || true
	@grep -q -E '$(RELEASE131_ENTRY_OVER)' $(RELEASE131_ENTRY_LOG) \
	  || { tail -5 $(RELEASE131_ENTRY_LOG); echo "entry check release 1.3.1: the check failed, but not on the bound"; exit 1; }
	@if grep '^ENTRY CHECK FAIL: ' $(RELEASE131_ENTRY_LOG) | grep -v -E '$(RELEASE131_ENTRY_OVER)|^ENTRY CHECK FAIL: [0-9]+ faults$$'; then \
	  echo "entry check release 1.3.1: the check failed on more than the bound"; exit 1; fi
	@echo "entry check release 1.3.1: the check fails on the entry latency over $(ENTRY_BOUND_PS) ps, as it must"
