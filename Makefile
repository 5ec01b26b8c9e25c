# Eudora-SCH: top-level targets

SIGNOFF_CONFIG := signoff/eudora_sch.toml
PYTHON ?= python3
THREADS ?= 6

.PHONY: eco-design eco-function eco-signoff ci test-model function early-ci check-floorplan-ci own-checks-ci unit-map clean signoff own-cases views

# CI: the model's tests, the function checks, and the flow through global placement with its
# own checks and the early sign-off. The function checks and the flow run side by side (make -j2).
ci: test-model function eco-function early-ci own-checks-ci

test-model:
	$(PYTHON) -m pytest -q tests

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The floorplan check needs legal placement (halos, rows), so CI goes on to detailed placement.
check-floorplan-ci: flow-ci
	$(MAKE) -f flow/flow.mk PLACE_EFFORT=ci $(FLOW_BUILD)/3_2_place_detail.odb
	CHECK_INPUT=$(FLOW_BUILD)/3_2_place_detail.odb $(RUN_TCL) scripts/check_floorplan.tcl
	$(MAKE) -f flow/flow.mk flow-check-cases

early-ci: check-floorplan-ci
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/3_2_place_detail.odb --out build/signoff/early

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk

# The four-state reset simulation on the RTL, and each own check on its bad input
own-checks-ci:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/check_reset_x.py --work $(CHECKS_BUILD)/reset_x
	$(MAKE) --no-print-directory own-checks-cases scan-flush-case

# SIGN-OFF
# The design from a clean checkout to GDS, the whole sign-off run, and the
# project's own checks. Runs outside CI. Every step runs, and the target fails
# if any of them did.
SIGNOFF_OUT := build/signoff/eudora_sch

# signoff/eudora_sch.power.toml is a copy of what flow/power_grid.tcl writes for the final
# database, and must still match it.
signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final_power.rpt
	@status=0; \
	cmp $(FLOW_BUILD)/6_final_power_sources.toml signoff/eudora_sch.power.toml || \
	  { echo "FAIL signoff/eudora_sch.power.toml differs from $(FLOW_BUILD)/6_final_power_sources.toml"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT) > build/signoff.log 2>&1 || status=1; \
	tail -1 build/signoff.log; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory own-cases || status=1; \
	echo "sign-off:      $(SIGNOFF_OUT)/report.json, log build/signoff.log"; \
	echo "own checks:    $(CHECKS_BUILD)"; \
	echo "scan flush:    $(SCAN_BUILD)/final.log"; \
	echo "layout:        $(FLOW_BUILD)/6_final.gds, $(FLOW_BUILD)/6_final.png, stage reports $(FLOW_BUILD)/*.rpt"; \
	exit $$status

# Each own check on its bad input
own-cases: own-checks-cases scan-flush-case check-floorplan-cases

check-floorplan-cases:
	@mkdir -p $(FLOW_BUILD)
	$(MAKE) -f flow/flow.mk flow-check-cases

# LATE CHANGE
# The patched copy and its function checks. The ECO layout starts from the frozen build.
ECO_DESIGN := build/eco/design.json
ECO_SIGNOFF_OUT := build/signoff/eudora_sch_eco

eco-design:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-tree
	$(PYTHON) eco/design_json.py build/eco/tree $(ECO_DESIGN)

eco-function: eco-design
	cd build/eco/tree && $(PYTHON) -m pytest -q tests
	signoff run signoff/eudora_sch_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# HAND-OFF VIEWS
# GDS, netlist, LEF abstract, Liberty and SPEF at SS, TT and FF, and SDC for each mode, in
# build/views/NAME. Every view rests on the typical-only SRAM models, so figures read from
# them are estimates.
views: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory -f flow/views.mk views-one VIEWS_NAME=eudora_sch VIEWS_INPUT=$(FLOW_BUILD) FLOW_THREADS=$(THREADS)

clean:
	rm -rf build/*

# Unit map of the placed design, for the run records and the README
unit-map: $(FLOW_BUILD)/3_2_place_detail.odb
	MAP_INPUT=$< MAP_OUTPUT=$(FLOW_BUILD)/3_2_place_detail_units.png $(RUN_PYTHON) flow/unit_map.py
