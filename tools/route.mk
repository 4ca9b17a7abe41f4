# ------------------------------------------------------------------
# route.mk  Clock tree, routing, ECO, GDS and hand-off view stages
# ------------------------------------------------------------------

KLAYOUT      ?= klayout
VIEWS_DIR    ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift mbist

# Same session pattern as the earlier stages, with the late-stage driver
LATE_RUN = mkdir -p $(RESULTS_DIR)/logs && $(LAYOUT_ENV) ROUTE_HOOKS=tools/route_hooks.tcl $(LAYOUT) -exit -no_splash \
           -log $(RESULTS_DIR)/logs/$(2).log flow/run_late.tcl > /dev/null \
           || { tail -30 $(RESULTS_DIR)/logs/$(2).log; exit 1; }; \
           ! grep -E '$(UNMATCHED)' $(RESULTS_DIR)/logs/$(2).log \
           || { echo 'a constraint matches nothing'; rm -f $(RESULTS_DIR)/$(2).odb; exit 1; }

LATE_SCRIPTS = flow/run_late.tcl flow/clock_nets.tcl $(SDC_FILES)

$(RESULTS_DIR)/6_cts.odb: $(RESULTS_DIR)/5_place.odb $(call content,flow/cts.tcl $(LATE_SCRIPTS))
	$(call LATE_RUN,cts,6_cts)

$(RESULTS_DIR)/7_route.odb: $(RESULTS_DIR)/6_cts.odb $(call content,flow/route.tcl flow/sram_keepouts.tcl tools/route_hooks.tcl $(LATE_SCRIPTS))
	$(call LATE_RUN,route,7_route)

$(RESULTS_DIR)/8_final.odb: $(RESULTS_DIR)/7_route.odb $(call content,flow/final.tcl $(LATE_SCRIPTS))
	$(call LATE_RUN,final,8_final)

$(RESULTS_DIR)/6_cts.def: $(RESULTS_DIR)/6_cts.odb ;
$(RESULTS_DIR)/7_route.def: $(RESULTS_DIR)/7_route.odb ;
$(RESULTS_DIR)/8_final.def $(RESULTS_DIR)/8_final.v &: $(RESULTS_DIR)/8_final.odb ;

# Layout views of the kit's cells and SRAMs, for extraction and the GDS merge
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
GDS_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# ------------------------------------------------------------------
# ECO on the routed database: hold and slew against sign-off's parasitics
# ------------------------------------------------------------------

# 8_final's parasitics per corner, extracted from its DEF by the open tool that sign-off runs, with sign-off's rules
# and scaling. ECO_SPEF_DIR may name sign-off's own parasitics folder of the same DEF instead.
EXTRACTOR       ?= openroad
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FINAL_SPEF_DIR  := $(RESULTS_DIR)/8_final_parasitics
ECO_SPEF_DIR    ?= $(FINAL_SPEF_DIR)

$(foreach corner,$(SIGNOFF_CORNERS),$(FINAL_SPEF_DIR)/$(corner).spef) &: $(RESULTS_DIR)/8_final.def $(call content,flow/extract.tcl)
	mkdir -p $(RESULTS_DIR)/logs
	EXTRACT_DIR=$(FINAL_SPEF_DIR) EXTRACT_DEF=$(RESULTS_DIR)/8_final.def EXTRACT_LEFS="$(GDS_LEFS)" THREADS=$(THREADS) \
	$(EXTRACTOR) -no_splash -exit -log $(RESULTS_DIR)/logs/8_final_extract.log flow/extract.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/logs/8_final_extract.log; exit 1; }

# The layout tool's hold repair pads ends that already meet the margin unless told to leave them
ECO_HOLD_OPTIONS ?= -hold_missed_only

$(RESULTS_DIR)/9_eco.odb: export ECO_SPEF_DIR := $(ECO_SPEF_DIR)
$(RESULTS_DIR)/9_eco.odb: export ECO_HOLD_OPTIONS := $(ECO_HOLD_OPTIONS)
$(RESULTS_DIR)/9_eco.odb: $(RESULTS_DIR)/8_final.odb $(call content,flow/eco.tcl flow/sram_keepouts.tcl $(LATE_SCRIPTS)) \
                          $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_SPEF_DIR)/$(corner).spef)
	$(call LATE_RUN,eco,9_eco)

$(RESULTS_DIR)/9_eco.def $(RESULTS_DIR)/9_eco.v &: $(RESULTS_DIR)/9_eco.odb ;

# The database that the GDS, views, reports and sign-off take
FINAL_STAGE := 9_eco

# GDS: the final DEF streamed with the kit's cell and SRAM layouts
$(RESULTS_DIR)/$(FINAL_STAGE).gds: $(RESULTS_DIR)/$(FINAL_STAGE).def $(call content,flow/stream_gds.py)
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(RESULTS_DIR)/$(FINAL_STAGE).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd top=$(DESIGN_NAME) \
	  > $(RESULTS_DIR)/logs/$(FINAL_STAGE)_gds.log 2>&1 || { tail -20 $(RESULTS_DIR)/logs/$(FINAL_STAGE)_gds.log; rm -f $@; exit 1; }

# Pictures of the routed block, drawn by OpenROAD from the final DEF, with global routing's overflow report
ROUTED_IMAGES := $(foreach picture,layout layout_small congestion_small,$(RESULTS_DIR)/$(FINAL_STAGE)_$(picture).png)
$(ROUTED_IMAGES) &: $(RESULTS_DIR)/$(FINAL_STAGE).def $(RESULTS_DIR)/7_route.odb $(call content,flow/images_routed.tcl)
	rm -f $(ROUTED_IMAGES)
	RESULTS_DIR=$(RESULTS_DIR) IMAGE_STAGE=$(FINAL_STAGE) QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash \
	  -log $(RESULTS_DIR)/logs/images_routed.log flow/images_routed.tcl > /dev/null
	! grep -q '^\[ERROR' $(RESULTS_DIR)/logs/images_routed.log
	for picture in $(ROUTED_IMAGES); do test -s $$picture || exit 1; done

.PHONY: cts route final eco gds images-final
images-final: $(ROUTED_IMAGES)
cts: $(RESULTS_DIR)/6_cts.odb
route: $(RESULTS_DIR)/7_route.odb
final: $(RESULTS_DIR)/8_final.odb
eco: $(RESULTS_DIR)/9_eco.odb
gds: $(RESULTS_DIR)/$(FINAL_STAGE).gds

# ------------------------------------------------------------------
# Clock targets on the final database
# ------------------------------------------------------------------

$(RESULTS_DIR)/reports/clocks.rpt: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(RESULTS_DIR)/$(FINAL_STAGE).def \
                                   $(call content,flow/clock_report.tcl flow/check_clocks.py flow/clock_nets.tcl) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
	RESULTS_DIR=$(RESULTS_DIR) VIEWS_DIR=$(VIEWS_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) DESIGN_NAME=$(DESIGN_NAME) \
	CLOCK_STAGE=$(FINAL_STAGE) $(LAYOUT) -exit -no_splash -log $(RESULTS_DIR)/logs/clock_report.log flow/clock_report.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/logs/clock_report.log; exit 1; }
	$(PYTHON) flow/check_clocks.py --sinks $(RESULTS_DIR)/reports/clock_sinks.tsv \
	  --trunks $(RESULTS_DIR)/reports/clock_trunks.txt --def $(RESULTS_DIR)/$(FINAL_STAGE).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: check-clocks
check-clocks: $(RESULTS_DIR)/reports/clocks.rpt

# ------------------------------------------------------------------
# Hand-off views, one session for each corner or mode
# ------------------------------------------------------------------

# The final database's parasitics per corner, extracted as for the ECO, so that the timing views and the SPEF views
# carry the wires that sign-off times
VIEW_SPEF_DIR   := $(RESULTS_DIR)/$(FINAL_STAGE)_parasitics
VIEW_SPEF_FILES := $(foreach corner,$(SIGNOFF_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef)

$(VIEW_SPEF_FILES) &: $(RESULTS_DIR)/$(FINAL_STAGE).def $(call content,flow/extract.tcl)
	mkdir -p $(RESULTS_DIR)/logs
	EXTRACT_DIR=$(VIEW_SPEF_DIR) EXTRACT_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def EXTRACT_LEFS="$(GDS_LEFS)" THREADS=$(THREADS) \
	$(EXTRACTOR) -no_splash -exit -log $(RESULTS_DIR)/logs/$(FINAL_STAGE)_extract.log flow/extract.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/logs/$(FINAL_STAGE)_extract.log; exit 1; }

VIEW_ENV      = RESULTS_DIR=$(RESULTS_DIR) VIEWS_DIR=$(VIEWS_DIR) DESIGN_NAME=$(DESIGN_NAME) THREADS=$(THREADS) \
                VIEW_STAGE=$(FINAL_STAGE) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR)

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(call content,flow/views.tcl)
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_ENV) VIEW_KIND=abstract VIEW_CORNER=typ VIEW_MODE=func \
	$(LAYOUT) -exit -no_splash -log $(VIEWS_DIR)/logs/abstract.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(call content,flow/views.tcl $(SDC_FILES)) \
                                                                    $(VIEW_SPEF_FILES)
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_ENV) VIEW_KIND=corner VIEW_CORNER=$* VIEW_MODE=func \
	$(LAYOUT) -exit -no_splash -log $(VIEWS_DIR)/logs/corner_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/corner_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(call content,flow/views.tcl $(SDC_FILES)) $(VIEW_SPEF_FILES)
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_ENV) VIEW_KIND=mode VIEW_CORNER=slow VIEW_MODE=$* \
	$(LAYOUT) -exit -no_splash -log $(VIEWS_DIR)/logs/mode_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/mode_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/$(FINAL_STAGE).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# ------------------------------------------------------------------
# Slack of each mode and corner on the routed database
# ------------------------------------------------------------------

REPORT_CORNERS := slow fast
SLACK_REPORTS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(REPORT_CORNERS),$(RESULTS_DIR)/reports/$(FINAL_STAGE)_$(mode)_$(corner)_slack.rpt))

# The stem is MODE_CORNER
$(RESULTS_DIR)/reports/$(FINAL_STAGE)_%_slack.rpt: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(call content,flow/report_late.tcl $(SDC_FILES)) \
                                            $(foreach corner,$(REPORT_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
	RESULTS_DIR=$(RESULTS_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) DESIGN_NAME=$(DESIGN_NAME) \
	REPORT_STAGE=$(FINAL_STAGE) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	$(LAYOUT) -exit -no_splash -log $(RESULTS_DIR)/logs/$(FINAL_STAGE)_$*_slack.log flow/report_late.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/logs/$(FINAL_STAGE)_$*_slack.log; exit 1; }

.PHONY: timing-final
timing-final: $(SLACK_REPORTS)
	@for report in $(SLACK_REPORTS); do echo "$$report:"; grep -E '^(worst slack|tns)' $$report; done
