# Hand-off views of the final layout

ifndef LAYOUT_RUN
include tools/tools.mk
endif

DESIGN_TOP   ?= utx
FLOW_BUILD   ?= build/flow
SDC_FUNC     ?= constraints/utx_func.sdc
SDC_FILES    ?= $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_CONFIG  ?= flow/config.tcl flow/read_design.tcl
FINAL_RESULT ?= $(FLOW_BUILD)/final/$(DESIGN_TOP)
VIEWS        := $(FLOW_BUILD)/views

# Parasitics to read in place of extraction, such as the sign-off's SPEF
# VIEWS_PARASITICS=placement estimates the wires of a database that is not routed yet. It
# serves only to try the views before routing and writes no SPEF.
VIEWS_SPEF       ?=
VIEWS_PARASITICS ?= extract

VIEWS_SLOW := $(VIEWS)/$(DESIGN_TOP)_slow.lib $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).spef
VIEWS_FAST := $(VIEWS)/$(DESIGN_TOP)_fast.lib
VIEWS_GDS  := $(VIEWS)/$(DESIGN_TOP).gds
VIEWS_SDC_SOURCES = $(sort $(shell sed -n 's/^[[:space:]]*source \$$sdc_dir\/\([^[:space:]]*\).*/\1/p' constraints/*.sdc constraints/*.tcl))

.PHONY: views views-lef views-lib-slow views-lib-fast views-netlist views-spef views-sdc views-gds
.DELETE_ON_ERROR:

views: views-lef views-lib-slow views-lib-fast views-netlist views-spef views-sdc views-gds

views-lef: $(VIEWS)/$(DESIGN_TOP).lef
views-lib-slow: $(VIEWS)/$(DESIGN_TOP)_slow.lib
views-lib-fast: $(VIEWS_FAST)
views-netlist: $(VIEWS)/$(DESIGN_TOP).v
views-spef: $(VIEWS)/$(DESIGN_TOP).spef
views-gds: $(VIEWS_GDS)

# Slow session: timing model, abstract, netlist and parasitics
$(VIEWS_SLOW) &: $(FINAL_RESULT).odb flow/views.tcl $(FLOW_CONFIG) $(SDC_FILES) $(VIEWS_SPEF)
	$(call run_layout,flow/views.tcl,$(VIEWS)/logs/slow.log,\
	  CORNER=slow VIEWS=$(VIEWS) DATABASE=$(FINAL_RESULT).odb SDC_FILE=$(SDC_FUNC) \
	  SPEF=$(VIEWS_SPEF) PARASITICS=$(VIEWS_PARASITICS))
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS)/$(DESIGN_TOP).spef)
	@grep '^views:' $(VIEWS)/logs/slow.log

# Fast session, on the slow session's SPEF
# The extraction rules have one model, so both corners time the same handed-off wires.
VIEWS_FAST_SPEF := $(if $(filter placement,$(VIEWS_PARASITICS)),,$(VIEWS)/$(DESIGN_TOP).spef)

$(VIEWS_FAST): $(FINAL_RESULT).odb flow/views.tcl $(FLOW_CONFIG) $(SDC_FILES) $(VIEWS_FAST_SPEF)
	$(call run_layout,flow/views.tcl,$(VIEWS)/logs/fast.log,\
	  CORNER=fast VIEWS=$(VIEWS) DATABASE=$(FINAL_RESULT).odb SDC_FILE=$(SDC_FUNC) \
	  SPEF=$(VIEWS_FAST_SPEF) PARASITICS=$(VIEWS_PARASITICS))
	@grep '^views:' $(VIEWS)/logs/fast.log

# Constraints, with the files that they source
views-sdc:
	rm -rf $(VIEWS)/sdc
	mkdir -p $(VIEWS)/sdc
	cp constraints/*.sdc $(addprefix constraints/,$(VIEWS_SDC_SOURCES)) $(VIEWS)/sdc/
	@ls $(VIEWS)/sdc

# Layout, as merged by the flow
$(VIEWS_GDS): $(FINAL_RESULT).gds
	mkdir -p $(VIEWS)
	cp $< $@
