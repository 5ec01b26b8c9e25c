# HAND-OFF VIEWS
# From a final database: GDS, netlist, LEF abstract, Liberty at each corner, SPEF, SDC for
# each mode. Build outputs only.
VIEWS_NAME ?= eudora_sch
OPENROAD ?= openroad
FLOW_THREADS ?= 6
FLOW_BUILD ?= build/flow
SDC ?= constraints/eudora_sch_func.sdc constraints/eudora_sch_shift.sdc constraints/eudora_sch_ports.sdc
VIEWS_INPUT ?= $(FLOW_BUILD)
VIEWS_OUT ?= build/views/$(VIEWS_NAME)
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
RUN_VIEW = VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_OUT=$(VIEWS_OUT) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/views.tcl

# The kit gives one set of extraction rules (rcx_patterns.rules) and no RC corners, so there is
# one SPEF, named for that set, which every Liberty corner was written with.
VIEW_SPEF = $(VIEWS_OUT)/eudora_sch_rcx_patterns.spef
VIEW_FILES = $(VIEWS_OUT)/eudora_sch.gds $(VIEWS_OUT)/eudora_sch.v $(VIEWS_OUT)/eudora_sch.lef $(VIEW_SPEF) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/eudora_sch_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/eudora_sch_$(mode).sdc)

.PHONY: views-one
views-one: $(VIEW_FILES)

$(VIEWS_OUT)/eudora_sch.gds: $(VIEWS_INPUT)/6_final.gds
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/eudora_sch.v: $(VIEWS_INPUT)/6_final.v
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEW_SPEF): $(VIEWS_INPUT)/6_final.spef
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/eudora_sch.lef: $(VIEWS_INPUT)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS_OUT)
	VIEW=lef $(RUN_VIEW) > $(VIEWS_OUT)/lef.log 2>&1 || (tail -20 $(VIEWS_OUT)/lef.log; exit 1)

$(VIEWS_OUT)/eudora_sch_%.lib: $(VIEWS_INPUT)/6_final.odb $(VIEWS_INPUT)/6_final.spef flow/views.tcl $(SDC)
	@mkdir -p $(VIEWS_OUT)
	VIEW=$* $(RUN_VIEW) > $(VIEWS_OUT)/$*.log 2>&1 || (tail -20 $(VIEWS_OUT)/$*.log; exit 1)
	@test -s $@

$(VIEWS_OUT)/eudora_sch_%.sdc: $(VIEWS_INPUT)/6_final.odb flow/views.tcl $(SDC)
	@mkdir -p $(VIEWS_OUT)
	VIEW=sdc_$* $(RUN_VIEW) > $(VIEWS_OUT)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_OUT)/sdc_$*.log; exit 1)
