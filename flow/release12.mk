# Release 1.2, rebuilt from its own release commit
#
# Release 1.3 keeps release 1.2's ports, pins, pin order and outline, and its pin table and clock
# tree comparison start from release 1.2's layout. This target unpacks the tree of release 1.2's
# commit into a build folder of its own, builds it to its final stage with its own make files,
# and checks the final DEF against release 1.2's sum. The git history of the checkout must hold
# the commit.

RELEASE12_COMMIT  := 95581d4d696e308d44d454075e9f9b1455c57f5f
RELEASE12_BUILD   ?= build/release-1.2
RELEASE12_SOURCE  := $(RELEASE12_BUILD)/source
RELEASE12_SUMS    := flow/release-1.2.sha256
RELEASE12_FINAL   := $(RELEASE12_SOURCE)/build/flow/final/utx
RELEASE12_CTS     := $(RELEASE12_SOURCE)/build/flow/cts/utx
RELEASE12_CHECKED := $(RELEASE12_BUILD)/release-1.2.checked

.PHONY: release-1.2 RELEASE12_FORCE

# Unpack the release's tree once; another commit here unpacks it again
$(RELEASE12_SOURCE)/commit: RELEASE12_FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE12_COMMIT)" ]; then \
	  echo "release 1.2: unpacking commit $(RELEASE12_COMMIT) into $(RELEASE12_SOURCE)"; \
	  rm -rf $(RELEASE12_SOURCE) && mkdir -p $(RELEASE12_SOURCE) && \
	  git cat-file -e $(RELEASE12_COMMIT)^{commit} \
	    || { echo "release 1.2: commit $(RELEASE12_COMMIT) is not in this checkout's history"; exit 1; }; \
	  git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_SOURCE) && echo $(RELEASE12_COMMIT) > $@; \
	fi

# Build it at the thread count that made its sum, then check the final DEF
$(RELEASE12_FINAL).def: $(RELEASE12_SOURCE)/commit
	$(MAKE) --no-print-directory -C $(RELEASE12_SOURCE) THREADS=8 final

$(RELEASE12_CHECKED): $(RELEASE12_FINAL).def $(RELEASE12_SUMS)
	@cd $(RELEASE12_SOURCE)/build && if sha256sum --check --strict $(CURDIR)/$(RELEASE12_SUMS); then \
	  echo "release 1.2 check: the final DEF matches release 1.2"; \
	else \
	  echo "RELEASE 1.2 CHECK FAIL: the final DEF in $(RELEASE12_SOURCE)/build differs from release 1.2"; exit 1; \
	fi
	cp $(RELEASE12_SUMS) $@

release-1.2: $(RELEASE12_CHECKED)

# Count release 1.2's final netlist by function against the spare group's mix
.PHONY: spare-mix
spare-mix: $(RELEASE12_CHECKED)
	python3 flow/spare_mix.py $(RELEASE12_FINAL).v
