# Release 1.3, rebuilt from its own release commit
#
# Release 1.3.1 is a metal-only ECO on release 1.3's routed database, and sign-off's frozen check
# compares the ECO with release 1.3's final DEF. This target unpacks the tree of release 1.3's
# commit into a build folder of its own, builds it to GDS with its own make files, and checks the
# final DEF against release-13's sum. A base that differs stops the ECO. The git history of the
# checkout must hold the commit.

RELEASE13_COMMIT  := 9067bbdc2d955f289f068f502f157889fe3e4b7a
RELEASE13_BUILD   ?= build/release-1.3
RELEASE13_SOURCE  := $(RELEASE13_BUILD)/source
RELEASE13_SUMS    := eco/release-1.3.sha256
RELEASE13_FLOW    := $(RELEASE13_SOURCE)/build/flow
RELEASE13_FINAL   := $(RELEASE13_FLOW)/final/utx
RELEASE13_CHECKED := $(RELEASE13_BUILD)/release-1.3.checked

.PHONY: release-1.3 RELEASE13_FORCE

# Unpack the release's tree once; another commit here unpacks it again
$(RELEASE13_SOURCE)/commit: RELEASE13_FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE13_COMMIT)" ]; then \
	  echo "release 1.3: unpacking commit $(RELEASE13_COMMIT) into $(RELEASE13_SOURCE)"; \
	  rm -rf $(RELEASE13_SOURCE) && mkdir -p $(RELEASE13_SOURCE) && \
	  git cat-file -e $(RELEASE13_COMMIT)^{commit} \
	    || { echo "release 1.3: commit $(RELEASE13_COMMIT) is not in this checkout's history"; exit 1; }; \
	  git archive $(RELEASE13_COMMIT) | tar -x -C $(RELEASE13_SOURCE) && echo $(RELEASE13_COMMIT) > $@; \
	fi

# Build it at the thread count that made its sum, in its own build folder whatever FLOW_BUILD
# this make has, then check the final DEF
$(RELEASE13_FINAL).def: $(RELEASE13_SOURCE)/commit
	$(MAKE) --no-print-directory -C $(RELEASE13_SOURCE) THREADS=8 BUILD=build FLOW_BUILD=build/flow final gds

$(RELEASE13_CHECKED): $(RELEASE13_FINAL).def $(RELEASE13_SUMS)
	@cd $(RELEASE13_SOURCE)/build && if sha256sum --check --strict $(CURDIR)/$(RELEASE13_SUMS); then \
	  echo "release 1.3 check: the final DEF matches release 1.3"; \
	else \
	  echo "RELEASE 1.3 CHECK FAIL: the final DEF in $(RELEASE13_SOURCE)/build differs from release 1.3"; exit 1; \
	fi
	cp $(RELEASE13_SUMS) $@

release-1.3: $(RELEASE13_CHECKED)
