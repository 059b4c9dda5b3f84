# Placed netlist

read_db $::env(RESULTS_DIR)/3_place.odb

# Write the netlist without the taps, which have no Liberty view
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(NETLIST)
puts "netlist: $::env(NETLIST) written from 3_place.odb"
