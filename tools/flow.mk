# ------------------------------------------------------------------
# flow.mk  Tools, synthesis and layout stages through placement
# ------------------------------------------------------------------

# Tools
SYNTHESIS ?= gatesyn
LAYOUT    ?= laypnr
VIEWER    ?= openroad
PYTHON    ?= python3
THREADS   ?= 8

# Design
DESIGN_NAME ?= cwmb
ENC_WIDTH   ?= $(shell sed -n 's/.*ENC_WIDTH_DEFAULT *= *\([0-9]*\).*/\1/p' rtl/cwmb_pkg.sv)
DESIGN_JSON ?= design.json
RTL_FILES   ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS  ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                       RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
DONT_USE_CELLS      ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Folders
SYNTH_DIR   ?= build/synth
RESULTS_DIR ?= build/flow
NETLIST     ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_SDC    ?= constraints/func.sdc
SYNTH_SDC   ?= $(FLOW_SDC)
SDC_FILES   := $(wildcard constraints/*.sdc)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The file list comes from design.json once it exists, else from rtl/ with packages first; it is rewritten only when it changes
$(SYNTH_DIR)/files.f: FORCE
	mkdir -p $(SYNTH_DIR)
	echo '# ENC_WIDTH $(ENC_WIDTH)' > $@.new
	if [ -f $(DESIGN_JSON) ]; then \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) >> $@.new; \
	else \
	  printf '%s\n' $(RTL_FILES) >> $@.new; \
	fi
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

.PHONY: FORCE
FORCE:

# Sources count by content, not by date: each has a checksum file that is rewritten only when the source changes
CHECKSUM_DIR ?= build/checksums
content = $(patsubst %,$(CHECKSUM_DIR)/%.sha256,$(1))

$(CHECKSUM_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# The sources' checksums are named from the same list as files.f, read when make starts, so that the first make
# in an empty build folder records them too; taking them from files.f, which that make had still to write, left them
# unrecorded, and the next make then redid synthesis and every layout stage although no source had changed
SYNTH_SOURCES := $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(RTL_FILES))

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(SYNTH_DIR)/files.f $(call content,tools/synth.tcl $(SDC_FILES) $(SYNTH_SOURCES))
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f SYNTH_DIR=$(SYNTH_DIR) ENC_WIDTH=$(ENC_WIDTH) \
	SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	$(SYNTHESIS) counts --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(SRAM_MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	  --top $(DESIGN_NAME) -o $(SYNTH_DIR)/cell_counts.rpt $@

synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

# ------------------------------------------------------------------
# Layout stages, each from the previous database
# ------------------------------------------------------------------

LAYOUT_ENV = FLOW_STAGE=$(1) RESULTS_DIR=$(RESULTS_DIR) NETLIST=$(NETLIST) DESIGN_NAME=$(DESIGN_NAME) \
             FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# A stage fails where a constraint names nothing (the timer's 'not found' warnings) or does nothing
UNMATCHED  = WARNING STA-[0-9]+\].*(not found|does nothing)
LAYOUT_RUN = mkdir -p $(RESULTS_DIR)/logs && $(LAYOUT_ENV) $(LAYOUT) -exit -no_splash \
             -log $(RESULTS_DIR)/logs/$(2).log flow/run.tcl > /dev/null \
             || { tail -30 $(RESULTS_DIR)/logs/$(2).log; exit 1; }; \
             ! grep -E '$(UNMATCHED)' $(RESULTS_DIR)/logs/$(2).log \
             || { echo 'a constraint matches nothing'; rm -f $(RESULTS_DIR)/$(2).odb; exit 1; }

$(RESULTS_DIR)/1_floorplan.odb: $(NETLIST) $(call content,flow/run.tcl flow/floorplan.tcl flow/scan_swap.tcl $(SDC_FILES))
	$(call LAYOUT_RUN,floorplan,1_floorplan)

$(RESULTS_DIR)/2_macros.odb: $(RESULTS_DIR)/1_floorplan.odb $(call content,flow/macros.tcl)
	$(call LAYOUT_RUN,macros,2_macros)

$(RESULTS_DIR)/3_pins.odb: $(RESULTS_DIR)/2_macros.odb $(call content,flow/pins.tcl flow/pin_table.tsv)
	$(call LAYOUT_RUN,pins,3_pins)

$(RESULTS_DIR)/4_pdn.odb: $(RESULTS_DIR)/3_pins.odb $(call content,flow/pdn.tcl)
	$(call LAYOUT_RUN,pdn,4_pdn)

$(RESULTS_DIR)/5_place.odb: $(RESULTS_DIR)/4_pdn.odb $(call content,flow/place.tcl flow/scan_stitch.tcl)
	$(call LAYOUT_RUN,place,5_place)

# Pictures, drawn by OpenROAD from the DEF
$(RESULTS_DIR)/layout.png: $(RESULTS_DIR)/5_place.odb $(call content,flow/images.tcl)
	RESULTS_DIR=$(RESULTS_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash \
	  -log $(RESULTS_DIR)/logs/images.log flow/images.tcl > /dev/null
	test -s $(RESULTS_DIR)/density.png -a -s $(RESULTS_DIR)/congestion.png -a -s $(RESULTS_DIR)/layout_small.png -a -s $(RESULTS_DIR)/congestion_small.png

# Placed design for the checks
PLACED_DEF := $(RESULTS_DIR)/5_place.def
$(PLACED_DEF): $(RESULTS_DIR)/5_place.odb ;

# Arguments of flow/check_floorplan.py; add --chains once the scan chains are stitched
FLOORPLAN_CHECK_ARGS = --def $(PLACED_DEF) --floorplan-def $(RESULTS_DIR)/1_floorplan.def \
  --limits signoff/$(DESIGN_NAME).limits.toml --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef)

.PHONY: synth floorplan place images
floorplan: $(RESULTS_DIR)/4_pdn.odb
place: $(RESULTS_DIR)/5_place.odb
images: $(RESULTS_DIR)/layout.png

# ------------------------------------------------------------------
# Placed slack of each mode, one session a mode
# ------------------------------------------------------------------

MODES := func mbist shift

$(RESULTS_DIR)/reports/5_place_%_slack.rpt: $(RESULTS_DIR)/5_place.odb \
                                             $(call content,flow/report_modes.tcl constraints/%.sdc constraints/common.sdc)
	RESULTS_DIR=$(RESULTS_DIR) REPORT_STAGE=5_place REPORT_MODE=$* THREADS=$(THREADS) \
	$(LAYOUT) -exit -no_splash -log $(RESULTS_DIR)/logs/5_place_$*_slack.log flow/report_modes.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/logs/5_place_$*_slack.log; exit 1; }

.PHONY: timing-modes
timing-modes: $(foreach mode,$(MODES),$(RESULTS_DIR)/reports/5_place_$(mode)_slack.rpt)
	@for mode in $(MODES); do echo "$$mode:"; cat $(RESULTS_DIR)/reports/5_place_$${mode}_slack.rpt; done
