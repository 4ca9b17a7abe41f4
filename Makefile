# ------------------------------------------------------------------
# Makefile  Build, check and sign off the cwmb block
# ------------------------------------------------------------------

SHELL     := /bin/bash
BUILD_DIR ?= build
PYTHON    ?= python3
THREADS   ?= 8
CONFIG    := signoff/cwmb.toml

.DEFAULT_GOAL := all

# Tool commands, options and the layout stages stand in tools/
include tools/flow.mk
include tools/route.mk
include tools/scan_shift.mk
include tools/netlist_sims.mk
include tools/equivalence.mk

.PHONY: all ci model-check cases rom lint bench early check-floorplan check-sram-inputs check-views compare-views \
        update-views signoff own-checks clean macro-spacing peak-window power-windows power-mbist power-report

all: place images check-floorplan check-scan gds images-final views eco-views

# ------------------------------------------------------------------
# Generated sources, regenerated and compared by CI
# ------------------------------------------------------------------

rom:
	$(PYTHON) model/gen_base_rom.py --out rtl/ldpc_base_rom.sv

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/cwmb_model.py --selftest
	$(PYTHON) model/gen_base_rom.py --out $(BUILD_DIR)/generated/ldpc_base_rom.sv
	cmp $(BUILD_DIR)/generated/ldpc_base_rom.sv rtl/ldpc_base_rom.sv
	$(PYTHON) model/gen_cases.py --out $(BUILD_DIR)/generated/cases > /dev/null
	diff -r $(BUILD_DIR)/generated/cases tests/cases --exclude=README.rst

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

# ------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --chains

# Every SRAM input from a register without asynchronous reset, or a tie
SRAM_CHECK_DEF ?= $(PLACED_DEF)
check-sram-inputs: $(SRAM_CHECK_DEF)
	$(PYTHON) flow/check_sram_inputs.py --def $(SRAM_CHECK_DEF)

# The kit's decks on scratch layouts of facing SRAMs, for the gaps of the floorplan
macro-spacing:
	$(PYTHON) flow/macro_spacing.py --out $(BUILD_DIR)/macro_spacing --threads 3

# ------------------------------------------------------------------
# Delivered views
# ------------------------------------------------------------------

VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_LIB_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

# Constraints that stand alone, and the LEF pins against the pin table and the integration notes
check-views: $(VIEW_SDC_FILES) $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v doc/integration.rst \
             flow/pin_table.tsv
	$(PYTHON) flow/check_views.py --sdc $(VIEW_SDC_FILES) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --doc doc/integration.rst

# Liberty port timing against the timing of a sign-off run that held the slack check
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/cwmb
compare-views: $(VIEW_LIB_FILES) $(VIEWS_DIR)/$(DESIGN_NAME).v
	$(PYTHON) flow/compare_views.py --signoff $(SIGNOFF_OUT) --views $(VIEWS_DIR) --work $(VIEWS_DIR)/compare \
	  --table $(VIEWS_DIR)/compare/table.txt

# The committed abstract and timing models, which every sign-off run holds to the built ones
update-views: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_LIB_FILES)
	mkdir -p views
	cp $^ views/

# ------------------------------------------------------------------
# Sign-off: the whole flow, the sign-off command and the own checks
# ------------------------------------------------------------------

# The own checks of the routed design; they run after the sign-off command,
# whose current and voltage files the EM and IR check reads
FINAL_NETLIST  := $(RESULTS_DIR)/$(FINAL_STAGE).v
FINAL_SCAN_DIR ?= $(BUILD_DIR)/scan_shift_final

own-checks:
	status=0; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-sram-inputs SRAM_CHECK_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def || status=1; \
	$(MAKE) check-scan SCAN_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def || status=1; \
	$(MAKE) scan-shift SCAN_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def SCAN_DIR=$(FINAL_SCAN_DIR) || status=1; \
	$(MAKE) reset-xcheck GATE_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) mbist-netlist GATE_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(PYTHON) flow/check_em.py --ir $(SIGNOFF_OUT)/ir || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) compare-views || status=1; \
	exit $$status

# Release 1.1's layout, then the functional ECO on it (release 1.2)
signoff: gds views timing-final
	status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: model-check bench eco-bench place check-floorplan check-scan check-sram-inputs equivalence early

# ------------------------------------------------------------------
# Power, IR drop and EM report
# ------------------------------------------------------------------

POWER_DIR := $(BUILD_DIR)/power
POWER_RUN ?= $(BUILD_DIR)/signoff/cwmb
MBIST_RUN ?= $(POWER_DIR)/mbist_run
RUN_NAME  ?= $(notdir $(POWER_RUN))

peak-window:
	THREADS=$(THREADS) $(PYTHON) tests/power/peak_window.py --report $(POWER_DIR)/peak_window.json
	THREADS=$(THREADS) $(PYTHON) tests/power/peak_window.py --plusargs "+test=mbist +period_ns=8.695" \
	  --busy u_test_ctrl.u_mbist.running_q --work $(POWER_DIR)/mbist_activity \
	  --report $(POWER_DIR)/peak_window_mbist.json

# The second and third highest windows get a power run each, from a copy of the configuration
power-windows:
	mkdir -p $(POWER_DIR)/windows
	for window in $$($(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    print(" ".join("%d:%d" % (entry["from_ns"], entry["from_ns"] + report["window_ns"]) \
	                   for entry in report["runners_up"][1:3]))' $(POWER_DIR)/peak_window.json); do \
	  start=$${window%:*}; \
	  sed -e "s/^from_ns = .*/from_ns = $$start/" -e "s/^to_ns   = .*/to_ns   = $${window#*:}/" \
	    -e 's/^include = /name    = "cwmb"\ninclude = /' $(CONFIG) > $(POWER_DIR)/windows/w$$start.toml; \
	  signoff run $(POWER_DIR)/windows/w$$start.toml --only power -j $(THREADS) --out $(POWER_DIR)/windows/w$$start || exit 1; \
	done

power-mbist:
	signoff run signoff/cwmb_mbist_power.toml --only power,ir -j $(THREADS) --out $(MBIST_RUN)

power-report:
	$(PYTHON) flow/power_report.py $(POWER_RUN) --name $(RUN_NAME) $(if $(COMMIT),--commit $(COMMIT)) \
	  $(foreach run,$(wildcard $(POWER_DIR)/windows/w*[0-9]),--window-run $(run)) \
	  --mbist-run $(MBIST_RUN) --out doc/power.rst --images doc/images

clean:
	rm -rf $(BUILD_DIR)/generated $(SYNTH_DIR) $(RESULTS_DIR) $(BUILD_DIR)/signoff $(SCAN_DIR) \
	  $(RESET_XCHECK_DIR) $(MBIST_NETLIST_DIR) $(VIEWS_DIR) $(BUILD_DIR)/scan_shift_final

# ------------------------------------------------------------------
# Functional ECO: release 1.2 on release 1.1's routed database
# ------------------------------------------------------------------

# Settings of the ECO's layout stages, with their reasons in the stage scripts: the density target of the new cells'
# placement (flow/eco_place.tcl), the distance from a release driver beyond which new loads get a buffer of their own
# and the setup margin of the repair on estimates (flow/eco_repair.tcl), and that of the repair on the router's
# extraction (flow/eco_reroute.tcl)
ECO_PLACE_DENSITY        ?= 0.80
ECO_ISOLATE_DISTANCE     ?= 30
ECO_REPAIR_SETUP_MARGIN  ?= 1.6
ECO_REROUTE_SETUP_MARGIN ?= 1.2

# The patches in eco/ are applied to a copy of the sources, which is synthesized and joined to release 1.1's
# routed database; the release's own sources and stages stay as they are
ifneq ($(ECO_LAYOUT),1)
include tools/eco.mk
endif

ECO_CONFIG := signoff/cwmb_eco.toml

# Views, reports and own checks of the ECO layout: the release's rules, run on the ECO's folders
ECO_LAYOUT_VARS = ECO_LAYOUT=1 RESULTS_DIR=$(ECO_DIR)/flow FINAL_STAGE=$(ECO_FINAL_STAGE) VIEWS_DIR=$(ECO_DIR)/views \
                  SIGNOFF_OUT=$(BUILD_DIR)/signoff/cwmb_eco FINAL_SCAN_DIR=$(ECO_DIR)/scan_shift_final \
                  SCAN_REPORT=$(ECO_DIR)/flow/scan_chains.rpt RESET_XCHECK_DIR=$(ECO_DIR)/reset_xcheck \
                  MBIST_NETLIST_DIR=$(ECO_DIR)/mbist_netlist CONFIG=$(ECO_CONFIG)

.PHONY: eco-views eco-own-checks eco-signoff eco-bench eco-peak-window update-eco-views
eco-views: eco
	$(MAKE) gds views timing-final $(ECO_LAYOUT_VARS)

eco-own-checks:
	$(MAKE) own-checks $(ECO_LAYOUT_VARS)

eco-signoff: eco-views
	status=0; \
	signoff run $(ECO_CONFIG) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# The patched testbench on the patched RTL
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench

# Peak switching window of the patched testbench's sustained run
eco-peak-window: $(ECO_SRC)/design.json
	DESIGN_JSON=$(ECO_SRC)/design.json THREADS=$(THREADS) $(PYTHON) tests/power/peak_window.py \
	  --work $(ECO_DIR)/power/activity --report $(ECO_DIR)/power/peak_window.json

# Pictures of the ECO layout by the release's picture script, which reads a stage's DEF and the route stage's
# congestion report from one folder: the folder links the ECO's final DEF and its incremental route's report
ECO_IMAGE_DIR = $(ECO_DIR)/images

.PHONY: eco-images
eco-images: $(ECO_FINAL).def
	mkdir -p $(ECO_IMAGE_DIR)/reports
	ln -sfn $(abspath $(ECO_FINAL).def) $(ECO_IMAGE_DIR)/$(ECO_FINAL_STAGE).def
	ln -sfn $(abspath $(ECO_RESULTS)/reports/eco_route_congestion.rpt) $(ECO_IMAGE_DIR)/reports/7_route_congestion.rpt
	RESULTS_DIR=$(ECO_IMAGE_DIR) IMAGE_STAGE=$(ECO_FINAL_STAGE) QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash \
	  -log $(ECO_IMAGE_DIR)/images.log flow/images_routed.tcl > /dev/null
	! grep -q '^\[ERROR' $(ECO_IMAGE_DIR)/images.log
	test -s $(ECO_IMAGE_DIR)/$(ECO_FINAL_STAGE)_layout_small.png

# The ECO layout's abstract and timing models, which the ECO's sign-off holds to the built ones
update-eco-views: eco-views
	mkdir -p views/eco
	cp $(ECO_DIR)/views/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/$(DESIGN_NAME)_$(corner).lib) views/eco/
