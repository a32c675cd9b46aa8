# Release 1.1, rebuilt from its own release's files
#
# Release 1.1 is the ECO of release 1.0's layout. Its build takes release 1.0's versions of the
# files that it changed from eco/ and the rest from its own rtl/ and flow/, so it cannot run on
# a later release's files. This target unpacks the tree of release 1.1's commit into a build
# folder of its own, builds the base, checks it against release 1.0's sums, builds the ECO to its
# final stage there, and checks the ECO's final DEF against release 1.1's sum. Later releases
# start from that DEF. The git history of the checkout must hold the commit.

RELEASE11_COMMIT := cb166a65fec37fef1070b1932f6bd90bc133fba4
RELEASE11_BUILD  ?= build/release-1.1
RELEASE11_SOURCE := $(RELEASE11_BUILD)/source
RELEASE11_SUMS   := eco/release-1.1.sha256
RELEASE11_FINAL  := $(RELEASE11_SOURCE)/build/eco/final/$(DESIGN_TOP)
RELEASE11_CHECKED := $(RELEASE11_BUILD)/release-1.1.checked

.PHONY: release-1.1 release-1.1-check

# Unpack the release's tree once; a new commit here unpacks it again
$(RELEASE11_SOURCE)/commit: flow/release11.mk
	rm -rf $(RELEASE11_SOURCE) && mkdir -p $(RELEASE11_SOURCE)
	git cat-file -e $(RELEASE11_COMMIT)^{commit} \
	  || { echo "release 1.1: commit $(RELEASE11_COMMIT) is not in this checkout's history"; exit 1; }
	git archive $(RELEASE11_COMMIT) | tar -x -C $(RELEASE11_SOURCE)
	echo $(RELEASE11_COMMIT) > $@

# Build it with the release's own make files, at the thread count that made its sums
release-1.1: $(RELEASE11_SOURCE)/commit
	$(MAKE) --no-print-directory -C $(RELEASE11_SOURCE) THREADS=8 base-check eco-rtl
	$(MAKE) --no-print-directory -C $(RELEASE11_SOURCE) THREADS=8 FLOW_BUILD=build/eco final
	$(MAKE) --no-print-directory release-1.1-check

release-1.1-check: $(RELEASE11_CHECKED)

$(RELEASE11_CHECKED): $(RELEASE11_FINAL).def $(RELEASE11_SUMS)
	@cd $(RELEASE11_SOURCE)/build && if sha256sum --check --strict $(CURDIR)/$(RELEASE11_SUMS); then \
	  echo "release 1.1 check: the final DEF matches release 1.1"; \
	else \
	  echo "RELEASE 1.1 CHECK FAIL: the final DEF in $(RELEASE11_SOURCE)/build differs from release 1.1"; exit 1; \
	fi
	cp $(RELEASE11_SUMS) $@
