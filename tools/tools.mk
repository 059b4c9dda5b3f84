# Tool commands for the flow

SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl

# Run one layout script. The run stops at any constraint that matches nothing and at any value it would
# have to guess; the reset inputs, timed by set_max_delay alone, are let past the setup check's complaint.
layout = LAYOUT_SCRIPT=$(1) laypnr --no-guess --allow STA-9760,STA-9764 -exit -no_init -no_splash -threads 8 \
    tools/layout_stage.tcl
