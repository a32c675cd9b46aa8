# Tools of the flow
#
# Synthesis is gatesyn, placement and routing laypnr, equivalence eqcheck. OpenROAD draws the
# pictures and runs the floorplan check, and the sign-off command judges the result.

SYNTHESIS   ?= gatesyn
LAYOUT      ?= laypnr
EQUIVALENCE ?= eqcheck
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
THREADS     ?= 8

ASAP7       := $(FLOW_HOME)/platforms/asap7
TECH_LEF    := $(ASAP7)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS      := fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32
MACRO_LEFS  := $(foreach m,$(MACROS),$(ASAP7)/lef/$(m).lef)
MACRO_LIBS  := $(foreach m,$(MACROS),$(ASAP7)/lib/NLDM/$(m).lib)
SLOW_LIBS   := $(foreach vt,LVT RVT SLVT,\
                 $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Synthesis: netlist, stages and reports in $(1), with parameter overrides $(2)
define run_synthesis
	mkdir -p $(1)
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_DIR=$(1) SYNTH_PARAMETERS="$(2)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" THREADS=$(THREADS) TMPDIR=/tmp \
	$(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

LAYOUT_RUN   = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -no_init -no_splash -exit

# A layout stage: script $(1), log $(2), then the variables it reads
define run_layout
	mkdir -p $(dir $(2))
	$(3) $(LAYOUT_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# OpenROAD for pictures and checks: script $(1), log $(2), then the variables it reads
define run_openroad
	mkdir -p $(dir $(2))
	$(3) $(OPENROAD_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence of the placed netlist with the RTL in folder $(1), which must be no symbolic link
# The reference has the parameter of synthesis and no scan_out, and scan_en is held at 0.
EQ_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(patsubst %,-G %,$(SYNTH_PARAMETERS)) $(patsubst %,--lib %,$(EQ_LIBS)) \
	  --remove-port scan_out --findings $(1)/inputs/findings.txt -o $(1)/inputs/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -30 $(1)/ref.log; exit 1; }
	python3 tools/strip_scan_outputs.py $(PLACE_RESULT).v $(1)/inputs/placed.v
	cp -r $(FLOW_BUILD)/synth/stages $(1)/inputs/stages
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(EQ_LIBS)))|" tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(1)/eqcheck.log
endef
comma := ,
