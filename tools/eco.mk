# ------------------------------------------------------------------
# eco.mk  Functional ECO on the routed release database
# ------------------------------------------------------------------

ECO_DIR       ?= build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RESULTS   := $(ECO_DIR)/flow
ECO_PATCHES   ?= $(sort $(wildcard eco/*.patch))
ECO_START     := $(RESULTS_DIR)/9_eco
ECO_SOURCES   := $(shell find rtl tb model tests -type f 2>/dev/null) design.json

# ------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------

# The patch list is part of the key, so that a patch taken away also rebuilds the copy
$(ECO_DIR)/patches.txt: FORCE
	mkdir -p $(ECO_DIR)
	printf '%s\n' $(ECO_PATCHES) > $@.new
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_SRC)/design.json: $(ECO_DIR)/patches.txt $(call content,flow/eco_sources.py $(ECO_SOURCES) $(ECO_PATCHES))
	$(PYTHON) flow/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES) > $(ECO_DIR)/sources.log 2>&1 \
	  || { cat $(ECO_DIR)/sources.log; exit 1; }

# Release 1.1's synthesis script and options, on the patched files
$(ECO_SYNTH_DIR)/$(DESIGN_NAME).v: $(ECO_SRC)/design.json $(call content,tools/synth.tcl $(SDC_FILES))
	mkdir -p $(ECO_SYNTH_DIR)
	echo "# ENC_WIDTH $$(sed -n 's/.*ENC_WIDTH_DEFAULT *= *\([0-9]*\).*/\1/p' $(ECO_SRC)/rtl/cwmb_pkg.sv)" > $(ECO_SYNTH_DIR)/files.f
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< >> $(ECO_SYNTH_DIR)/files.f
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILE_LIST=$(ECO_SYNTH_DIR)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR) \
	ENC_WIDTH=$$(sed -n 's/.*ENC_WIDTH_DEFAULT *= *\([0-9]*\).*/\1/p' $(ECO_SRC)/rtl/cwmb_pkg.sv) \
	SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(SYNTHESIS) --run-record $(ECO_SYNTH_DIR)/run_record.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	$(SYNTHESIS) counts --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(SRAM_MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	  --top $(DESIGN_NAME) -o $(ECO_SYNTH_DIR)/cell_counts.rpt $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

# ------------------------------------------------------------------
# Changed registers and their cones
# ------------------------------------------------------------------

ECO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

$(ECO_RESULTS)/cones.txt: $(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v $(call content,flow/eco_cones.py)
	mkdir -p $(ECO_RESULTS)/reports
	$(PYTHON) flow/eco_cones.py --old $(SYNTH_DIR)/$(DESIGN_NAME).v --new $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --out $@ --report $(ECO_RESULTS)/reports/cones.rpt

# ------------------------------------------------------------------
# Layout stages on release 1.1's routed database
# ------------------------------------------------------------------

ECO_ENV = ECO_STAGE=$(1) ECO_RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START) ECO_CONES=$(ECO_RESULTS)/cones.txt \
          ECO_SPEF_DIR=$(ECO_START)_parasitics ECO_REROUTE_SETUP_MARGIN=$(ECO_REROUTE_SETUP_MARGIN) \
          ECO_REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) ECO_ISOLATE_DISTANCE=$(ECO_ISOLATE_DISTANCE) ECO_REPAIR_SETTINGS=tools/eco_repair_settings.tcl \
          ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) DESIGN_NAME=$(DESIGN_NAME) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
          DONT_USE_CELLS="$(DONT_USE_CELLS)" PYTHON=$(PYTHON) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"

ECO_RUN = mkdir -p $(ECO_RESULTS)/logs && $(ECO_ENV) /usr/bin/time -f '%e s' -o $(ECO_RESULTS)/logs/$(2).time \
          $(LAYOUT) -exit -no_splash -log $(ECO_RESULTS)/logs/$(2).log flow/eco_run.tcl > /dev/null \
          || { tail -30 $(ECO_RESULTS)/logs/$(2).log; exit 1; }; \
          ! grep -E '$(UNMATCHED)' $(ECO_RESULTS)/logs/$(2).log \
          || { echo 'a constraint matches nothing'; rm -f $(ECO_RESULTS)/$(2).odb; exit 1; }

ECO_SCRIPTS = flow/eco_run.tcl flow/eco_common.tcl flow/clock_nets.tcl tools/eco_repair_settings.tcl $(SDC_FILES)

$(ECO_RESULTS)/1_edit.odb: $(ECO_START).odb $(ECO_RESULTS)/cones.txt $(call content,flow/eco_edit.tcl $(ECO_SCRIPTS))
	$(call ECO_RUN,edit,1_edit)

# The layout settings are part of the key from placement on, so that a changed setting redoes the stages it steers
$(ECO_DIR)/layout_settings.txt: FORCE
	mkdir -p $(ECO_DIR)
	printf '%s\n' ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_ISOLATE_DISTANCE=$(ECO_ISOLATE_DISTANCE) \
	  ECO_REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) ECO_REROUTE_SETUP_MARGIN=$(ECO_REROUTE_SETUP_MARGIN) > $@.new
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_RESULTS)/2_place.odb: $(ECO_RESULTS)/1_edit.odb $(ECO_DIR)/layout_settings.txt $(call content,flow/eco_place.tcl $(ECO_SCRIPTS))
	$(call ECO_RUN,place,2_place)

$(ECO_RESULTS)/3_clock.odb: $(ECO_RESULTS)/2_place.odb $(call content,flow/eco_clock.tcl $(ECO_SCRIPTS))
	$(call ECO_RUN,clock,3_clock)

$(ECO_RESULTS)/4_repair.odb: $(ECO_RESULTS)/3_clock.odb $(call content,flow/eco_repair.tcl flow/eco_spef.py $(ECO_SCRIPTS)) \
                             $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_START)_parasitics/$(corner).spef)
	$(call ECO_RUN,repair,4_repair)

# Both routing stages compare the trunk nets' wire with the start's DEF
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/4_repair.odb $(ECO_START).def \
                            $(call content,flow/eco_route.tcl flow/eco_tapers.py $(ECO_SCRIPTS))
	$(call ECO_RUN,route,5_route)

$(ECO_RESULTS)/5_route.def: $(ECO_RESULTS)/5_route.odb ;
$(ECO_RESULTS)/6_reroute.def: $(ECO_RESULTS)/6_reroute.odb ;

# Parasitics of a routed stage, extracted as sign-off does
$(foreach corner,$(SIGNOFF_CORNERS),$(ECO_RESULTS)/%_parasitics/$(corner).spef): $(ECO_RESULTS)/%.def $(call content,flow/extract.tcl)
	mkdir -p $(ECO_RESULTS)/logs
	EXTRACT_DIR=$(ECO_RESULTS)/$*_parasitics EXTRACT_DEF=$< EXTRACT_LEFS="$(GDS_LEFS)" THREADS=$(THREADS) \
	$(EXTRACTOR) -no_splash -exit -log $(ECO_RESULTS)/logs/$*_extract.log flow/extract.tcl > /dev/null \
	  || { tail -20 $(ECO_RESULTS)/logs/$*_extract.log; exit 1; }

# Repair rounds on extracted parasitics, each routed again
$(ECO_RESULTS)/6_reroute.odb: $(ECO_RESULTS)/5_route.odb $(ECO_START).def \
                              $(call content,flow/eco_reroute.tcl flow/eco_tapers.py $(ECO_SCRIPTS))
	$(call ECO_RUN,reroute,6_reroute)

$(ECO_RESULTS)/7_finish.odb: $(ECO_RESULTS)/6_reroute.odb \
                            $(call content,flow/eco_finish.tcl flow/sram_keepouts.tcl $(ECO_SCRIPTS))
	$(call ECO_RUN,finish,7_finish)

$(ECO_RESULTS)/7_finish.def $(ECO_RESULTS)/7_finish.v &: $(ECO_RESULTS)/7_finish.odb ;

.PHONY: eco-edit eco-place eco-clock eco-repair eco-route eco-reroute eco-finish
eco-edit: $(ECO_RESULTS)/1_edit.odb
eco-place: $(ECO_RESULTS)/2_place.odb
eco-clock: $(ECO_RESULTS)/3_clock.odb
eco-repair: $(ECO_RESULTS)/4_repair.odb
eco-route: $(ECO_RESULTS)/5_route.odb
eco-reroute: $(ECO_RESULTS)/6_reroute.odb
eco-finish: $(ECO_RESULTS)/7_finish.odb

# ------------------------------------------------------------------
# GDS, parasitics and netlist where the ECO's sign-off reads them
# ------------------------------------------------------------------

ECO_FINAL_STAGE := 7_finish
ECO_FINAL       := $(ECO_RESULTS)/$(ECO_FINAL_STAGE)

$(ECO_FINAL).gds: $(ECO_FINAL).def $(call content,flow/stream_gds.py)
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(ECO_FINAL).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd top=$(DESIGN_NAME) \
	  > $(ECO_RESULTS)/logs/7_finish_gds.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/7_finish_gds.log; rm -f $@; exit 1; }

ECO_SPEF_FILES := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_FINAL)_parasitics/$(corner).spef)
$(ECO_SPEF_FILES) &: $(ECO_FINAL).def $(call content,flow/extract.tcl)
	mkdir -p $(ECO_RESULTS)/logs
	EXTRACT_DIR=$(ECO_FINAL)_parasitics EXTRACT_DEF=$(ECO_FINAL).def EXTRACT_LEFS="$(GDS_LEFS)" THREADS=$(THREADS) \
	$(EXTRACTOR) -no_splash -exit -log $(ECO_RESULTS)/logs/7_finish_extract.log flow/extract.tcl > /dev/null \
	  || { tail -20 $(ECO_RESULTS)/logs/7_finish_extract.log; exit 1; }

# The release's own eco target (its hold repair) is a prerequisite, so 'make eco' takes both
eco: $(ECO_FINAL).gds $(ECO_SPEF_FILES)

# Cells that the frozen check must allow, from the start snapshot and the final DEF
$(ECO_RESULTS)/reports/frozen_except.toml: $(ECO_FINAL).def $(call content,flow/eco_frozen.py)
	$(PYTHON) flow/eco_frozen.py --start $(ECO_RESULTS)/start_snapshot.txt --final $(ECO_FINAL).def --out $@

.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/reports/frozen_except.toml
