# rosendale_gfp trial clock tree

source flow/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_place.odb
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the regional gates and root muxes as instantiated
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set roots [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $::env(SCAN_DOMAINS)]] -filter "direction == input"]]
puts "cts: keeping [llength $gates] gates and [llength $roots] root muxes"
set_dont_touch [concat $gates $roots]

# Free the tree's own cells, SLVT among them
unset_dont_use [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]

# Price clock wires on the layers the trunk will take
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build the trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones
set_propagated_clock [all_clocks]

# Legalize the tree's cells
detailed_placement
global_connect

write_db $results/4_cts_trial.odb
write_def $results/4_cts_trial.def
