# rosendale_gfp flow

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

FINAL_DB = $(RESULTS_DIR)/6_final

# Speed grade that the head builds and signs off: the faster one, clk_line at 1399.68 MHz
SIGNOFF_CONFIG ?= signoff/rosendale_gfp_fast.toml
SIGNOFF_LIMITS ?= signoff/rosendale_gfp_fast.limits.toml
STANDARD_CONFIG = signoff/rosendale_gfp.toml
FINAL_DEF ?= $(FINAL_DB).def

SYNTH_SOURCES ?= rtl/rosendale_gfp_pkg.sv $(filter-out rtl/rosendale_gfp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LAYOUT_SCRIPTS = flow/setup.tcl flow/config.mk constraints/func.sdc tools/tools.mk tools/layout_stage.tcl

.PHONY: synth floorplan place cts-trial early check-floorplan

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts-trial: $(RESULTS_DIR)/4_cts_trial.odb

$(RESULTS_DIR)/synth.v: $(SYNTH_SOURCES) tools/synth.tcl constraints/func.sdc
	@mkdir -p $(RESULTS_DIR)
	$(SYNTHESIZE) $(RESULTS_DIR) $(SYNTH_SOURCES) 2>&1 | tee $(RESULTS_DIR)/synth.log

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/monitor_path.tcl flow/scan.tcl \
    $(LAYOUT_SCRIPTS)
	$(call layout,flow/floorplan.tcl) 2>&1 | tee $(RESULTS_DIR)/2_floorplan.log

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/timing.tcl $(LAYOUT_SCRIPTS)
	$(call layout,flow/place.tcl) 2>&1 | tee $(RESULTS_DIR)/3_place.log
	STAGE=3_place $(call layout,flow/timing.tcl) 2>&1 | tee $(RESULTS_DIR)/3_place_timing.log

$(RESULTS_DIR)/4_cts_trial.odb: $(RESULTS_DIR)/3_place.odb flow/cts_trial.tcl flow/timing.tcl $(LAYOUT_SCRIPTS)
	$(call layout,flow/cts_trial.tcl) 2>&1 | tee $(RESULTS_DIR)/4_cts_trial.log
	STAGE=4_cts_trial $(call layout,flow/timing.tcl) 2>&1 | tee $(RESULTS_DIR)/4_cts_trial_timing.log

# Early check of the placed design at both grades
early: $(RESULTS_DIR)/3_place.odb
	signoff run $(STANDARD_CONFIG) --early $(RESULTS_DIR)/3_place.def --out build/signoff/early_standard
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def --out build/signoff/early_fast

check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(RESULTS_DIR)/3_place.def --report $(RESULTS_DIR)/floorplan_scan.txt

.PHONY: equiv
equiv: $(RESULTS_DIR)/3_place.odb
	@mkdir -p build/equiv
	tools/equiv.sh build/equiv $(SYNTH_SOURCES) 2>&1 | tee build/equiv/equiv.log

# Function checks: lock, design, bench, mutants and coverage
# The standard grade's run has nothing pending and gates CI. The faster grade's lists its open bench runs, so it
# ends SIGNOFF PARTIAL where those fail and serves as a report.
.PHONY: function function-fast
function:
	signoff run $(STANDARD_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

function-fast:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function_fast

# Checks at NUM_VCG = 16: the top-level testbench's runs, the flush of a frame end in a VCG's window, and synthesis
.PHONY: vcg16 bench-vcg16 flush-window synth-vcg16
vcg16: bench-vcg16 flush-window synth-vcg16

bench-vcg16:
	tools/bench_vcg.sh --vcg 16 --seeds 8 --jobs 8

flush-window:
	tools/flush_window.sh

synth-vcg16:
	@mkdir -p build/vcg16
	SYNTH_PARAMETERS=NUM_VCG=16 $(SYNTHESIZE) build/vcg16 $(SYNTH_SOURCES) 2>&1 | tee build/vcg16/synth.log
	test -s build/vcg16/synth.v && grep -qx "synth: parameter NUM_VCG=16" build/vcg16/synth.log

# Reference model against its known answers, and mutants of its rule for frame order across CLIENT moves
.PHONY: model-selftest
model-selftest:
	model/selftest.sh
	python3 model/order_mutants.py --jobs 4

# Continuous integration: function, model self-test, flow through placement and its checks
.PHONY: ci
ci: function model-selftest xcheck docs vcg16 place check-floorplan equiv early
	@echo "ci: every step passed"

# Layout picture for the README
.PHONY: picture
picture: $(RESULTS_DIR)/3_place.odb flow/picture.tcl
	DEF=$(RESULTS_DIR)/3_place.def RESOLUTION=0.12 PICTURE=$(RESULTS_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(RESULTS_DIR)/picture.log 2>&1
	convert $(RESULTS_DIR)/placed_full.png -resize 760x -colors 64 doc/images/placed.png

# Routed layout picture for the README
.PHONY: routed-picture
PICTURE_DEF ?= $(FINAL_DB).def
routed-picture: $(PICTURE_DEF) flow/picture.tcl
	DEF=$(PICTURE_DEF) RESOLUTION=0.12 PICTURE=$(RESULTS_DIR)/routed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(RESULTS_DIR)/routed_picture.log 2>&1
	convert $(RESULTS_DIR)/routed_full.png -resize 760x -colors 64 doc/images/routed.png

# Picture of the keep-out and the monitor path for the integration guide
.PHONY: path-picture
path-picture: $(FINAL_DB).def flow/picture.tcl
	DEF=$(FINAL_DB).def RESOLUTION=0.04 AREA="10 130 70 223.29" PICTURE=$(RESULTS_DIR)/path.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(RESULTS_DIR)/path_picture.log 2>&1
	convert $(RESULTS_DIR)/path.png -resize 480x -colors 64 doc/images/monitor_path.png

# Four-state simulation after each reset
.PHONY: xcheck
xcheck:
	tools/xcheck.sh

# Clock trees, routing and the final layout
.PHONY: cts route final clock-report
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb flow/cts.tcl flow/corners.tcl $(LAYOUT_SCRIPTS)
	$(call layout_pinned,flow/cts.tcl) 2>&1 | tee $(RESULTS_DIR)/4_cts.log

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/4_cts.odb flow/route.tcl flow/corners.tcl $(LAYOUT_SCRIPTS)
	$(call layout_pinned,flow/route.tcl) 2>&1 | tee $(RESULTS_DIR)/5_route.log

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/5_route.odb flow/final.tcl scripts/merge_gds.py $(LAYOUT_SCRIPTS)
	$(call layout_pinned,flow/final.tcl) 2>&1 | tee $(RESULTS_DIR)/6_final.log
	klayout -zz -rd def_file=$(RESULTS_DIR)/6_final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -r scripts/merge_gds.py 2>&1 | tee $(RESULTS_DIR)/6_final_gds.log

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.gds ;

# Clock tree figures of a database, one corner a run; CLOCK_DB names another than the tree's
CLOCK_DB ?= $(RESULTS_DIR)/4_cts.odb
clock-report: $(CLOCK_DB) scripts/clock_report.tcl flow/corners.tcl
	status=0; \
	for corner in slow:SS fast:FF; do \
	    CORNERS=$${corner%:*} CORNER_PROCESSES=$${corner#*:} CLOCK_DB=$(CLOCK_DB) \
	        $(call layout_pinned,scripts/clock_report.tcl) 2>&1 | tee $(RESULTS_DIR)/clock_report_$${corner%:*}.log \
	        || status=1; \
	done; \
	exit $$status

# Trunk plan of the routed database with its extracted parasitics, one corner and one mode a run
# CLOCK_DB given on the command line or in the environment names the database; otherwise the plan reads the final
# one, not the tree's that clock-report takes. The database is no prerequisite, so that a plan never rebuilds the
# layout it reads, and the copies of the macros' views go to TRUNK_DIR, so the layout's folder is only read.
.PHONY: trunk-plan
TRUNK_DB = $(if $(filter file,$(origin CLOCK_DB)),$(RESULTS_DIR)/6_final.odb,$(CLOCK_DB))
TRUNK_SPEF ?= $(basename $(TRUNK_DB)).spef
TRUNK_DIR ?= $(RESULTS_DIR)/trunk_plan
TRUNK_CORNERS = slow:SS fast:FF
trunk-plan: scripts/trunk_plan.tcl scripts/trunk_plan.py flow/corners.tcl
	@mkdir -p $(TRUNK_DIR)
	rm -f $(TRUNK_DIR)/trunk_plan_*.tsv
	status=0; \
	for mode in func shift; do \
	    for corner in $(TRUNK_CORNERS); do \
	        CLOCK_MODE=$$mode CORNERS=$${corner%:*} CORNER_PROCESSES=$${corner#*:} CLOCK_DB=$(TRUNK_DB) \
	            CLOCK_SPEF=$(TRUNK_SPEF) TRUNK_DIR=$(TRUNK_DIR) RESULTS_DIR=$(TRUNK_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	            $(call layout_pinned,scripts/trunk_plan.tcl) 2>&1 | tee $(TRUNK_DIR)/trunk_plan_$${mode}_$${corner%:*}.log \
	            || status=1; \
	    done; \
	done; \
	python3 scripts/trunk_plan.py --folder $(TRUNK_DIR) --corners "$(TRUNK_CORNERS)" --database $(TRUNK_DB) \
	    --spef $(TRUNK_SPEF) --insertion-limit $(CLOCK_INSERTION_LIMIT) --skew-limit $(CLOCK_SKEW_LIMIT) || status=1; \
	exit $$status

# Pin table of the routed layout for the integration guide
PIN_DEF ?= $(RESULTS_DIR)/6_final.def
.PHONY: pin-table
pin-table: scripts/pin_table.py
	python3 scripts/pin_table.py --def $(PIN_DEF) --out doc/generated/pins.rst

# Documents build without warnings
.PHONY: docs
docs:
	cd doc && for document in plan interface design_review integration; do \
	    python3 -m docutils --report=2 --halt=2 $$document.rst /dev/null || exit 1; \
	done
	python3 -m docutils --report=2 --halt=2 README.rst /dev/null
	@echo "docs: every document builds"

# Scan shift through every chain of the placed netlist; VERILATE names the simulator, with Verilator's options
SCAN_DIR = build/scan
VERILATE ?= verilator
.PHONY: scan-shift
SCAN_DB ?= $(RESULTS_DIR)/3_place.odb
scan-shift: $(SCAN_DB) flow/netlist.tcl scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST=$(SCAN_DIR)/rosendale_gfp.v $(call layout,flow/netlist.tcl) 2>&1 | tee $(SCAN_DIR)/netlist.log
	VERILATE="$(VERILATE)" python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/rosendale_gfp.v --work $(SCAN_DIR)/run \
	    2>&1 | tee $(SCAN_DIR)/scan_shift.log

# Regional clock gate coverage and SLVT share of the placed database
.PHONY: gate-coverage
gate-coverage: $(RESULTS_DIR)/3_place.odb scripts/gate_coverage.tcl
	@mkdir -p $(SCAN_DIR)
	$(call layout,scripts/gate_coverage.tcl) 2>&1 | tee $(SCAN_DIR)/gate_coverage.log

# Power map of the final layout from sign-off's instance power, and the keep-out against its hot spot
SIGNOFF_OUT ?= build/signoff/rosendale_gfp
.PHONY: power-map
power-map: $(FINAL_DEF) scripts/power_map.py
	python3 scripts/power_map.py --instances $(SIGNOFF_OUT)/power/instances.tsv --def $(FINAL_DEF) \
	    --limits $(SIGNOFF_LIMITS) --lef-dir $(PLATFORM_DIR)/lef 2>&1 | tee $(RESULTS_DIR)/power_map.log

# Floorplan check on the final layout, with the monitor path
.PHONY: check-final-floorplan
check-final-floorplan: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(FINAL_DEF) --path flow/config.mk --report $(RESULTS_DIR)/floorplan_final.txt

# Route a stand-in monitor from the keep-out out through the path, and join it to the block's M5 supply pieces
# The trial runs through layout_pinned, as the routing stages do, because the router reports the kit's M5 density
# rules as having no window. Release 1.0's abstract, which has no path, fails it (run record "Monitor path checks").
ABSTRACT ?= $(RESULTS_DIR)/views/$(DESIGN_NAME).lef
MONITOR_TRIAL_DIR = $(RESULTS_DIR)/monitor_trial
.PHONY: monitor-trial
monitor-trial: $(ABSTRACT) scripts/monitor_trial.tcl tests/cases/monitor.lef
	@mkdir -p $(MONITOR_TRIAL_DIR)
	ABSTRACT=$(ABSTRACT) TRIAL_DIR=$(MONITOR_TRIAL_DIR) $(call layout_pinned,scripts/monitor_trial.tcl) 2>&1 \
	    | tee $(MONITOR_TRIAL_DIR)/monitor_trial.log

# Every register takes SI in shift, the proof behind that mode's false hold paths into D; SELECT_MODE=func fails
SELECT_DB ?= $(FINAL_DB).odb
SELECT_MODE ?= shift
.PHONY: check-shift-select
check-shift-select: $(SELECT_DB) scripts/check_shift_select.tcl constraints/shift.sdc
	SELECT_DB=$(SELECT_DB) SELECT_MODE=$(SELECT_MODE) $(call layout_pinned,scripts/check_shift_select.tcl) 2>&1 \
	    | tee $(RESULTS_DIR)/shift_select_$(SELECT_MODE).log

# Failing setup ends of a saved stage at the slow corner, by unit and cause
STAGE ?= 4_cts_unrepaired
.PHONY: failing-paths
failing-paths: scripts/failing_classes.py
	STAGE=$(STAGE) $(call layout_pinned,tools/failing_paths.tcl) 2>&1 | tee $(RESULTS_DIR)/$(STAGE)_failing.log
	python3 scripts/failing_classes.py $(RESULTS_DIR)/$(STAGE)_failing.tsv --label $(STAGE) 2>&1 \
	    | tee $(RESULTS_DIR)/$(STAGE)_failing_classes.txt

# Cells inserted by hold repair in the final netlist, failing above the release's limit
HOLD_NETLIST ?= $(FINAL_DB).v
HOLD_CELL_LIMIT = 4000
.PHONY: hold-cells
hold-cells: $(HOLD_NETLIST) scripts/hold_cells.py
	python3 scripts/hold_cells.py $(HOLD_NETLIST) --max $(HOLD_CELL_LIMIT) \
	    --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' '$(PLATFORM_DIR)/lef/fake*.lef' \
	    2>&1 | tee $(RESULTS_DIR)/hold_cells.log

# Sign-off: the final layout and its views, the whole run on them, then the project's own checks on the same layout
.PHONY: signoff
signoff: $(FINAL_DB).gds
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(FINAL_DB).odb || status=1; \
	$(MAKE) trunk-plan || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FINAL_DB).odb SCAN_DIR=build/scan_final || status=1; \
	COVERAGE_DB=$(FINAL_DB).odb $(MAKE) gate-coverage || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) power-map || status=1; \
	$(MAKE) check-final-floorplan || status=1; \
	$(MAKE) monitor-trial || status=1; \
	$(MAKE) hold-cells || status=1; \
	$(MAKE) check-shift-select || status=1; \
	$(MAKE) vcg16 || status=1; \
	exit $$status

# Hand-off views of the final layout: GDS, abstract, netlists, and SPEF, constraints and timing models at each corner.
# Each corner runs in a session of its own, since a fast view written beside the slow corner takes its delays, and
# each mode's timing model too: func in $(DESIGN_NAME)_<P>.lib, scan shift in $(DESIGN_NAME)_shift_<P>.lib. The
# corners' run-time macro views go to the views' logs, away from the flow's results.
VIEWS_SOURCE ?= $(RESULTS_DIR)
VIEWS_STAGE ?= 6_final
VIEWS_DIR ?= $(RESULTS_DIR)/views
VIEW_CORNERS = slow:SS typical:TT fast:FF
VIEW_SCRIPTS = flow/views.tcl flow/views_corner.tcl flow/timing_model.tcl scripts/check_abstract.tcl scripts/check_sdc.tcl \
    flow/corners.tcl constraints/func.sdc constraints/shift.sdc
.PHONY: views
views: $(VIEW_SCRIPTS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	@echo "views: copied $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds to $(VIEWS_DIR)/$(DESIGN_NAME).gds"
	VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS_DIR) $(call layout_pinned,flow/views.tcl) 2>&1 \
	    | tee $(VIEWS_DIR)/logs/views.log
	VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS_DIR) $(call layout_pinned,scripts/check_abstract.tcl) 2>&1 \
	    | tee $(VIEWS_DIR)/logs/check_abstract.log
	for corner in $(VIEW_CORNERS); do \
	    process=$${corner#*:}; \
	    export CORNERS=$${corner%:*} CORNER_PROCESSES=$$process VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS_DIR) \
	        RESULTS_DIR=$(VIEWS_DIR)/logs; \
	    $(call layout_pinned,flow/views_corner.tcl) 2>&1 | tee $(VIEWS_DIR)/logs/views_$$process.log || exit 1; \
	    $(call layout_pinned,scripts/check_sdc.tcl) 2>&1 | tee $(VIEWS_DIR)/logs/check_sdc_$$process.log || exit 1; \
	    if sed -n '/^sdc check: reading/,/^sdc check: read /p' $(VIEWS_DIR)/logs/check_sdc_$$process.log | grep WARNING; then \
	        echo "views: the stand-alone constraints at $$process raise warnings"; exit 1; \
	    fi; \
	    VIEWS_MODE=func $(call layout_pinned,flow/timing_model.tcl) 2>&1 | tee $(VIEWS_DIR)/logs/timing_model_$$process.log \
	        || exit 1; \
	    VIEWS_MODE=shift $(call layout_pinned,flow/timing_model.tcl) 2>&1 \
	        | tee $(VIEWS_DIR)/logs/timing_model_shift_$$process.log || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    for view in $(DESIGN_NAME)_$${corner#*:}.lib $(DESIGN_NAME)_shift_$${corner#*:}.lib; do \
	        test -s $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view is missing"; exit 1; }; \
	    done; \
	done
	@echo "views: wrote" $(VIEWS_DIR)/*.*

# Hold slack of each endpoint in each mode and corner, before repair by default, sorted into classes
HOLD_DB ?= $(RESULTS_DIR)/4_cts_unrepaired.odb
HOLD_OUT ?= $(RESULTS_DIR)/hold_endpoints.tsv
.PHONY: hold-endpoints
hold-endpoints:
	HOLD_DB=$(HOLD_DB) HOLD_OUT=$(HOLD_OUT) HOLD_SPEF=$(HOLD_SPEF) $(call layout_pinned,scripts/hold_endpoints.tcl) \
	    2>&1 | tee $(HOLD_OUT:.tsv=.log)
