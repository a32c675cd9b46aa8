# Functional ECO stages

# The flow's final stage and GDS then run on the ECO's build (FLOW_BUILD=ECO_BUILD)
BASE_BUILD    ?= build/base
ECO_BUILD     ?= build/eco
ECO_SYNTH     ?= $(SYNTH_RESULT)
# Prefix of the patch's cell and net names: give a later ECO of the same layout another one
ECO_PREFIX    ?= eco_

BASE_SYNTH    := $(BASE_BUILD)/synth/$(DESIGN_TOP).v
BASE_FINAL    := $(BASE_BUILD)/final/$(DESIGN_TOP)
ECO_COMPARE   := $(ECO_BUILD)/compare/patch.tcl
ECO_PATCH     := $(ECO_BUILD)/patch/$(DESIGN_TOP)
ECO_ROUTE     := $(ECO_BUILD)/route/$(DESIGN_TOP)
ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_SELFTEST  := $(ECO_BUILD)/selftest
ECO_LIB_ARGS  := $(patsubst %,--lib %,$(SLOW_LIBS)) $(patsubst %,--macro-lib %,$(MACRO_LIBS))

.PHONY: eco-compare eco-patch eco-route eco-frozen-list eco-compare-selftest

eco-compare: $(ECO_COMPARE)
eco-patch: $(ECO_PATCH).odb
eco-route: $(ECO_ROUTE).odb

# Stamp $(ECO_STAMPS)/$(1).sum over the files $(2) and the words $(4), once $(3) is built
define eco_stamp
$(ECO_STAMPS)/$(1).sum: FORCE | $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

$(eval $(call eco_stamp,eco-compare,$(BASE_SYNTH) $(BASE_BUILD)/synth/registers.tsv $(ECO_SYNTH) \
  $(dir $(ECO_SYNTH))registers.tsv flow/eco_compare.py,$(ECO_SYNTH),$(ECO_PREFIX)))
$(eval $(call eco_stamp,eco-patch,$(BASE_FINAL).odb $(ECO_COMPARE) $(SDC_FILES) $(FLOW_CONFIG) flow/eco_patch.tcl,\
  $(ECO_COMPARE) $(BASE_CHECKED)))
$(eval $(call eco_stamp,eco-route,$(ECO_PATCH).odb $(SDC_FILES) $(SCENE_CONFIG) flow/eco_route.tcl,$(ECO_PATCH).odb))

# Compare the netlists and write the patch; the new netlist goes beside it for sign-off
$(ECO_COMPARE): $(ECO_STAMPS)/eco-compare.sum
	mkdir -p $(@D) $(ECO_BUILD)/synth
	python3 flow/eco_compare.py --base $(BASE_SYNTH) --base-registers $(BASE_BUILD)/synth/registers.tsv \
	  --new $(ECO_SYNTH) --new-registers $(dir $(ECO_SYNTH))registers.tsv $(ECO_LIB_ARGS) \
	  --prefix $(ECO_PREFIX) --patch $@ --report $(@D)/report.txt > $(@D)/compare.log 2>&1 || { tail -20 $(@D)/compare.log; exit 1; }
	cp $(ECO_SYNTH) $(dir $(ECO_SYNTH))registers.tsv $(ECO_BUILD)/synth/
	grep -E '^(registers|other|patch|problems)' $(@D)/report.txt

$(ECO_PATCH).odb: $(ECO_STAMPS)/eco-patch.sum
	$(call run_layout,flow/eco_patch.tcl,$(ECO_BUILD)/logs/eco_patch.log,\
	  DATABASE=$(BASE_FINAL).odb PATCH=$(ECO_COMPARE) SDC_FUNC=$(SDC_FUNC) RESULT=$(ECO_PATCH))
	grep -E '^eco patch: size|^scan: chain' $(ECO_BUILD)/logs/eco_patch.log

$(ECO_ROUTE).odb: $(ECO_STAMPS)/eco-route.sum
	$(call run_layout,flow/eco_route.tcl,$(ECO_BUILD)/logs/eco_route.log,\
	  DATABASE=$(ECO_PATCH).odb PATCH_RESULT=$(ECO_PATCH) RESULT=$(ECO_ROUTE))
	grep -E '^(timing: detailed_route|eco route|checks)' $(ECO_BUILD)/logs/eco_route.log

# List the removed cells under the frozen check's exceptions in the sign-off configuration
# Fill is left out, since the frozen placement does not judge it. Sign-off fails a removed cell
# that the list lacks, and a listed name that matches no change.
eco-frozen-list: $(ECO_ROUTE).odb
	python3 flow/eco_frozen.py --removed $(ECO_ROUTE).removed --config signoff/utx.toml

# Show that the comparison finds nothing between the base and itself, nor in other drive
# strengths and thresholds of the same cells, and that it fails on a changed gate and on a
# netlist line that it cannot read
eco-compare-selftest:
	mkdir -p $(ECO_SELFTEST)
	python3 flow/eco_compare.py --base $(BASE_SYNTH) --base-registers $(BASE_BUILD)/synth/registers.tsv \
	  --new $(BASE_SYNTH) --new-registers $(BASE_BUILD)/synth/registers.tsv $(ECO_LIB_ARGS) --expect-same \
	  --patch $(ECO_SELFTEST)/same.tcl --report $(ECO_SELFTEST)/same.txt > $(ECO_SELFTEST)/same.log 2>&1 \
	  || { tail -5 $(ECO_SELFTEST)/same.log; echo "eco compare found changes between the base and itself"; exit 1; }
	@for case in flavour function unparsed; do \
	  sed -f tests/cases/eco_$$case.sed $(BASE_SYNTH) > $(ECO_SELFTEST)/$$case.v; \
	  python3 flow/eco_compare.py --base $(BASE_SYNTH) --base-registers $(BASE_BUILD)/synth/registers.tsv \
	    --new $(ECO_SELFTEST)/$$case.v --new-registers $(BASE_BUILD)/synth/registers.tsv $(ECO_LIB_ARGS) \
	    --expect-same --patch $(ECO_SELFTEST)/$$case.tcl --report $(ECO_SELFTEST)/$$case.txt \
	    > $(ECO_SELFTEST)/$$case.log 2>&1; \
	  echo "eco compare selftest $$case: exit $$? ($$(grep -E '^eco compare: (ERROR|[0-9])' $(ECO_SELFTEST)/$$case.log))"; \
	done
	grep -q '0 changed sinks' $(ECO_SELFTEST)/flavour.log
	grep -q 'sinks differ where none may' $(ECO_SELFTEST)/function.log
	grep -q 'unparsed netlist line' $(ECO_SELFTEST)/unparsed.log
