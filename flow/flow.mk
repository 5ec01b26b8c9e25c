FLOW_BUILD ?= build/flow
DESIGN_FILES ?= $(shell python3 -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("design.json"))["files"] for f in glob.glob(p))))')
OPENROAD ?= openroad
YOSYS ?= yosys
PLACE_EFFORT ?= full
FLOW_THREADS ?= 12
export FLOW_BUILD DESIGN_FILES FLOW_THREADS

B := $(FLOW_BUILD)
PLACED_ODB := $(B)/3_2_place_detail.odb
SIGN = python3 flow/signature.py
RUN_TCL = $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS)
RUN_PYTHON = PYTHONPATH=flow $(OPENROAD) -python -no_init -threads $(FLOW_THREADS)
REPORT = STAGE=$(notdir $(basename $@)) $(RUN_TCL) flow/report_stage.tcl
# Appends the digests of a stage's output to its log (flow/digest.py); make digests lists them.
DIGEST = DIGEST_FILES="$@" $(OPENROAD) -python -no_init flow/digest.py > $@.digest 2>&1 && grep "^digest" $@.digest >> $(basename $@).log \
  || (tail -5 $@.digest; rm -f $@; exit 1)
COMMON = flow/config/common.tcl flow/flow.mk flow/signature.py
FLOORPLAN_SETTINGS = flow/config/floorplan.tcl flow/settings.py flow/report.tcl flow/regions.tcl flow/report_stage.tcl
SDC = constraints/eudora_sch_func.sdc constraints/eudora_sch_shift.sdc constraints/eudora_sch_ports.sdc

.PHONY: digests flow-synth flow-floorplan flow-place flow-place-global flow-ci flow-early flow-check flow-check-cases check-floorplan flow-clean FORCE

flow-synth: $(B)/1_synth.v
flow-floorplan: $(B)/2_6_scan.odb
flow-place-global: $(B)/3_1_place_global.odb
flow-place: $(B)/3_2_place_detail.odb

# SIGNATURES
# Each stage's signature covers its own inputs and the previous signature.
$(B)/1_synth.sig: FORCE
	@$(SIGN) $@ $(DESIGN_FILES) flow/synth.tcl flow/config/synth.tcl $(COMMON)
$(B)/2_1_floorplan.sig: $(B)/1_synth.sig FORCE
	@$(SIGN) $@ $< flow/floorplan.tcl $(FLOORPLAN_SETTINGS) $(wildcard flow/config/outline.tcl)
$(B)/2_2_macros.sig: $(B)/2_1_floorplan.sig FORCE
	@$(SIGN) $@ $< flow/macros.py
$(B)/2_3_pins.sig: $(B)/2_2_macros.sig FORCE
	@$(SIGN) $@ $< flow/pins.py
$(B)/2_4_pdn.sig: $(B)/2_3_pins.sig FORCE
	@$(SIGN) $@ $< flow/pdn.tcl flow/config/pdn.tcl
$(B)/2_5_taps.sig: $(B)/2_4_pdn.sig FORCE
	@$(SIGN) $@ $< flow/taps.tcl flow/config/taps.tcl
$(B)/2_6_scan.sig: $(B)/2_5_taps.sig FORCE
	@$(SIGN) $@ $< flow/scan.py flow/config/scan.tcl
$(B)/3_1_place_global.sig: $(B)/2_6_scan.sig FORCE
	@$(SIGN) $@ $< flow/place_global.tcl flow/load.tcl flow/config/place.tcl $(SDC) /opt/signoff/sdc.tcl PLACE_EFFORT=$(PLACE_EFFORT)
$(B)/3_2_place_detail.sig: $(B)/3_1_place_global.sig FORCE
	@$(SIGN) $@ $< flow/place_detail.tcl

# STAGES
$(B)/1_synth.v: $(B)/1_synth.sig
	$(YOSYS) -c flow/synth.tcl > $(B)/1_synth.log 2>&1 || (tail -20 $(B)/1_synth.log; exit 1)
	$(DIGEST)

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.sig | $(B)/1_synth.v
	$(RUN_TCL) flow/floorplan.tcl > $(B)/2_1_floorplan.log 2>&1 || (tail -20 $(B)/2_1_floorplan.log; exit 1)
	$(REPORT) > /dev/null
	$(DIGEST)

$(B)/2_2_macros.odb: $(B)/2_2_macros.sig | $(B)/2_1_floorplan.odb
	$(RUN_PYTHON) flow/macros.py > $(B)/2_2_macros.log 2>&1 || (tail -20 $(B)/2_2_macros.log; exit 1)
	$(DIGEST)

$(B)/2_3_pins.odb: $(B)/2_3_pins.sig | $(B)/2_2_macros.odb
	$(RUN_PYTHON) flow/pins.py > $(B)/2_3_pins.log 2>&1 || (tail -20 $(B)/2_3_pins.log; exit 1)
	$(DIGEST)

$(B)/2_4_pdn.odb: $(B)/2_4_pdn.sig | $(B)/2_3_pins.odb
	$(RUN_TCL) flow/pdn.tcl > $(B)/2_4_pdn.log 2>&1 || (tail -20 $(B)/2_4_pdn.log; exit 1)
	$(DIGEST)

$(B)/2_5_taps.odb: $(B)/2_5_taps.sig | $(B)/2_4_pdn.odb
	$(RUN_TCL) flow/taps.tcl > $(B)/2_5_taps.log 2>&1 || (tail -20 $(B)/2_5_taps.log; exit 1)
	$(DIGEST)

$(B)/2_6_scan.odb: $(B)/2_6_scan.sig | $(B)/2_5_taps.odb
	$(RUN_PYTHON) flow/scan.py > $(B)/2_6_scan.log 2>&1 || (tail -20 $(B)/2_6_scan.log; exit 1)
	$(REPORT) > /dev/null
	$(DIGEST)

$(B)/3_1_place_global.odb: $(B)/3_1_place_global.sig | $(B)/2_6_scan.odb
	PLACE_EFFORT=$(PLACE_EFFORT) $(RUN_TCL) flow/place_global.tcl > $(B)/3_1_place_global.log 2>&1 || (tail -20 $(B)/3_1_place_global.log; exit 1)
	$(DIGEST)

$(B)/3_2_place_detail.odb: $(B)/3_2_place_detail.sig | $(B)/3_1_place_global.odb
	$(RUN_TCL) flow/place_detail.tcl > $(B)/3_2_place_detail.log 2>&1 || (tail -20 $(B)/3_2_place_detail.log; exit 1)
	STAGE=3_2_place_detail QT_QPA_PLATFORM=offscreen $(RUN_TCL) flow/image.tcl > $(B)/3_2_place_detail_image.log 2>&1
	@test -s $(B)/3_2_place_detail.png || (tail -3 $(B)/3_2_place_detail_image.log; exit 1)
	$(DIGEST)

include flow/finish.mk

# The digests of every stage built so far, in stage order (flow/digest.py)
digests:
	@grep -H "^digest" $(sort $(wildcard $(B)/[1-6]_*.log)) | sed 's|^.*/||'

flow-clean:
	rm -f $(B)/*.sig $(B)/*.odb $(B)/*.rpt $(B)/*.log $(B)/*.png $(B)/1_synth.v $(B)/6_final.*

# CI
# The flow from a clean checkout through global placement, with a leaner
# timing-driven placement, then the checks. A warning that an SDC object was
# not found fails it, as does any fault from ci_checks.tcl.
flow-ci:
	$(MAKE) -f flow/flow.mk PLACE_EFFORT=ci $(B)/3_1_place_global.odb
	CHECK_INPUT=$(B)/3_1_place_global.odb $(RUN_TCL) flow/ci_checks.tcl > $(B)/ci_checks.log 2>&1; \
	  status=$$?; grep -E "FAIL|ci_checks:" $(B)/ci_checks.log; exit $$status
	@if grep -E "STA-[0-9]+.*not found" $(B)/ci_checks.log $(B)/3_1_place_global.log; then \
	  echo "FAIL a constraint matches nothing"; exit 1; fi

# SIGN-OFF, EARLY
flow-early: $(B)/3_2_place_detail.odb
	signoff run signoff/eudora_sch.toml --early $(B)/3_2_place_detail.odb

# FLOORPLAN AND SCAN TARGETS
flow-check: $(B)/3_2_place_detail.odb
	CHECK_INPUT=$(B)/3_2_place_detail.odb $(RUN_TCL) scripts/check_floorplan.tcl

check-floorplan: flow-check flow-check-cases

# The check must fail on a pin on the wrong edge, with that reason.
flow-check-cases:
	@if CHECK_INPUT=tests/cases/pin_wrong_side/eudora_sch.def $(RUN_TCL) scripts/check_floorplan.tcl \
	    > $(B)/check_case.log 2>&1; then \
	  echo "FAIL check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@grep -q "port cmd_valid is on the south edge, expected north" $(B)/check_case.log || \
	  (echo "FAIL check_floorplan failed for another reason:"; grep FAIL $(B)/check_case.log; exit 1)
	@echo "check_floorplan rejects tests/cases/pin_wrong_side as expected"
