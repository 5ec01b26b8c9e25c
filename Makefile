# Eudora-SCH: top-level targets

SIGNOFF_CONFIG := signoff/eudora_sch.toml
PYTHON ?= python3
THREADS ?= 8

.PHONY: ci test-model bench mutants coverage early check-floorplan signoff clean

# CI: function checks, the model's tests, the flow through global placement and the early sign-off
ci: test-model bench flow-place check-floorplan early

test-model:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function

early: flow-place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

-include flow/flow.mk

clean:
	rm -rf build/*
