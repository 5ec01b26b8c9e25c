FLOW_BUILD ?= build/flow
PYTHON ?= python3
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_REPORT ?= $(FLOW_BUILD)/4_1_scan_reorder.rpt
SCAN_BUILD ?= $(FLOW_BUILD)/scan_flush
SCAN_CASE = tests/cases/scan_broken

.PHONY: scan-flush scan-flush-case

# SCAN SHIFT ON THE FINAL NETLIST
scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/scan_flush.py $(SCAN_NETLIST) --report $(SCAN_REPORT) --work $(SCAN_BUILD)/final \
	  > $(SCAN_BUILD)/final.log 2>&1; status=$$?; cat $(SCAN_BUILD)/final.log; exit $$status

# BROKEN CHAINS
# Chain 0 of the case is sound. Chain 1 takes one SI from chain 0, chain 2
# has an undriven SI, and chain 3 is one flop shorter than its report.
scan-flush-case:
	@mkdir -p $(SCAN_BUILD)
	@if $(PYTHON) scripts/scan_flush.py $(SCAN_CASE)/eudora_sch.v --report $(SCAN_CASE)/3_3_scan_chains.rpt \
	    --work $(SCAN_BUILD)/case > $(SCAN_BUILD)/case.log 2>&1; then \
	  cat $(SCAN_BUILD)/case.log; echo "FAIL scan_flush passed $(SCAN_CASE)"; exit 1; fi
	@for expected in \
	    '^ +0 +clk +4 +4 +4 +no +pass$$' \
	    '^ +1 +clk .* FAIL scan_out\[1\] traces back to scan_in\[0\]; wrong value at scan_out\[1\] from cycle' \
	    '^ +2 +clk .* FAIL scan_out\[2\] traces back to undriven net c2_floating; X at scan_out\[2\] from cycle 3,' \
	    '^ +3 +hclk +3 +3 +4 +no +FAIL shifts through 3 flops, traced 3, flow report 4$$'; do \
	  grep -Eq "$$expected" $(SCAN_BUILD)/case.log || { cat $(SCAN_BUILD)/case.log; \
	    echo "FAIL scan_flush gave no line matching '$$expected'"; exit 1; }; \
	done
	@echo "scan_flush rejects chains 1 to 3 of $(SCAN_CASE) as expected"
