# Eudora-SCH: top-level targets

SIGNOFF_CONFIG := signoff/eudora_sch.toml
PYTHON ?= python3
# The release's thread count, for the flow and for sign-off. Layouts repeat only at one count.
THREADS ?= 12
FLOW_THREADS ?= $(THREADS)

.PHONY: python-packages tools tools-case eco-design eco-function eco-layout eco-layout-done eco-signoff eco-signoff-checks signoff-frozen ci test-model function early-ci check-floorplan-ci own-checks-ci unit-map clean signoff own-cases views

# CI: the tool check, the model's tests, the function checks, and the flow through global
# placement with its own checks and the early sign-off. The function checks and the flow run
# side by side (make -j2).
ci: tools test-model function eco-function early-ci own-checks-ci

test-model: python-packages
	PYTHONPATH=$(PIP_TARGET) $(PYTHON) -m pytest -q tests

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

# The four-state reset and AHB reset-edge simulations on the RTL, and each own check on its bad input
own-checks-ci:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/check_reset_x.py --work $(CHECKS_BUILD)/reset_x
	$(CHECK_PYTHON) scripts/check_ahb_reset_edge.py --work $(CHECKS_BUILD)/ahb_reset_edge
	$(MAKE) --no-print-directory own-checks-cases scan-flush-case tools-case

# SIGN-OFF
# The design from a clean checkout to GDS, the whole sign-off run, and the
# project's own checks. Runs outside CI. Every step runs, and the target fails
# if any of them did. The ECO layout is built while the frozen block is signed
# off (make -j 2): it reads only the frozen final database and netlists. The
# ECO's sign-off waits for both, since each sign-off's --record rewrites
# runs/signoff.csv.
SIGNOFF_OUT := build/signoff/eudora_sch

signoff: tools $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final_power.rpt
	@rm -f build/eco/layout.done; status=0; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-frozen eco-layout-done || status=1; \
	if [ -f build/eco/layout.done ]; then $(MAKE) --no-print-directory eco-signoff-checks || status=1; \
	else echo "FAIL the ECO layout was not built, so it was not signed off"; status=1; fi; \
	exit $$status

# signoff/eudora_sch.power.toml is a copy of what flow/power_grid.tcl writes for the final
# database, and must still match it.
signoff-frozen:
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

eco-layout-done: eco-layout
	@touch build/eco/layout.done

# PYTHON PACKAGES
# The project imports two packages from PyPI: pytest (the model's tests) and python-sat (the
# ECO flow's cone search, module pysat). Where python3 lacks one, make installs the version
# below into build/python, which the project's Python runs find through PYTHONPATH.
PIP_TARGET := $(abspath build/python)
PIP_PACKAGES := pytest:pytest==9.2.0 pysat:python-sat==1.9.dev27
python-packages:
	@mkdir -p $(PIP_TARGET); for entry in $(PIP_PACKAGES); do module=$${entry%%:*}; package=$${entry#*:}; \
	  PYTHONPATH=$(PIP_TARGET) $(PYTHON) -c "import $$module" 2> /dev/null && continue; \
	  echo "python3 lacks $$module: installing $$package into build/python"; \
	  $(PYTHON) -m pip install -q --disable-pip-version-check --root-user-action=ignore --no-cache-dir --target $(PIP_TARGET) $$package \
	    || echo "FAIL pip could not install $$package"; done

# TOOLS
# make signoff stops at once, naming each tool it calls that this machine lacks. CI runs this
# check, so a Python package that make cannot install fails CI.
REQUIRED_COMMANDS ?= signoff openroad yosys verilator iverilog vvp klayout
REQUIRED_MODULES ?= pytest pysat
tools: python-packages
	@mkdir -p build; missing=""; \
	for tool in $(REQUIRED_COMMANDS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if command -v klayout > /dev/null; then printf 'import pya\n' > build/tools_klayout.py; \
	  klayout -zz -r build/tools_klayout.py > /dev/null 2>&1 || missing="$$missing klayout-python"; fi; \
	for module in $(REQUIRED_MODULES); do PYTHONPATH=$(PIP_TARGET) $(PYTHON) -c "import $$module" 2> /dev/null || \
	  missing="$$missing $$module(python)"; done; \
	if [ -n "$$missing" ]; then echo "FAIL make signoff needs tools that are missing:$$missing"; exit 1; fi; \
	echo "tools: $(REQUIRED_COMMANDS), KLayout's Python, $(REQUIRED_MODULES) found"

# The tool check must fail, naming the tool, when one is missing.
tools-case:
	@if $(MAKE) --no-print-directory tools REQUIRED_COMMANDS="openroad no_such_tool" \
	    REQUIRED_MODULES="no_such_module" > build/tools_case.log 2>&1; then \
	  echo "FAIL the tool check passed with a tool missing"; exit 1; fi
	@grep -q "missing: no_such_tool no_such_module(python)" build/tools_case.log || \
	  { echo "FAIL the tool check failed for another reason:"; cat build/tools_case.log; exit 1; }
	@echo "tools rejects a missing tool as expected"

# Each own check on its bad input
own-cases: own-checks-cases scan-flush-case check-floorplan-cases tools-case

check-floorplan-cases:
	@mkdir -p $(FLOW_BUILD)
	$(MAKE) -f flow/flow.mk flow-check-cases

# LATE CHANGE
# The patched copy and its function checks. The ECO layout starts from the frozen build.
ECO_DESIGN := build/eco/design.json
ECO_SIGNOFF_OUT := build/signoff/eudora_sch_eco
ECO_FLOW := build/eco/flow
ECO_CHECKS := build/eco/checks

eco-design:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-tree
	$(PYTHON) eco/design_json.py build/eco/tree $(ECO_DESIGN)

# The function checks and the AHB reset-edge check need no layout. The configuration includes
# the list of frozen cells that the ECO layout removed, so an empty list stands in when no ECO
# layout has been built.
eco-function: eco-design python-packages
	cd build/eco/tree && PYTHONPATH=$(PIP_TARGET) $(PYTHON) -m pytest -q tests
	@test -f $(ECO_FLOW)/frozen_except.toml || { mkdir -p $(ECO_FLOW); \
	  printf '# No ECO layout in this build (make eco-function)\n[frozen]\nexcept = []\n' > $(ECO_FLOW)/frozen_except.toml; }
	signoff run signoff/eudora_sch_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function
	cd build/eco/tree && $(CHECK_PYTHON) scripts/check_ahb_reset_edge.py --work $(abspath $(ECO_CHECKS))/ahb_reset_edge

# The ECO layout from the frozen final database, then its sign-off and own checks.
eco-layout: eco-design python-packages $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory -f eco/eco.mk eco-final eco-report eco-clock FROZEN_BUILD=$(FLOW_BUILD) \
	  FLOW_THREADS=$(FLOW_THREADS) PIP_TARGET=$(PIP_TARGET)

eco-signoff: eco-layout
	@$(MAKE) --no-print-directory eco-signoff-checks

# The ECO's sign-off with --record and the own checks on the patched RTL and the ECO layout
eco-signoff-checks:
	@status=0; \
	signoff run signoff/eudora_sch_eco.toml -j $(THREADS) --record --out $(ECO_SIGNOFF_OUT) > build/signoff_eco.log 2>&1 || status=1; \
	tail -1 build/signoff_eco.log; \
	(cd build/eco/tree && $(CHECK_PYTHON) scripts/check_reset_x.py --work $(abspath $(ECO_CHECKS))/reset_x) || status=1; \
	(cd build/eco/tree && $(CHECK_PYTHON) scripts/check_ahb_reset_edge.py --work $(abspath $(ECO_CHECKS))/ahb_reset_edge) || status=1; \
	$(MAKE) --no-print-directory own-checks-layout FLOW_BUILD=$(ECO_FLOW) CHECKS_BUILD=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_FLOW)/6_final.v SCAN_REPORT=$(ECO_FLOW)/eco_scan_chains.rpt \
	  SCAN_BUILD=$(ECO_FLOW)/scan_flush || status=1; \
	echo "ECO sign-off:  $(ECO_SIGNOFF_OUT)/report.json, log build/signoff_eco.log"; \
	echo "ECO layout:    $(ECO_FLOW)/6_final.gds, changes $(ECO_FLOW)/eco_report.rpt"; \
	exit $$status

# HAND-OFF VIEWS
# GDS, netlist, LEF abstract, Liberty and SPEF at SS, TT and FF, and SDC for each mode, in
# build/views/NAME. Every view rests on the typical-only SRAM models, so figures read from
# them are estimates.
views: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory -f flow/views.mk views-one VIEWS_NAME=eudora_sch VIEWS_INPUT=$(FLOW_BUILD) FLOW_THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory -f flow/views.mk views-one VIEWS_NAME=eudora_sch_eco VIEWS_INPUT=$(ECO_FLOW) FLOW_THREADS=$(THREADS)

clean:
	rm -rf build/*

# Unit map of the placed design, for the run records and the README
unit-map: $(FLOW_BUILD)/3_2_place_detail.odb
	MAP_INPUT=$< MAP_OUTPUT=$(FLOW_BUILD)/3_2_place_detail_units.png $(RUN_PYTHON) flow/unit_map.py
