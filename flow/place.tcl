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
# straight, so each port but the functional clock roots gets a buffer of its own here.
proc port_buffer {bterm} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return [[lindex $iterms 0] getInst]
    }
    return NULL
}
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::env(CLOCK_PORTS) ? [continue] : $bterm}
}]
foreach bterm $ports {
    if {[port_buffer $bterm] eq "NULL"} {
        set name [$bterm getName]
        set label [regsub -all {[^A-Za-z0-9]+} $name _]
        set cell [expr {$name eq "scan_clk" ? $::env(SCAN_CLOCK_BUFFER) : $::env(PORT_BUFFER)}]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name port_buffer_$label -net_name port_net_$label
    }
}

# Give each root mux its own scan_clk buffer
# In shift mode scan_clk is a clock, which later repair leaves alone, and one buffer cannot drive the wire to
# all three muxes within the slew limit.
set scan_clock_net [[[port_buffer [$block findBTerm scan_clk]] findITerm Y] getNet]
set index 0
foreach iterm [$scan_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) \
            -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_clock_buffer_$index -net_name scan_clock_net_$index
        incr index
    }
}

# Keep the port buffers through the later repairs, which would take some out again
set port_buffers [lmap bterm $ports { port_buffer $bterm }]
if {"NULL" in $port_buffers} {
    error "place: a port still meets logic unbuffered"
}
set_dont_touch [concat [lmap inst $port_buffers { get_cells [$inst getName] }] [get_cells scan_clock_buffer_*]]
puts "place: [llength $port_buffers] port buffers and $index scan_clk buffers kept"

# Place again with the chains, for timing and routability
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Put each port buffer beside its pin
# The placer leaves some of them next to their logic, so that a buffer kept from repair drives the long wire
# to its pin. Beside the pin it drives only the pin, and repair buffers the wire on the logic's side.
set core [$block getCoreArea]
foreach bterm $ports {
    set buffer [port_buffer $bterm]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
    $buffer setLocation $x $y
}

# Repair slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
improve_placement
check_placement -verbose
global_connect

set unbuffered [lmap bterm $ports { expr {[port_buffer $bterm] eq "NULL" ? [$bterm getName] : [continue]} }]
if {[llength $unbuffered]} {
    error "place: [llength $unbuffered] ports meet logic unbuffered, such as [lindex $unbuffered 0]"
}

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
