# Placed or routed netlist

# Read the placed database, or the one that NETLIST_DB names
set database [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database

# Write the netlist without the taps and fill, which have no Liberty view
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(NETLIST)
puts "netlist: $::env(NETLIST) written from $database"
