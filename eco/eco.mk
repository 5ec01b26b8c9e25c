ECO_BUILD ?= build/eco
FROZEN_BUILD ?= build/flow
FROZEN_ODB ?= $(FROZEN_BUILD)/6_final.odb
FROZEN_SYNTH ?= $(FROZEN_BUILD)/1_synth.v
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_THREADS ?= 4
# Python packages that make installed (Makefile, python-packages)
PIP_TARGET ?= $(abspath build/python)
# The largest cone copy that the ECO layout takes on. Run 08's trial copied 5,500 cells (9,266
# nets to route), and the incremental global route crashed after an hour; a patch that size
# is a new layout of the units it touches, not an ECO.
ECO_MAX_PATCH_CELLS ?= 3000

T := $(ECO_BUILD)/tree
E := $(ECO_BUILD)/flow
SIGN = python3 flow/signature.py
RUN_TCL = FLOW_BUILD=$(E) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS)
RUN_PYTHON = FLOW_BUILD=$(E) PYTHONPATH=flow $(OPENROAD) -python -no_init -threads $(FLOW_THREADS)
# Appends the digests of a stage's output to its log (flow/digest.py)
DIGEST = DIGEST_FILES="$@" $(OPENROAD) -python -no_init flow/digest.py > $@.digest 2>&1 && grep "^digest" $@.digest >> $(basename $@).log \
  || (tail -5 $@.digest; rm -f $@; exit 1)
ECO_PATCHES := $(wildcard eco/doc.patch eco/model.patch eco/rtl.patch eco/bench.patch)
# runs/ is left out: sign-off's --record rewrites runs/signoff.csv, which would otherwise
# rebuild the whole ECO after every frozen sign-off.
TREE_FILES = $(shell find . \( -path ./build -o -path ./.git -o -path ./runs -o -name __pycache__ -o -name .pytest_cache \) -prune \
  -o -type f -print | LC_ALL=C sort)
ROUTE_SETTINGS = flow/config/common.tcl flow/config/route.tcl flow/config/place.tcl flow/config/cts.tcl \
  flow/config/scan.tcl flow/config/scan_chains.tcl flow/config/floorplan.tcl
export FLOW_THREADS

.PHONY: eco-tree eco-synth eco-cones eco-patch eco-route eco-fix eco-final eco-report eco-clock eco-clean FORCE

eco-tree: $(T)/.patched
eco-synth: $(E)/1_synth.v
eco-cones: $(E)/eco_1_cones.json
eco-patch: $(E)/5_3_patch.odb
eco-route: $(E)/5_3_eco.odb
eco-fix: $(E)/5_3_fix.odb
eco-final: $(E)/6_final.gds
eco-report: $(E)/eco_report.rpt
eco-clock: $(E)/6_final_clock.rpt

# SIGNATURES
$(ECO_BUILD)/tree.sig: FORCE
	@$(SIGN) $@ $(TREE_FILES)
$(E)/1_synth.sig: $(ECO_BUILD)/tree.sig FORCE
	@$(SIGN) $@ $<
# From the cones on, a stage's signature takes the contents of the stage before's
# results, not its signature, so that a change of a file that synthesis reads but
# that leaves its netlist as it was (a note, a script of a later stage) reruns
# synthesis and the cones only, and not the patch.
$(E)/eco_1_cones.sig: $(E)/1_synth.v FORCE
	@$(SIGN) $@ $< $(FROZEN_SYNTH) $(FROZEN_BUILD)/6_final.v eco/flow/cones.py eco/flow/flatten.tcl \
	  ECO_MAX_PATCH_CELLS=$(ECO_MAX_PATCH_CELLS)
$(E)/5_3_patch.sig: $(E)/eco_1_cones.json FORCE
	@$(SIGN) $@ $< $(E)/1_synth.v $(FROZEN_ODB) eco/flow/patch.py eco/flow/legalize.tcl eco/flow/place_route.tcl \
	  eco/flow/changes.tcl eco/flow/config.tcl eco/flow/route.tcl flow/settings.py flow/eco_route.tcl flow/eco_wires.tcl \
	  $(ROUTE_SETTINGS) constraints/eudora_sch_func.sdc
$(E)/5_3_eco.sig: $(E)/5_3_patch.sig FORCE
	@$(SIGN) $@ $< eco/flow/extract.tcl eco/flow/repair_route.tcl eco/flow/defer_route.tcl eco/flow/detail_route.tcl eco/flow/vt_swap.tcl eco/flow/load_extracted.tcl eco/flow/changes.tcl eco/flow/config.tcl eco/flow/route.tcl flow/eco_route.tcl \
	  flow/eco_wires.tcl flow/load.tcl $(ROUTE_SETTINGS) constraints/eudora_sch_func.sdc
$(E)/5_3_fix.sig: $(E)/5_3_eco.sig FORCE
	@$(SIGN) $@ $< eco/flow/fix_route.tcl eco/flow/defer_route.tcl eco/flow/legalize.tcl eco/flow/extract.tcl eco/flow/detail_route.tcl eco/flow/vt_swap.tcl \
	  eco/flow/load_extracted.tcl \
	  eco/flow/changes.tcl eco/flow/config.tcl eco/flow/route.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/load.tcl \
	  $(ROUTE_SETTINGS) constraints/eudora_sch_func.sdc
$(E)/5_4_fill.sig: $(E)/5_3_fix.sig FORCE
	@$(SIGN) $@ $< flow/fill.tcl
$(E)/6_final.sig: $(E)/5_4_fill.sig FORCE
	@$(SIGN) $@ $< flow/final.tcl flow/load.tcl flow/report.tcl
$(E)/eco_report.sig: $(E)/6_final.sig FORCE
	@$(SIGN) $@ $< eco/flow/report.tcl eco/flow/changes.tcl

# PATCHED TREE
# The repository without its build and history, with the late change's
# patches applied in the order doc, model, rtl, bench.
$(T)/.patched: $(ECO_BUILD)/tree.sig
	rm -rf $(T)
	mkdir -p $(T)
	rsync -a --exclude /build --exclude /.git ./ $(T)/
	for patch in $(ECO_PATCHES); do patch -s -d $(T) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The frozen flow's script and settings, run inside the patched tree, with the arrays
# that the frozen netlist keeps word-wide kept so (eco/flow/synth.tcl).
$(E)/1_synth.v: $(E)/1_synth.sig | $(T)/.patched
	mkdir -p $(E)
	cd $(T) && FLOW_BUILD=$(abspath $(E)) \
	  DESIGN_FILES="$$(python3 -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("design.json"))["files"] for f in glob.glob(p))))')" \
	  $(YOSYS) -c eco/flow/synth.tcl > $(abspath $(E))/1_synth.log 2>&1 || (tail -20 $(abspath $(E))/1_synth.log; exit 1)

# CONES
# Both netlists are flattened to JSON, the frozen one in a folder of its own.
$(E)/eco_1_cones.json: $(E)/eco_1_cones.sig | $(E)/1_synth.v
	mkdir -p $(E)/frozen
	cp $(FROZEN_SYNTH) $(E)/frozen/1_synth.v
	ECO_NETLIST=$(E)/frozen/1_synth.v $(YOSYS) -q -c eco/flow/flatten.tcl > $(E)/eco_1_flatten.log 2>&1
	ECO_NETLIST=$(E)/1_synth.v $(YOSYS) -q -c eco/flow/flatten.tcl >> $(E)/eco_1_flatten.log 2>&1
	PYTHONPATH=$(PIP_TARGET) python3 eco/flow/cones.py --frozen $(E)/frozen/1_synth.json --patched $(E)/1_synth.json \
	  --units $(E)/frozen/1_synth.v $(E)/1_synth.v --layout $(FROZEN_BUILD)/6_final.v \
	  --liberty $$(cat $(E)/1_synth_liberty.txt) --out $@ --report $(E)/eco_1_cones.rpt \
	  --max-cells $(ECO_MAX_PATCH_CELLS)

# PATCH, PLACEMENT AND ROUTE
# One session, since the incremental global route must see every edit.
$(E)/5_3_patch.odb: $(E)/5_3_patch.sig | $(E)/eco_1_cones.json
	ECO_FROZEN=$(FROZEN_ODB) $(RUN_PYTHON) eco/flow/patch.py > $(E)/5_3_patch.log 2>&1 || (tail -20 $(E)/5_3_patch.log; exit 1)
	cp $(E)/eco_cells.txt $(E)/eco_patch_cells.txt
	cp $(E)/eco_nets.txt $(E)/eco_patch_nets.txt
	$(DIGEST)

# REPAIR ON THE ROUTED PATCH
# Extracted, repaired, and the touched nets routed again (the detailed route in sessions of
# its own, eco/flow/detail_route.tcl); then extracted again,
# and the last setup misses taken by LVT to SLVT swaps, which change no wire.
$(E)/5_3_eco.odb: $(E)/5_3_eco.sig | $(E)/5_3_patch.odb
	ECO_EXTRACT_STAGE=5_3_patch $(RUN_TCL) eco/flow/extract.tcl > $(E)/5_3_patch_extract.log 2>&1 || (tail -20 $(E)/5_3_patch_extract.log; exit 1)
	$(RUN_TCL) eco/flow/repair_route.tcl > $(E)/5_3_eco.log 2>&1 || (tail -20 $(E)/5_3_eco.log; exit 1)
	# The detailed route: each attempt a new session from 5_3_pre_detail.odb; an attempt that
	# stopped on DRT-1231 has added a line to eco_route_retry.txt, and only then is there another.
	rm -f $(E)/eco_route_retry.txt
	attempt=1; \
	until $(RUN_TCL) eco/flow/detail_route.tcl > $(E)/5_3_route_$$attempt.log 2>&1; do \
	  tail -20 $(E)/5_3_route_$$attempt.log; \
	  [ -f $(E)/eco_route_retry.txt ] && [ $$(wc -l < $(E)/eco_route_retry.txt) -eq $$attempt ] || exit 1; \
	  attempt=$$((attempt + 1)); \
	done
	ECO_EXTRACT_STAGE=5_3_repair $(RUN_TCL) eco/flow/extract.tcl > $(E)/5_3_repair_extract.log 2>&1 || (tail -20 $(E)/5_3_repair_extract.log; exit 1)
	ECO_VT_INPUT=$(E)/5_3_repair.odb ECO_VT_SPEF=$(E)/5_3_repair.spef ECO_VT_OUTPUT=$(E)/5_3_eco.odb \
	  ECO_VT_REPORT=$(E)/eco_vt_swaps.txt $(RUN_TCL) eco/flow/vt_swap.tcl > $(E)/5_3_vt_swap.log 2>&1 || (tail -20 $(E)/5_3_vt_swap.log; exit 1)
	$(DIGEST)

# LAST REPAIR ON THE EXTRACTED ROUTE
# From the Vt step's database and the extraction that it read (the swaps change no wire):
# buffers on nets still over the slew margin and hold cells at endpoints under the hold
# target (eco/flow/fix_route.tcl), in a folder of its own, fix/, where the repair round's
# route, extraction and Vt scripts run again as they are. The nets of both rounds and
# of this stage are listed in eco_final_nets.txt, which the report reads.
F := $(E)/fix
$(E)/5_3_fix.odb: $(E)/5_3_fix.sig | $(E)/5_3_eco.odb
	rm -rf $(F)
	mkdir -p $(F)
	cp $(E)/eco_nets.txt $(F)/eco_patch_nets.txt
	ECO_FIX_INPUT=$(E)/5_3_eco.odb ECO_FIX_SPEF=$(E)/5_3_repair.spef ECO_FIX_CELLS=$(E)/eco_cells.txt \
	  FLOW_BUILD=$(F) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) eco/flow/fix_route.tcl > $(E)/5_3_fix.log 2>&1 \
	  || (tail -20 $(E)/5_3_fix.log; exit 1)
	attempt=1; \
	until FLOW_BUILD=$(F) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) eco/flow/detail_route.tcl > $(E)/5_3_fix_route_$$attempt.log 2>&1; do \
	  tail -20 $(E)/5_3_fix_route_$$attempt.log; \
	  [ -f $(F)/eco_route_retry.txt ] && [ $$(wc -l < $(F)/eco_route_retry.txt) -eq $$attempt ] || exit 1; \
	  attempt=$$((attempt + 1)); \
	done
	ECO_EXTRACT_STAGE=5_3_repair FLOW_BUILD=$(F) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) eco/flow/extract.tcl \
	  > $(E)/5_3_fix_extract.log 2>&1 || (tail -20 $(E)/5_3_fix_extract.log; exit 1)
	ECO_VT_INPUT=$(F)/5_3_repair.odb ECO_VT_SPEF=$(F)/5_3_repair.spef ECO_VT_OUTPUT=$(E)/5_3_fix.odb \
	  ECO_VT_REPORT=$(E)/eco_vt_swaps_fix.txt $(RUN_TCL) eco/flow/vt_swap.tcl > $(E)/5_3_fix_vt_swap.log 2>&1 \
	  || (tail -20 $(E)/5_3_fix_vt_swap.log; exit 1)
	cp $(F)/eco_nets.txt $(E)/eco_final_nets.txt
	$(DIGEST)

# FILL, FINAL DATABASE AND GDS
$(E)/5_4_fill.odb: $(E)/5_4_fill.sig | $(E)/5_3_fix.odb
	FILL_INPUT=$(E)/5_3_fix.odb $(RUN_TCL) flow/fill.tcl > $(E)/5_4_fill.log 2>&1 || (tail -20 $(E)/5_4_fill.log; exit 1)
	$(DIGEST)

$(E)/6_final.odb: $(E)/6_final.sig | $(E)/5_4_fill.odb
	$(RUN_TCL) flow/final.tcl > $(E)/6_final.log 2>&1 || (tail -20 $(E)/6_final.log; exit 1)
	$(DIGEST)

$(E)/6_final.v $(E)/6_final.def $(E)/6_final.spef: $(E)/6_final.odb

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(E)/6_final.gds: $(E)/6_final.odb flow/stream.py
	klayout -zz -rd def_file=$(E)/6_final.def -rd gds_file=$@ -rd top=eudora_sch \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
	  -rd cell_gds="$(STREAM_GDS)" -rd black_boxes="fake.*" \
	  -r flow/stream.py > $(E)/6_final_gds.log 2>&1 || (tail -20 $(E)/6_final_gds.log; exit 1)

# CLOCK REPORT
# Insertion and spread at the port registers, for the own clock check.
$(E)/6_final_clock.rpt: $(E)/6_final.odb flow/clock_report.tcl flow/config/cts.tcl
	STAGE=6_final $(RUN_TCL) flow/clock_report.tcl > $(E)/6_final_clock.log 2>&1 || (tail -20 $(E)/6_final_clock.log; exit 1)

# REPORT
# Cells, wires, design rules and extracted timing, in a fresh session.
$(E)/eco_report.rpt: $(E)/eco_report.sig | $(E)/6_final.odb
	ECO_FROZEN=$(FROZEN_ODB) $(RUN_TCL) eco/flow/report.tcl > $(E)/eco_report.log 2>&1 || (tail -20 $(E)/eco_report.log; exit 1)

eco-clean:
	rm -rf $(T) $(E) $(ECO_BUILD)/tree.sig

FORCE:
