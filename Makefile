# caledonia_enc

.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------------------------
# Physical flow: synthesis to global route
#
#   make synth floorplan pdn scan place     each stage saves a database in $(BUILD_DIR)
#   make cts groute                         clock tree with repair, then global route
#   make trial-groute                       trial global route of the placed block, saves nothing
#   make check-floorplan                    holds the placed block to the floorplan and scan plan
#
# A stage reruns when the checksum of its script, inputs and settings changes, never on file
# dates alone. Set BUILD_DIR and DESIGN_JSON to run the flow on another netlist.
# ---------------------------------------------------------------------------------------------

DESIGN ?= caledonia_enc
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8
SDC ?= constraints/func.sdc
GLOBAL_PLACEMENT_ARGS ?=

include flow/settings.mk

FLOW_DIR := flow
STAGE_DIR := $(BUILD_DIR)
TECH_DIR := $(BUILD_DIR)/tech
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(TECH_DIR)/$(macro).lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(TECH_DIR)/$(macro).lef)
SLOW_LIBS := $(SLOW_LIB) $(SRAM_LIBS)
FAST_LIBS := $(FAST_LIB) $(SRAM_LIBS)
DESIGN_SOURCES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], *(d.get("inc") or []))' $(DESIGN_JSON))
RTL_FILES := $(filter %.sv %.v %.svh %.vh,$(DESIGN_SOURCES))

export DESIGN DESIGN_JSON FLOW_DIR STAGE_DIR TECH_DIR REPORT_DIR SDC FLOW_HOME
export PLATFORM_DIR TECH_LEF SC_LEF SRAM_MACROS SRAM_LEFS SRAM_LIBS SLOW_LIB SLOW_LIBS FAST_LIBS
export CLOCK_PERIOD_PS KEEP_MODULES
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL NORTH_STRIP WINDOW_LIFT WINDOW_END_GAP
export RECT_BUFFER_ORIENT HASH_TABLE_ORIENT WEST_WINDOW_ORIENT EAST_WINDOW_ORIENT PIXEL_PIN_SPAN STREAM_PIN_SPAN TAP_DISTANCE
export SIGNAL_LAYERS CLOCK_LAYERS
export PLACE_DENSITY GLOBAL_PLACEMENT_ARGS PALETTE_REGION_FILL PALETTE_DENSITY OUTPUT_REGION_FILL PLACE_SETUP_MARGIN
export CTS_SETUP_MARGIN HOLD_MARGIN CLOCK_TRUNK_SPACING CORE_CLOCK_TAPS
export ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS ROUTE_OVERFLOW_LIMIT GROUTE_SETUP_MARGIN GROUTE_SLEW_MARGIN

# A stage's output is removed when its script fails, so that make runs the stage again.
.DELETE_ON_ERROR:
define openroad
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	openroad -no_init -exit -threads $(THREADS) -log $(LOG_DIR)/$(1).log $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).out 2>&1 \
		|| { tail -n 20 $(LOG_DIR)/$(1).log; tail -n 5 $(LOG_DIR)/$(1).out; exit 1; }
endef

# stage inputs
OPENROAD_COMMON := $(FLOW_DIR)/common.tcl $(SDC) /opt/signoff/sdc.tcl $(TECH_DIR)/dont_use.txt $(SLOW_LIBS) $(FAST_LIB)
MAGICRC := $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc
TECH_INPUTS := $(wildcard $(FLOW_DIR)/tech/*.py) $(SLOW_LIB) $(SC_LEF) $(MAGICRC) \
	$(wildcard $(SRAM_KIT)/mag/sky130_fd_bd_sram__*.mag) \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/spice/$(macro).spice \
		$(wildcard $(SRAM_KIT)/mag/$(macro)*.mag $(SRAM_KIT)/lib/$(macro)_TT_*.lib))
SYNTH_INPUTS = $(FLOW_DIR)/synth.tcl $(RTL_FILES) $(TECH_DIR)/dont_use.txt $(SLOW_LIB) $(SRAM_LIBS)
FLOORPLAN_INPUTS := $(FLOW_DIR)/floorplan.tcl $(BUILD_DIR)/synth.v $(OPENROAD_COMMON) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)
PDN_INPUTS := $(FLOW_DIR)/pdn.tcl $(BUILD_DIR)/floorplan.odb $(OPENROAD_COMMON)
SCAN_INPUTS := $(FLOW_DIR)/scan.tcl $(BUILD_DIR)/pdn.odb $(OPENROAD_COMMON)
PLACE_INPUTS := $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(BUILD_DIR)/scan.odb $(OPENROAD_COMMON)
CTS_INPUTS := $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/timing_summary.tcl constraints/shift.sdc $(BUILD_DIR)/placed.odb \
	$(OPENROAD_COMMON)
GROUTE_INPUTS := $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/timing_summary.tcl $(BUILD_DIR)/cts.odb $(OPENROAD_COMMON)

# stage settings, so that a changed value reruns the stage
TECH_SETTINGS = $(SRAM_MACROS)
SYNTH_SETTINGS = $(DESIGN_SOURCES) $(CLOCK_PERIOD_PS) $(KEEP_MODULES)
FLOORPLAN_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL) $(NORTH_STRIP) \
	$(WINDOW_LIFT) $(WINDOW_END_GAP) $(RECT_BUFFER_ORIENT) $(HASH_TABLE_ORIENT) $(WEST_WINDOW_ORIENT) \
	$(EAST_WINDOW_ORIENT) $(PIXEL_PIN_SPAN) $(STREAM_PIN_SPAN) $(TAP_DISTANCE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
PDN_SETTINGS =
SCAN_SETTINGS =
PLACE_SETTINGS = $(PLACE_DENSITY) $(GLOBAL_PLACEMENT_ARGS) $(PALETTE_REGION_FILL) $(PALETTE_DENSITY) $(OUTPUT_REGION_FILL) $(PLACE_SETUP_MARGIN)
CTS_SETTINGS = $(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_TRUNK_SPACING) $(CORE_CLOCK_TAPS)
GROUTE_SETTINGS = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_CONGESTION_ITERATIONS) \
	$(ROUTE_OVERFLOW_LIMIT) $(GROUTE_SETUP_MARGIN) $(GROUTE_SLEW_MARGIN) $(HOLD_MARGIN)

# The stamp holds a checksum of the stage's inputs and settings, and is rewritten only when
# that changes. Its date then tells make whether the stage must run.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tech synth floorplan pdn scan place cts groute trial-groute check-floorplan clean-flow FORCE

tech: $(TECH_DIR)/dont_use.txt
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/placed.odb
cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.odb

$(STAMP_DIR)/tech.sum: FORCE
	$(call stamp,$(TECH_INPUTS),$(TECH_SETTINGS))

$(TECH_DIR)/dont_use.txt: $(STAMP_DIR)/tech.sum
	@mkdir -p $(LOG_DIR)
	python3 $(FLOW_DIR)/tech/cells.py --liberty $(SLOW_LIB) --lef $(SC_LEF) --out $(TECH_DIR) > $(LOG_DIR)/tech.log
	python3 $(FLOW_DIR)/tech/sram_views.py --kit $(SRAM_KIT) --magicrc $(MAGICRC) --out $(TECH_DIR) $(SRAM_MACROS) \
		>> $(LOG_DIR)/tech.log
	@tail -n 5 $(LOG_DIR)/tech.log

$(SRAM_LIBS) $(SRAM_LEFS): $(TECH_DIR)/dont_use.txt

$(STAMP_DIR)/synth.sum: $(TECH_DIR)/dont_use.txt FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	yosys -q -l $(LOG_DIR)/synth.log -c $(FLOW_DIR)/synth.tcl
	@grep -i "chip area\|cells$$" $(BUILD_DIR)/synth_stat.txt | tail -n 3

$(STAMP_DIR)/floorplan.sum: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call openroad,floorplan)
	@cat $(REPORT_DIR)/floorplan.txt

$(STAMP_DIR)/pdn.sum: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS),$(PDN_SETTINGS))

$(BUILD_DIR)/pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call openroad,pdn)

$(STAMP_DIR)/scan.sum: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(BUILD_DIR)/scan.odb: $(STAMP_DIR)/scan.sum
	$(call openroad,scan)
	@cat $(REPORT_DIR)/scan.txt

$(STAMP_DIR)/place.sum: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/placed.odb: $(STAMP_DIR)/place.sum
	$(call openroad,place)
	@cat $(REPORT_DIR)/place_timing.txt

$(STAMP_DIR)/cts.sum: $(BUILD_DIR)/placed.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(BUILD_DIR)/cts.odb: $(STAMP_DIR)/cts.sum
	$(call openroad,cts)
	@cat $(REPORT_DIR)/cts_timing.txt

$(STAMP_DIR)/groute.sum: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

$(BUILD_DIR)/groute.odb: $(STAMP_DIR)/groute.sum
	$(call openroad,groute)
	@cat $(REPORT_DIR)/groute_timing.txt

# A trial global route of the placed database, to judge a placement change. It saves nothing.
TRIAL_ROUTE_ITERATIONS ?= 15
trial-groute: export TRIAL_ROUTE_ITERATIONS := $(TRIAL_ROUTE_ITERATIONS)
trial-groute: $(BUILD_DIR)/placed.odb
	$(call openroad,trial_groute)
	@cat $(REPORT_DIR)/trial_groute.txt
	python3 scripts/congestion_map.py $(REPORT_DIR)/trial_groute_congestion.rpt > $(REPORT_DIR)/trial_groute_map.txt
	@head -n 1 $(REPORT_DIR)/trial_groute_map.txt

check-floorplan: $(BUILD_DIR)/placed.odb
	openroad -python -exit scripts/check_floorplan.py --settings flow/settings.mk --odb $< \
		--floorplan-report $(REPORT_DIR)/floorplan.txt --scan-report $(REPORT_DIR)/scan.txt

clean-flow:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/*.odb $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.* $(VIEW_DIR)

# ---------------------------------------------------------------------------------------------

# ---------------------------------------------------------------------------------------------
# Back end: detailed route to the hand-off views
#
#   make droute                             decap, detailed route and antenna repair
#   make eco                                repair on sign-off's extraction, incremental route
#   make finish                             filler, final checks, final database, DEF, netlist
#   make gds                                stream-out with the kit's cell and SRAM layouts
#   make views                              GDS, abstract LEF, netlists, SPEF by corner, and Liberty
#                                           and SDC by mode and corner
#   make check-views                        the views read back, the block timed as a black box
# ---------------------------------------------------------------------------------------------

VIEW_DIR := $(BUILD_DIR)/views
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)
VIEW_MODES := func shift
# The views are extracted as sign-off extracts, with the kit's OpenRCX rules and cut resistances.
EXTRACTION_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
CUT_RESISTANCE_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

export ECO_SETUP_MARGIN ECO_FAR_UM ECO_GUIDE_DETOUR_UM ECO_GUIDE_BOX_UM SLOW_CORNER FAST_CORNER DECAP_CELLS DECAP_TARGET ROUTE_ITERATIONS ANTENNA_ROUNDS ROUTE_DRC_LIMIT ANTENNA_NET_LIMIT FILL_CELLS VIEW_DIR VIEW_CORNERS RCX_RULES CELL_LIB_DIR
export VIEW_MODES EXTRACTION_RULES_DIR CUT_RESISTANCE_LEF

# stage inputs
DROUTE_INPUTS := $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/antennas.tcl $(BUILD_DIR)/groute.odb $(BUILD_DIR)/groute.guide $(OPENROAD_COMMON)
ECO_INPUTS := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_guides.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/timing_summary.tcl constraints/shift.sdc $(BUILD_DIR)/route.odb $(OPENROAD_COMMON) \
	$(foreach rules,max min,$(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.$(rules).calibre) $(CUT_RESISTANCE_LEF)
FINISH_INPUTS := $(FLOW_DIR)/finish.tcl $(BUILD_DIR)/eco.odb $(OPENROAD_COMMON)
GDS_INPUTS := $(FLOW_DIR)/gds.py $(BUILD_DIR)/final.def $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) \
	$(CELL_GDS) $(SRAM_GDS)
VIEWS_INPUTS := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/common.tcl $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds \
	$(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) /opt/signoff/sdc.tcl $(SRAM_LIBS) $(VIEW_LIBS) \
	$(foreach rules,max nom min,$(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.$(rules).calibre) $(CUT_RESISTANCE_LEF)

# stage settings
DROUTE_SETTINGS = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DECAP_CELLS) $(DECAP_TARGET) $(ROUTE_ITERATIONS) \
	$(ANTENNA_ROUNDS) $(ROUTE_THREADS) $(ROUTE_DRC_LIMIT) $(ANTENNA_NET_LIMIT)
ECO_SETTINGS = $(SLOW_CORNER) $(FAST_CORNER) $(ECO_SETUP_MARGIN) $(ECO_FAR_UM) $(ECO_GUIDE_DETOUR_UM) $(ECO_GUIDE_BOX_UM) $(HOLD_MARGIN) $(ROUTE_ITERATIONS) \
	$(ANTENNA_ROUNDS) $(ROUTE_THREADS) $(ROUTE_DRC_LIMIT) $(ANTENNA_NET_LIMIT)
FINISH_SETTINGS = $(FILL_CELLS) $(ANTENNA_NET_LIMIT)
GDS_SETTINGS =
VIEWS_SETTINGS = $(VIEW_CORNERS) $(VIEW_MODES)

.PHONY: droute eco finish gds views check-views

droute: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(VIEW_DIR)/$(DESIGN).lef

$(BUILD_DIR)/groute.guide: $(BUILD_DIR)/groute.odb

$(STAMP_DIR)/droute.sum: $(BUILD_DIR)/groute.odb FORCE
	$(call stamp,$(DROUTE_INPUTS),$(DROUTE_SETTINGS))

$(BUILD_DIR)/route.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/route.odb: $(STAMP_DIR)/droute.sum
	$(call openroad,droute)
	@cat $(REPORT_DIR)/route.txt

$(STAMP_DIR)/eco.sum: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

# Each corner is extracted in a session of its own, as sign-off extracts, before the repair,
# and the route from the repaired database and its guides has a session of its own too.
$(BUILD_DIR)/eco.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/eco.odb: $(STAMP_DIR)/eco.sum
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
		ECO_EXTRACT_CORNER=$$corner openroad -no_init -exit -threads $(THREADS) -log $(LOG_DIR)/eco_$$corner.log \
			$(FLOW_DIR)/eco.tcl > $(LOG_DIR)/eco_$$corner.out 2>&1 || { tail -n 20 $(LOG_DIR)/eco_$$corner.log; exit 1; }; \
	done
	$(call openroad,eco)
	$(call openroad,eco_route)
	@cat $(REPORT_DIR)/eco.txt

$(STAMP_DIR)/finish.sum: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/finish.sum
	$(call openroad,finish)
	@cat $(REPORT_DIR)/finish.txt

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

$(STAMP_DIR)/gds.sum: $(BUILD_DIR)/final.def FORCE
	$(call stamp,$(GDS_INPUTS),$(GDS_SETTINGS))

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/gds.sum
	@mkdir -p $(LOG_DIR)
	python3 $(FLOW_DIR)/gds.py --def $(BUILD_DIR)/final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --cells $(CELL_GDS) --macros $(SRAM_GDS) --out $@ \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -n 2 $(LOG_DIR)/gds.log

$(STAMP_DIR)/views.sum: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds FORCE
	$(call stamp,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

# One session for each corner and mode, because a timing model written with several corners
# loaded takes its delays from the wrong one. The first mode of a corner extracts its SPEF.
$(VIEW_DIR)/$(DESIGN).lef: $(STAMP_DIR)/views.sum
	@rm -rf $(VIEW_DIR); mkdir -p $(LOG_DIR) $(VIEW_DIR)
	cp $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		echo "views at $$corner, $$mode"; \
		log=$(LOG_DIR)/views_$${mode}_$$corner; \
		VIEW_CORNER=$$corner VIEW_MODE=$$mode openroad -no_init -exit -threads $(THREADS) -log $$log.log \
			$(FLOW_DIR)/views.tcl > $$log.out 2>&1 || { tail -n 20 $$log.log; tail -n 5 $$log.out; exit 1; }; \
	done; done

# The views as the level above reads them: the abstract, the netlists and each timing model as a
# black box against the port budgets, and the GDS against the file that sign-off judges.
check-views: $(VIEW_DIR)/$(DESIGN).lef
	python3 scripts/check_views.py --views $(VIEW_DIR) --design $(DESIGN) --config signoff/$(DESIGN).toml \
		--corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --tech-lef $(TECH_LEF) --cell-lef $(SC_LEF) \
		--cell-lib-dir $(CELL_LIB_DIR) --work $(BUILD_DIR)/check_views --threads $(THREADS)

# ---------------------------------------------------------------------------------------------

# ---------------------------------------------------------------------------------------------
# Checks
#
#   make ci          model tests, the function checks, the flow through placement, the early
#                    sign-off run and the floorplan check (the test command of CI)
# ---------------------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 6
# --record on make's command line renews runs/signoff.csv from the whole run
SIGNOFF_ARGS ?=

.PHONY: ci ci-function ci-flow model-tests cases reset-path-test

model-tests:
	python3 -m unittest discover -s tests -p 'test_*.py'

cases:
	python3 -m model.generate_cases

# The reset path alone (both reset synchronizers and the handshake) in Verilator, against the
# handshake's rules, once with zero-delay synchronizers and once with the bench's model, in which
# a bit that changes near an edge resolves either way. Each bench prints RESET PATH PASS as its
# last line only when the rules hold.
RESET_PATH_DIR := build/reset_path
RESET_PATH_SOURCES := rtl/reset_sync.sv rtl/reset_handshake.sv tb/reset_path_tb.sv
RESET_PATH_CASES ?= 3000
RESET_PATH_BURSTS ?= 2000

reset-path-test:
	@rm -rf $(RESET_PATH_DIR); mkdir -p $(RESET_PATH_DIR)
	@status=0; \
	for sync in rtl/sync_2ff.sv tb/sync_2ff_model.sv; do \
		name=$$(basename $$sync .sv); \
		echo "reset path with $$sync"; \
		verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reset_path_tb \
			-Mdir $(RESET_PATH_DIR)/$$name -o sim $$sync $(RESET_PATH_SOURCES) > $(RESET_PATH_DIR)/$$name.build.log 2>&1 \
			|| { tail -n 20 $(RESET_PATH_DIR)/$$name.build.log; exit 1; }; \
		$(RESET_PATH_DIR)/$$name/sim +random_cases=$(RESET_PATH_CASES) +burst_cases=$(RESET_PATH_BURSTS) \
			+verilator+seed+7 > $(RESET_PATH_DIR)/$$name.log 2>&1; \
		run=$$?; grep -v '^- ' $(RESET_PATH_DIR)/$$name.log | tail -n 12; \
		test $$run -eq 0 && test "$$(grep -v '^- ' $(RESET_PATH_DIR)/$$name.log | tail -n 1)" = "RESET PATH PASS" \
			|| status=1; \
	done; \
	exit $$status

ci-function: model-tests reset-path-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

ci-flow: place check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# The function checks and the flow run side by side: 8 flow threads and 6 simulation cores.
ci:
	$(MAKE) -j 2 ci-function ci-flow

# ---------------------------------------------------------------------------------------------
# Sign-off
#
#   make -j 3 signoff   the flow to GDS and the hand-off views, then the whole sign-off run in
#                       every mode and corner and the project's own checks on the final layout
#   make rc-fit         fits flow/rc_table.tcl to OpenRCX extraction of the routed block
#
# Every check runs, whatever another one gave, and writes its verdict to $(OWN_DIR). The checks
# that need only the layout run beside the sign-off run under make -j, and the two that read its
# results follow it. The target passes only when every check passes, the sign-off run with
# SIGNOFF PASS. Misses are listed in signoff/pending.
# ---------------------------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff/$(DESIGN)
OWN_DIR := $(BUILD_DIR)/own
OWN_CHECKS := signoff scan_chains reset_outputs views targets correlation_slack correlation_rc
# Threads of the own checks' OpenROAD sessions
CHECK_THREADS ?= 8

# $(1) check name, $(2) command; the command's output goes to $(OWN_DIR)/NAME.out
define own_check
	@echo "check $(1)"
	@if $(2) > $(OWN_DIR)/$(1).out 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict $(1) ($(OWN_DIR)/$(1).out)" | tee $(OWN_DIR)/$(1).verdict; \
		tail -n 3 $(OWN_DIR)/$(1).out
endef

.PHONY: signoff rc-fit own-start $(addprefix own-,$(OWN_CHECKS))

own-start: gds views
	@rm -rf $(OWN_DIR); mkdir -p $(OWN_DIR)

# The sign-off check passes only on SIGNOFF PASS. SIGNOFF OPEN, which exits with 0 while pending
# items fail, is recorded as OPEN, and any other ending as FAIL.
own-signoff: own-start
	@echo "check signoff"
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(OWN_DIR)/signoff.out 2>&1; \
		status=$$?; \
		verdict=$$(tail -n 1 $(OWN_DIR)/signoff.out | awk -v status=$$status \
			'status == 0 && $$1 == "SIGNOFF" && ($$2 == "PASS" || $$2 == "OPEN") {print $$2; exit} {print "FAIL"}'); \
		echo "$$verdict signoff ($(OWN_DIR)/signoff.out)" | tee $(OWN_DIR)/signoff.verdict; \
		tail -n 3 $(OWN_DIR)/signoff.out

own-scan_chains: own-start
	$(call own_check,scan_chains,python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/final.v \
		--chains $(REPORT_DIR)/scan_chains.txt --work $(OWN_DIR)/scan_chains)

own-reset_outputs: own-start
	$(call own_check,reset_outputs,python3 scripts/xcheck.py $(BUILD_DIR)/final.v --out $(OWN_DIR)/reset_outputs)

own-views: own-start
	$(call own_check,views,python3 scripts/check_views.py --views $(VIEW_DIR) --design $(DESIGN) \
		--config signoff/$(DESIGN).toml --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --tech-lef $(TECH_LEF) \
		--cell-lef $(SC_LEF) --cell-lib-dir $(CELL_LIB_DIR) --work $(OWN_DIR)/views --threads $(CHECK_THREADS))

own-targets: own-signoff
	$(call own_check,targets,env TARGETS_DATABASE=$(BUILD_DIR)/final.odb TARGETS_PLACED=$(BUILD_DIR)/placed.odb TARGETS_FLOORPLAN=$(BUILD_DIR)/floorplan.odb \
		TARGETS_SIGNOFF=$(SIGNOFF_OUT) TARGETS_OUT=$(OWN_DIR)/targets.txt TARGETS_LIMITS=signoff/$(DESIGN).limits.toml \
		openroad -no_init -exit -threads $(CHECK_THREADS) scripts/targets.tcl)

own-correlation_slack: own-signoff
	$(call own_check,correlation_slack,python3 scripts/correlate_slack.py --stage groute \
		--database $(BUILD_DIR)/groute.odb --signoff $(SIGNOFF_OUT) --routed $(BUILD_DIR)/final.odb \
		--work $(OWN_DIR)/correlation_slack --threads $(CHECK_THREADS))

own-correlation_rc: own-start
	$(call own_check,correlation_rc,python3 scripts/fit_rc.py --rounds 0 --routed $(BUILD_DIR)/route.odb \
		--table $(OWN_DIR)/rc_table.tcl --work $(OWN_DIR)/correlation_rc --threads $(CHECK_THREADS))

# A check that left no verdict counts as failed, and the target passes only when every check
# passed.
signoff: $(addprefix own-,$(OWN_CHECKS))
	@for check in $(OWN_CHECKS); do \
		cat $(OWN_DIR)/$$check.verdict 2>/dev/null || echo "FAIL $$check (no verdict)"; \
	done > $(OWN_DIR)/verdicts.txt
	@cat $(OWN_DIR)/verdicts.txt
	@! grep -q -v '^PASS' $(OWN_DIR)/verdicts.txt

# Writes flow/rc_table.tcl, a generated file that is committed with its generator.
rc-fit: $(BUILD_DIR)/route.odb $(BUILD_DIR)/groute.odb
	python3 scripts/fit_rc.py --routed $(BUILD_DIR)/route.odb --work $(BUILD_DIR)/rc_fit --threads $(CHECK_THREADS)
