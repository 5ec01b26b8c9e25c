FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
CHECK_STAGE ?= 6_final
CHECKS_BUILD ?= build/checks
CHECK_PYTHON = python3
CHECK_ODB_PYTHON = $(OPENROAD) -no_splash -python -no_init -exit -threads 1
OPENROAD_NOISE = -e '^\[INFO' -e '^swig/python detected a memory leak'

.PHONY: own-checks own-checks-layout own-checks-cases

# OWN CHECKS
# All of them run, and the target fails if any of them does.
own-checks:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(CHECK_PYTHON) scripts/check_reset_x.py --work $(CHECKS_BUILD)/reset_x || status=1; \
	$(CHECK_PYTHON) scripts/check_ahb_reset_edge.py --work $(CHECKS_BUILD)/ahb_reset_edge || status=1; \
	$(MAKE) --no-print-directory own-checks-layout || status=1; \
	exit $$status

own-checks-layout:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(CHECK_ODB_PYTHON) scripts/check_layout_figures.py $(FLOW_BUILD)/$(CHECK_STAGE).odb \
	  > $(CHECKS_BUILD)/layout_figures.log 2>&1 || status=1; \
	grep -v $(OPENROAD_NOISE) $(CHECKS_BUILD)/layout_figures.log; \
	$(CHECK_PYTHON) scripts/check_clock_spread.py $(FLOW_BUILD)/$(CHECK_STAGE)_clock.rpt || status=1; \
	exit $$status

# BAD INPUTS
# Each check must fail on its case, and for the reason that the case was made for.
define expect_failure
	@if $(2) > $(CHECKS_BUILD)/case_$(1).log 2>&1; then \
	  echo "FAIL the check passed tests/cases/$(1)"; exit 1; fi
	@for reason in $(3); do \
	  grep -q -F -- "$$reason" $(CHECKS_BUILD)/case_$(1).log || \
	  { echo "FAIL tests/cases/$(1) failed without \"$$reason\":"; grep FAIL $(CHECKS_BUILD)/case_$(1).log; exit 1; }; \
	done
	@echo "tests/cases/$(1) is rejected as expected"
endef

CASE_RESET_X = $(CHECK_PYTHON) scripts/check_reset_x.py --work $(CHECKS_BUILD)/reset_x_case --replace tests/cases/reset_x/sch_completion.sv
CASE_AHB_RESET_EDGE = $(CHECK_PYTHON) scripts/check_ahb_reset_edge.py --work $(CHECKS_BUILD)/ahb_reset_edge_case --replace tests/cases/ahb_reset_edge/sch_ahb.sv
CASE_LAYOUT = $(CHECK_ODB_PYTHON) scripts/check_layout_figures.py tests/cases
CASE_CLOCK = $(CHECK_PYTHON) scripts/check_clock_spread.py tests/cases

own-checks-cases:
	@mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,reset_x,$(CASE_RESET_X),"FAIL cpl_ready is x")
	$(call expect_failure,ahb_reset_edge,$(CASE_AHB_RESET_EDGE),"ERROR without its first cycle (hreadyout low)" "TICK_DIV took 0x0321 0 times")
	$(call expect_failure,slvt_heavy,$(CASE_LAYOUT)/slvt_heavy/eudora_sch.def,"FAIL SLVT share 75.0% of 8 cells is over 32.0%")
	$(call expect_failure,utilization_over,$(CASE_LAYOUT)/utilization_over/eudora_sch.def,"FAIL utilization 77.5% is over 70.0%")
	$(call expect_failure,clock_insertion_over,$(CASE_CLOCK)/clock_insertion_over/4_1_cts_clock.rpt,"FAIL insertion delay of clk at ss is 318.4 ps")
	$(call expect_failure,clock_report_truncated,$(CASE_CLOCK)/clock_report_truncated/4_1_cts_clock.rpt,"FAIL line 7 is not understood" "FAIL no INSERTION DELAY rows")
	$(call expect_failure,eco_wires_changed,ECO_WIRES_BEFORE=tests/cases/eco_wires_changed/5_2_route_wires.txt ECO_WIRES_AFTER=tests/cases/eco_wires_changed/5_3_eco_wires.txt ECO_WIRES_ALLOWED=tests/cases/eco_wires_changed/5_3_eco_nets.txt tclsh flow/eco_wires.tcl,"FAIL wires of net8895 changed" "FAIL net net57002 is new")
	$(call expect_failure,eco_wires_truncated,ECO_WIRES_BEFORE=tests/cases/eco_wires_truncated/5_2_route_wires.txt ECO_WIRES_AFTER=tests/cases/eco_wires_truncated/5_3_eco_wires.txt ECO_WIRES_ALLOWED=tests/cases/eco_wires_truncated/5_3_eco_nets.txt tclsh flow/eco_wires.tcl,"FAIL line not understood")
