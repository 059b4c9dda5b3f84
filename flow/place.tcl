# rosendale_gfp placement

source flow/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place once to order the scan chains
global_placement -density $::env(PLACE_DENSITY)

# Stitch the chains by place
source flow/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS)

# Buffer the ports
buffer_ports

# Buffer the test ports too
# Port buffering leaves out the inputs that case analysis holds, and the chain outputs' gates drive their ports
# straight, so each port but the clock roots gets a buffer of its own here.
proc port_unbuffered {bterm} {
    set cells [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    expr {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]}
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $::env(CLOCK_PORTS) || ![port_unbuffered $bterm]} {
        continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects [get_ports $name]] \
        -buffer_name port_buffer_$label -net_name port_net_$label
}
set unbuffered [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::env(CLOCK_PORTS) &&
        [port_unbuffered $bterm] ? [$bterm getName] : [continue]}
}]
if {[llength $unbuffered]} {
    error "place: [llength $unbuffered] ports still meet logic unbuffered, such as [lindex $unbuffered 0]"
}

# Place again with the chains, for timing and routability
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Repair slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
improve_placement
check_placement -verbose
global_connect

write_db $results/3_place.odb
write_def $results/3_place.def

# Stop on endpoints that no check times
# The timer lists the reset synchronizers' first stages as unconstrained, though their set_max_delay times them,
# so each listed endpoint is looked up again and only one without any timed path stops the flow.
check_setup -verbose > $results/3_place_check_setup.rpt
set listing [open $results/3_place_check_setup.rpt]
set unconstrained {}
set within 0
foreach line [split [read $listing] "\n"] {
    if {![string match "  *" $line]} {
        set within [string match "Warning:*unconstrained endpoints*" $line]
    } elseif {$within} {
        set endpoint [string trim $line]
        if {![llength [find_timing_paths -to [get_pins $endpoint] -group_path_count 1]]} {
            lappend unconstrained $endpoint
        }
    }
}
close $listing
if {[llength $unconstrained]} {
    error "place: [llength $unconstrained] endpoints are not timed, such as [lindex $unconstrained 0]"
}
puts "place: every endpoint is timed"

# Stop on open supplies
check_power_grid -net VDD
check_power_grid -net VSS
