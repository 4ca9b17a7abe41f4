# ------------------------------------------------------------------
# scan_shift.mk  Scan chain check and shift simulation
# ------------------------------------------------------------------

SCAN_DIR    ?= build/scan_shift
SCAN_DEF    ?= $(RESULTS_DIR)/5_place.def
SCAN_REPORT ?= $(RESULTS_DIR)/scan_chains.rpt

$(SCAN_DIR)/placed.v: $(SCAN_DEF) $(call content,flow/scan_netlist.tcl)
	mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$@ $(LAYOUT) -exit -no_splash -log $(SCAN_DIR)/netlist.log \
	  flow/scan_netlist.tcl > /dev/null || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

.PHONY: check-scan scan-shift
check-scan: $(SCAN_DEF)
	$(PYTHON) flow/check_scan.py --def $(SCAN_DEF) --report $(SCAN_REPORT)

scan-shift: $(SCAN_DIR)/placed.v
	SIMULATE=tools/simulate_netlist.sh tests/scan/run_scan_shift.sh $< $(SCAN_REPORT) $(SCAN_DIR)
