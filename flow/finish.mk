# STAGES AFTER PLACEMENT
.PHONY: flow-scan-chains flow-cts flow-repair flow-global-route flow-route flow-final flow-power

flow-scan-chains: $(B)/3_3_scan_chains.odb
flow-cts: $(B)/4_1_cts.odb $(B)/4_1_cts_clock.rpt
flow-repair: $(B)/4_2_repair.odb $(B)/4_2_repair_clock.rpt
flow-global-route: $(B)/5_1_global_route.odb
flow-route: $(B)/5_2_route.odb
flow-final: $(B)/6_final.gds
flow-power: $(B)/6_final_power.rpt

ROUTE_SETTINGS = flow/config/route.tcl flow/load.tcl flow/report.tcl

# SIGNATURES
$(B)/3_3_scan_chains.sig: $(B)/3_2_place_detail.sig FORCE
	@$(SIGN) $@ $< flow/scan_chains.py flow/config/scan_chains.tcl flow/config/scan.tcl
$(B)/4_1_cts.sig: $(B)/3_3_scan_chains.sig FORCE
	@$(SIGN) $@ $< flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/config/cts.tcl flow/load.tcl flow/report.tcl $(SDC) /opt/signoff/sdc.tcl \
	  flow/scan_reorder.py flow/config/scan_reorder.tcl
$(B)/4_2_repair.sig: $(B)/4_1_cts.sig FORCE
	@$(SIGN) $@ $< flow/repair.tcl flow/config/cts.tcl flow/config/place.tcl flow/load.tcl flow/report.tcl
$(B)/5_1_global_route.sig: $(B)/4_2_repair.sig FORCE
	@$(SIGN) $@ $< flow/global_route.tcl $(ROUTE_SETTINGS) flow/config/cts.tcl flow/config/place.tcl
$(B)/5_2_route.sig: $(B)/5_1_global_route.sig FORCE
	@$(SIGN) $@ $< flow/detail_route.tcl $(ROUTE_SETTINGS)
$(B)/5_3_eco.sig: $(B)/5_2_route.sig FORCE
	@$(SIGN) $@ $< flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/eco_check.tcl \
	  flow/config/place.tcl flow/config/cts.tcl $(ROUTE_SETTINGS)
$(B)/5_3_vt.sig: $(B)/5_3_eco.sig FORCE
	@$(SIGN) $@ $< eco/flow/vt_swap.tcl eco/flow/load_extracted.tcl eco/flow/config.tcl
$(B)/5_4_fill.sig: $(B)/5_3_vt.sig FORCE
	@$(SIGN) $@ $< flow/fill.tcl $(ROUTE_SETTINGS)
$(B)/6_final.sig: $(B)/5_4_fill.sig FORCE
	@$(SIGN) $@ $< flow/final.tcl flow/image.tcl flow/image.py flow/unit_map.py $(ROUTE_SETTINGS)
$(B)/6_final_power.sig: $(B)/6_final.sig FORCE
	@$(SIGN) $@ $< flow/power_grid.tcl flow/config/power.tcl

# STAGES
$(B)/3_3_scan_chains.odb: $(B)/3_3_scan_chains.sig | $(B)/3_2_place_detail.odb
	$(RUN_PYTHON) flow/scan_chains.py > $(B)/3_3_scan_chains.log 2>&1 || (tail -20 $(B)/3_3_scan_chains.log; exit 1)
	$(DIGEST)

# The chains are stitched again by clock leaf once the tree is built, so that shift paths
# stay on one leaf.
$(B)/4_1_cts.odb: $(B)/4_1_cts.sig | $(B)/3_3_scan_chains.odb
	$(RUN_TCL) flow/cts.tcl > $(B)/4_1_cts.log 2>&1 || (tail -20 $(B)/4_1_cts.log; exit 1)
	$(RUN_PYTHON) flow/scan_reorder.py > $(B)/4_1_scan_reorder.log 2>&1 || (tail -20 $(B)/4_1_scan_reorder.log; exit 1)
	$(DIGEST)

$(B)/4_1_scan_reorder.rpt: $(B)/4_1_cts.odb

# Insertion delay and the spread at the port registers
$(B)/%_clock.rpt: $(B)/%.odb flow/clock_report.tcl flow/config/cts.tcl
	STAGE=$* $(RUN_TCL) flow/clock_report.tcl > $(B)/$*_clock.log 2>&1 || (tail -20 $(B)/$*_clock.log; exit 1)

$(B)/4_2_repair.odb: $(B)/4_2_repair.sig | $(B)/4_1_cts.odb
	$(RUN_TCL) flow/repair.tcl > $(B)/4_2_repair.log 2>&1 || (tail -20 $(B)/4_2_repair.log; exit 1)
	$(DIGEST)

$(B)/5_1_global_route.odb: $(B)/5_1_global_route.sig | $(B)/4_2_repair.odb
	$(RUN_TCL) flow/global_route.tcl > $(B)/5_1_global_route.log 2>&1 || (grep -E "GRT-|overflow" $(B)/5_1_global_route.log | tail -20; exit 1)
	$(DIGEST)

# Starts only from a global route without overflow, which global_route.tcl enforces
$(B)/5_2_route.odb: $(B)/5_2_route.sig | $(B)/5_1_global_route.odb
	$(RUN_TCL) flow/detail_route.tcl > $(B)/5_2_route.log 2>&1 || (tail -20 $(B)/5_2_route.log; exit 1)
	$(DIGEST)

# Hold and setup misses of the extracted database, mended by Vt swaps and then by cells,
# with only the touched nets routed again, and checked from the written database
$(B)/5_3_eco.odb: $(B)/5_3_eco.sig | $(B)/5_2_route.odb
	$(RUN_TCL) flow/eco.tcl > $(B)/5_3_eco.log 2>&1 || (tail -20 $(B)/5_3_eco.log; exit 1)
	$(RUN_TCL) flow/eco_apply.tcl > $(B)/5_3_eco_apply.log 2>&1 || (tail -20 $(B)/5_3_eco_apply.log; exit 1)
	$(RUN_TCL) flow/eco_check.tcl > $(B)/5_3_eco_check.log 2>&1 || (rm -f $@; grep -E "FAIL|ECO" $(B)/5_3_eco_check.log | tail -20; exit 1)
	$(DIGEST)

# Setup misses left on the extracted route, by Vt swaps that change no wire. The step is the
# late change's (eco/flow/vt_swap.tcl), on the extraction that eco_check.tcl wrote.
$(B)/5_3_vt.odb: $(B)/5_3_vt.sig | $(B)/5_3_eco.odb
	ECO_VT_INPUT=$(B)/5_3_eco.odb ECO_VT_SPEF=$(B)/5_3_eco_after.spef ECO_VT_OUTPUT=$@ \
	  ECO_VT_REPORT=$(B)/5_3_vt_swaps.txt $(RUN_TCL) eco/flow/vt_swap.tcl > $(B)/5_3_vt.log 2>&1 || (tail -20 $(B)/5_3_vt.log; exit 1)
	$(DIGEST)

$(B)/5_4_fill.odb: $(B)/5_4_fill.sig | $(B)/5_3_vt.odb
	$(RUN_TCL) flow/fill.tcl > $(B)/5_4_fill.log 2>&1 || (tail -20 $(B)/5_4_fill.log; exit 1)
	$(DIGEST)

# FINAL DATABASE, DEF, NETLIST, GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(B)/6_final.odb: $(B)/6_final.sig | $(B)/5_4_fill.odb
	$(RUN_TCL) flow/final.tcl > $(B)/6_final.log 2>&1 || (tail -20 $(B)/6_final.log; exit 1)
	STAGE=6_final QT_QPA_PLATFORM=offscreen $(RUN_TCL) flow/image.tcl > $(B)/6_final_image.log 2>&1
	@test -s $(B)/6_final.png || (tail -3 $(B)/6_final_image.log; exit 1)
	$(DIGEST)

# Written with the database
$(B)/6_final.v $(B)/6_final.def: $(B)/6_final.odb

$(B)/6_final.gds: $(B)/6_final.odb $(B)/6_final_clock.rpt flow/stream.py
	klayout -zz -rd def_file=$(B)/6_final.def -rd gds_file=$@ -rd top=eudora_sch \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
	  -rd cell_gds="$(STREAM_GDS)" -rd black_boxes="fake.*" \
	  -r flow/stream.py > $(B)/6_final_gds.log 2>&1 || (tail -20 $(B)/6_final_gds.log; exit 1)

# POWER SOURCES AND DROP
$(B)/6_final_power.rpt: $(B)/6_final_power.sig | $(B)/6_final.odb
	STAGE=6_final $(RUN_TCL) flow/power_grid.tcl > $(B)/6_final_power.log 2>&1 || (tail -20 $(B)/6_final_power.log; exit 1)
