# Tool commands for the flow

SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl

# Run one layout script. The run stops at any constraint that matches nothing and at any value it would
# have to guess; the reset inputs, timed by set_max_delay alone, are let past the setup check's complaint.
layout = LAYOUT_SCRIPT=$(1) laypnr --no-guess --allow STA-9760,STA-9764 -exit -no_init -no_splash -threads 8 \
    tools/layout_stage.tcl

# Run one layout script at both corners on cores 0 to 7, so that long runs repeat at their thread count beside other
# work. LAYOUT_CORES and LAYOUT_THREADS move a run that goes beside a long one onto other cores. The kit's fast RVT
# XOR2x2 and XNOR2x2 carry a non-unate arc beside their unate ones, which the slow corner lacks, so the timer passes
# it by (STA-1122) and times both corners on the unate arcs. The end checks name no corner and take the first
# (STA-1556), which is right for placement, grid and clocks. The kit's technology LEF states no antenna rule, so the
# antenna check finds nothing by design (ANT-9700). Its density limits for M5 name no window, so the router's checker
# cannot judge density (DRT-9890), which is left to the kit's DRC deck.
LAYOUT_CORES ?= 0-7
LAYOUT_THREADS ?= 8
layout_pinned = LAYOUT_SCRIPT=$(1) LAYOUT_THREADS=$(LAYOUT_THREADS) taskset -c $(LAYOUT_CORES) laypnr --no-guess \
    --allow STA-9760,STA-9764,STA-1556,ANT-9700,DRT-9890,STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 -exit -no_init \
    -no_splash -threads $(LAYOUT_THREADS) tools/layout_stage.tcl

# Tree options of the layout tool's own
# The tree builder copies no clock gate, and builds no tree later than it must to spare hold buffers, because the
# trunk and its delay buffers set every region's latency.
export CTS_TOOL_ARGS = -no_gate_clones -no_tree_balance

# Simulator for the project's own netlist simulations (scan shift), with Verilator's options
VERILATE = poppy verilate
