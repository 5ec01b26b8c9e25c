# Eudora-SCH: top-level targets

SIGNOFF_CONFIG := signoff/eudora_sch.toml
PYTHON ?= python3
THREADS ?= 6

.PHONY: ci test-model function early-ci check-floorplan-ci unit-map clean

# CI: the model's tests, the function checks, and the flow through global placement with its
# own checks and the early sign-off. The function checks and the flow run side by side (make -j2).
ci: test-model function early-ci

test-model:
	$(PYTHON) -m pytest -q tests

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function

# The floorplan check needs legal placement (halos, rows), so CI goes on to detailed placement.
check-floorplan-ci: flow-ci
	$(MAKE) -f flow/flow.mk PLACE_EFFORT=ci $(FLOW_BUILD)/3_2_place_detail.odb
	CHECK_INPUT=$(FLOW_BUILD)/3_2_place_detail.odb $(RUN_TCL) scripts/check_floorplan.tcl
	$(MAKE) -f flow/flow.mk flow-check-cases

early-ci: check-floorplan-ci
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/3_2_place_detail.odb --out build/signoff/early

include flow/flow.mk

clean:
	rm -rf build/*

# Unit map of the placed design, for the run records and the README
unit-map: $(FLOW_BUILD)/3_2_place_detail.odb
	MAP_INPUT=$< MAP_OUTPUT=$(FLOW_BUILD)/3_2_place_detail_units.png $(RUN_PYTHON) flow/unit_map.py
