# Monitor path ECO settings

# Folder of the ECO's own results; release 1.0's routed database stays in RESULTS_DIR
export ECO_DIR ?= build/eco
export ECO_STAGE = 7_eco

# Path from the keep-out to the north edge
export MONITOR_SIGNALS = 8
export PATH_LAYER = M5
export PATH_TRACKS = 16
export PATH_ENTRY = 5
export PATH_PIN_CLEARANCE = 10
