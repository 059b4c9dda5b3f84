# Hold slack of every endpoint near or below zero, in each mode and corner, for the hold-repair classes
#
# HOLD_DB names the database. With HOLD_SPEF the routed parasitics are read, with HOLD_SPEF = global those of
# the global routes are estimated, and otherwise those of the placement. Each line of HOLD_OUT gives the scene, the endpoint, the startpoint, the slack in ps, the data
# path's cells from start to end, and the clock nets at the launching and capturing registers' clock pins. The margin
# of the flow's repair is not in the slack. scripts/hold_classes.py sorts the lines into classes.

source flow/corners.tcl
set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_modes
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) eq "global"} {
    estimate_parasitics -global_routing
} elseif {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
set limit [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 60}]

# The clock net at a register's clock pin, or - for a port
proc clock_net {pin} {
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin is_port]} { return - }
    set inst [get_cells -of_objects $pin]
    if {![get_property $pin is_clock]} {
        # A register's startpoint is its output: take the clock pin of its cell
        set clocks [get_pins -of_objects $inst -filter "is_clock == 1"]
        if {![llength $clocks]} { return - }
        set pin [lindex $clocks 0]
    }
    set net [get_nets -of_objects $pin]
    expr {$net eq "" ? "-" : [get_full_name $net]}
}

set out [open $::env(HOLD_OUT) w]
puts $out "# scene\tendpoint\tstartpoint\tslack_ps\tcells\tlaunch_clock_net\tcapture_clock_net"
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    set_mode $mode
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $limit -group_path_count 10000000 \
        -endpoint_path_count 1]
    set count 0
    foreach path $paths {
        set cells {}
        set launch ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_full_name $pin]
            set inst [string range $inst 0 [string last / $inst]-1]
            set master [get_property [get_cells $inst] ref_name]
            if {![llength $cells] || [lindex $cells end] ne "$inst:$master"} {
                lappend cells "$inst:$master"
            }
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch [clock_net $start]
        set capture [clock_net [get_property $path endpoint_clock_pin]]
        puts $out [join [list $scene [get_full_name $end] [get_full_name $start] \
            [format %.2f [get_property $path slack]] [join $cells " "] $launch $capture] \t]
        incr count
    }
    puts "hold endpoints: $scene, $count endpoints at or below $limit ps"
}
set_mode func
close $out
