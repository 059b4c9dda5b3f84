# Monitor path ECO targets

# Route a stand-in monitor from the keep-out out through the path, and join it to the block's M5 supply pieces
# The trial runs through layout_pinned, as the routing stages do, because the router reports the kit's M5 density
# rules as having no window. Give ABSTRACT=views/$(DESIGN_NAME).lef to see release 1.0's abstract fail.
ABSTRACT ?= $(ECO_DIR)/views/$(DESIGN_NAME).lef
MONITOR_TRIAL_DIR = $(ECO_DIR)/monitor_trial

.PHONY: monitor-trial
monitor-trial: $(ABSTRACT) scripts/monitor_trial.tcl tests/cases/monitor.lef
	@mkdir -p $(MONITOR_TRIAL_DIR)
	ABSTRACT=$(ABSTRACT) TRIAL_DIR=$(MONITOR_TRIAL_DIR) $(call layout_pinned,scripts/monitor_trial.tcl) 2>&1 \
	    | tee $(MONITOR_TRIAL_DIR)/monitor_trial.log
