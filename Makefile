# rosendale_gfp flow

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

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

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(LAYOUT_SCRIPTS)
	$(call layout,flow/floorplan.tcl) 2>&1 | tee $(RESULTS_DIR)/2_floorplan.log

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/timing.tcl $(LAYOUT_SCRIPTS)
	$(call layout,flow/place.tcl) 2>&1 | tee $(RESULTS_DIR)/3_place.log
	STAGE=3_place $(call layout,flow/timing.tcl) 2>&1 | tee $(RESULTS_DIR)/3_place_timing.log

$(RESULTS_DIR)/4_cts_trial.odb: $(RESULTS_DIR)/3_place.odb flow/cts_trial.tcl flow/timing.tcl $(LAYOUT_SCRIPTS)
	$(call layout,flow/cts_trial.tcl) 2>&1 | tee $(RESULTS_DIR)/4_cts_trial.log
	STAGE=4_cts_trial $(call layout,flow/timing.tcl) 2>&1 | tee $(RESULTS_DIR)/4_cts_trial_timing.log

early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/rosendale_gfp.toml --early $(RESULTS_DIR)/3_place.def

check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(RESULTS_DIR)/3_place.def --report $(RESULTS_DIR)/floorplan_scan.txt

.PHONY: equiv
equiv: $(RESULTS_DIR)/3_place.odb
	@mkdir -p build/equiv
	tools/equiv.sh build/equiv $(SYNTH_SOURCES) 2>&1 | tee build/equiv/equiv.log

# Function checks: lock, design, bench and mutants
.PHONY: function
function:
	signoff run signoff/rosendale_gfp.toml --only lock,design,bench,mutants --out build/signoff/function

# Reference model against its known answers
.PHONY: model-selftest
model-selftest:
	model/selftest.sh

# Continuous integration: function, model self-test, flow through placement and its checks
.PHONY: ci
ci: function model-selftest place check-floorplan equiv early
	@echo "ci: every step passed"

# Layout picture for the README
.PHONY: picture
picture: $(RESULTS_DIR)/3_place.odb flow/picture.tcl
	DEF=$(RESULTS_DIR)/3_place.def RESOLUTION=0.12 PICTURE=$(RESULTS_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(RESULTS_DIR)/picture.log 2>&1
	convert $(RESULTS_DIR)/placed_full.png -resize 760x -colors 64 doc/images/placed.png

# Four-state simulation after each reset
.PHONY: xcheck
xcheck:
	tools/xcheck.sh
