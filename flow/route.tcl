# rosendale_gfp routing

source flow/corners.tcl
set results $::env(RESULTS_DIR)

read_db $results/4_cts.odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
# Repair with the flow's hold guard at the ports, as after the tree
set ::clock_tree_built 1
set ::port_hold_guard $::env(PORT_HOLD_GUARD)
read_modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(CTS_TREE_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_PAD_BUFFER)]

# Keep M5 off the register files' pin edges
# The register files' M4 pins are 24 nm wide and sit 76 nm from the macro's M4 obstruction. A via dropped onto
# them from M5 reaches into that obstruction and the supply pins, which left over a thousand violations at the
# ingress FIFOs, so the pins are left on M4 alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(REGFILE_PIN_STRIP) * $dbu)}]
set m5_spacing [expr {round(0.072 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lassign [[lindex [$inst getITerms] 0] getAvgXY] found pin_x pin_y
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set edge [list [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        set edge [list [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]]
    }
    # Leave the supply straps that cross the edge out of the obstruction, or each counts as a short
    set pieces [list [list [lindex $edge 0] [lindex $edge 2]]]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"
                    || [$shape yMax] <= [lindex $edge 1] || [$shape yMin] >= [lindex $edge 3]} {
                    continue
                }
                set strap_left [expr {[$shape xMin] - $m5_spacing}]
                set strap_right [expr {[$shape xMax] + $m5_spacing}]
                set kept {}
                foreach piece $pieces {
                    lassign $piece left right
                    if {$strap_right <= $left || $strap_left >= $right} {
                        lappend kept $piece
                        continue
                    }
                    if {$strap_left > $left} {
                        lappend kept [list $left $strap_left]
                    }
                    if {$strap_right < $right} {
                        lappend kept [list $strap_right $right]
                    }
                }
                set pieces $kept
            }
        }
    }
    foreach piece $pieces {
        lassign $piece left right
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $left [lindex $edge 1] $right [lindex $edge 3]
    }
    puts "route: M5 kept off the pin edge of [$inst getName] in [llength $pieces] pieces"
}

# Route globally
# Without -allow_congestion the router stops on overflow that it cannot clear, and the run ends there.
global_route -congestion_report_file $results/5_1_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route "global route"

# Repair the timing that the global routes change
# The slew margin keeps a tenth of each limit in hand for the detailed routes.
global_route -start_incremental
repair_design -case_ports -slew_margin $::env(ROUTE_SLEW_MARGIN)

# Repair the test enables' trees for slew as well
# Both modes hold scan_en and test_mode constant, so the timer gives their nets no slew and the repair above
# passes them by, though sign-off judges it (0.35 ns on scan_en leaves against 0.32). Their case values are
# lifted for one more repair of the design rules and then set again.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_corners route "global route, repaired"
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/5_1_global_route_setup.rpt

write_db $results/5_1_global_route.odb
write_def $results/5_1_global_route.def

# Stop before detailed routing where setup is far from met
# Detailed routing takes over an hour at this size and gains some setup, so it starts only within the floor.
set worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack]
if {$worst < $::env(ROUTE_SETUP_FLOOR)} {
    error [format "route: setup at %.1f ps after global routing, below the floor of %s ps" $worst $::env(ROUTE_SETUP_FLOOR)]
}

# Check antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so a violation stops the run.
set antennas [check_antennas -report_file $results/5_1_antennas.rpt]
puts "route: $antennas antenna violations after global routing"
if {$antennas > 0} {
    error "route: antenna violations and no diode cell to repair them"
}

# Route in detail
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
puts "route: detailed routing leaves [violation_count $results/5_2_route_drc.rpt] violations"
write_db $results/5_2_detailed_route.odb

# Fill the rows
# Fill cells carry only the rails, so they go in after routing. Decaps would meet the wires, so none are used.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_route.odb
write_def $results/5_route.def
