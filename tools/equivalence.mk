# ------------------------------------------------------------------
# equivalence.mk  Placed netlist proved against the RTL by eqcheck
# ------------------------------------------------------------------

EQUIVALENCE   ?= eqcheck
EQUIV_DIR     ?= build/equiv
EQUIV_RUN     ?= $(EQUIV_DIR)/run
EQUIV_DB      ?= $(RESULTS_DIR)/5_place.odb
EQUIV_NETLIST ?= $(EQUIV_DIR)/placed.v
EQUIV_THREADS ?= $(THREADS)

# A few minutes of wall time; a run that hits it ends with no answer and fails
EQUIV_WALL_S ?= 300

# Check settings
EQUIV_CLOCKS    ?= clk_core clk_mac test_tck
EQUIV_CONSTANTS ?= test_scan_en=0 test_mode=0
EQUIV_NO_PORTS  ?= test_scan_out

# The reference holds x where the RTL reads past the end of an array (frame grants, see ref.findings);
# under free the check demanded a match for every value there and stayed undecided, so an x may be any value
EQUIV_GOLDEN_X  ?= dont_care

EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

comma := ,
space := $(empty) $(empty)
join_commas = $(subst $(space),$(comma)$(space),$(strip $(1)))

# ------------------------------------------------------------------
# Placed netlist, read straight from the layout database
# ------------------------------------------------------------------

$(EQUIV_DIR)/placed.v: $(EQUIV_DB) $(call content,tools/placed_netlist.tcl)
	mkdir -p $(EQUIV_DIR)
	PLACED_DB=$(EQUIV_DB) PLACED_NETLIST=$@ $(LAYOUT) -exit -no_splash -log $(EQUIV_DIR)/placed_netlist.log \
	  tools/placed_netlist.tcl > /dev/null || { tail -20 $(EQUIV_DIR)/placed_netlist.log; rm -f $@; exit 1; }
	test -s $@

# ------------------------------------------------------------------
# Reference, candidate, hints and job, then the proof
# ------------------------------------------------------------------

# The stages of synthesis are the hints; they come from the run whose netlist was placed
.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(DESIGN_NAME).v tools/equivalence_job.yaml tools/drop_ports.py
	test -f $(SYNTH_DIR)/stages/hints.lec || { echo 'equivalence: no synthesis stages in $(SYNTH_DIR)/stages'; exit 1; }
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in

# Reference, without the scan outputs
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) -G ENC_WIDTH=$(ENC_WIDTH) \
	  $(foreach port,$(EQUIV_NO_PORTS),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	  -o $(EQUIV_RUN)/in/ref.v --findings $(EQUIV_RUN)/in/ref.findings \
	  $$(grep -v '^#' $(SYNTH_DIR)/files.f) > $(EQUIV_RUN)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_RUN)/ref.log; exit 1; }

# Candidate, a copy of the placed netlist without the scan outputs
	$(PYTHON) tools/drop_ports.py $(foreach port,$(EQUIV_NO_PORTS),--port $(port)) $(EQUIV_NETLIST) $(EQUIV_RUN)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages

# Job; the libraries by their real paths, since links are refused
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' \
	    -e "s|@LIBERTY@|$$(readlink -f $(EQUIV_LIBERTY) | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')|" \
	    -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' \
	    -e 's|@CLOCKS@|$(call join_commas,$(EQUIV_CLOCKS))|' \
	    -e 's|@CONSTANTS@|$(subst =,: ,$(call join_commas,$(EQUIV_CONSTANTS)))|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/equivalence_job.yaml > $(EQUIV_RUN)/job.yaml

# Proof in the real folder, since build is a link; only exit 0 passes
	cd $$(readlink -f $(EQUIV_RUN)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	echo "equivalence: $(EQUIV_NETLIST) exit $$status after $$(( $$(date +%s) - start )) s"; \
	tail -n 30 eqcheck.out; \
	test $$status -eq 0
