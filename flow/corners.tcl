# Libraries at the slow and fast corners

set_thread_count 8
set platform $::env(PLATFORM_DIR)

# Read the technology, the cells in three flavours and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Copy the macros' views for each corner
# The macros have one typical view, which both corners read, and the SDC derates it by 10%. The timer takes one
# library name once, so each corner reads a run-time copy under a name of its own.
proc macro_view {macro corner} {
    set folder $::env(RESULTS_DIR)/libraries
    file mkdir $folder
    set source [open $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib]
    set text [read $source]
    close $source
    if {![regsub {library\s*\(\s*[A-Za-z0-9_]+\s*\)} $text "library (${macro}_$corner)" text]} {
        error "corners: no library name in the view of $macro"
    }
    set copy [open $folder/${macro}_$corner.lib w]
    puts -nonewline $copy $text
    close $copy
    return $folder/${macro}_$corner.lib
}

# Read SS for setup and FF for hold
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) process $::env(CORNER_PROCESSES) {
    set libraries($corner) {}
    foreach flavour {LVT RVT SLVT} {
        lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
        foreach group {INVBUF_%s_%s_nldm_220122 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
            lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $process].lib.gz
        }
    }
    foreach macro $::env(MACROS) {
        lappend libraries($corner) [macro_view $macro $corner]
    }
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# Lower the ports' minimum delays for hold repair
# With ::port_hold_guard set, as the repair stages set it, each port's minimum input and output delay is read that
# many ps lower, so that hold repair keeps more in hand at the ports: the flow's session holds both corners and so
# counts the budgets from another reference register than sign-off, which takes one corner at a time. The
# constraint files stay as the specification gives them, and the views and sign-off read them unchanged.
proc guarded_port_delay {command args} {
    set at [lsearch -exact $args -min]
    if {[info exists ::port_hold_guard] && $at >= 0 && [string is double -strict [lindex $args $at+1]]} {
        lset args $at+1 [expr {[lindex $args $at+1] - $::port_hold_guard}]
    }
    uplevel 1 [list $command {*}$args]
}

# Read the functional and scan shift constraints against the built tree
# Shift gets a scene at each corner of its own, so that repair also pads the hold paths that scan_clk times
# across the three trees. The functional mode must be named before any constraint is read, since the first
# mode named replaces the unnamed one with all its constraints.
proc read_modes {} {
    if {[info exists ::port_hold_guard] && [info commands ::flow_set_input_delay] eq ""} {
        rename ::set_input_delay ::flow_set_input_delay
        rename ::set_output_delay ::flow_set_output_delay
        interp alias {} ::set_input_delay {} guarded_port_delay ::flow_set_input_delay
        interp alias {} ::set_output_delay {} guarded_port_delay ::flow_set_output_delay
        puts "corners: port minimum delays read $::port_hold_guard ps lower for hold repair"
    }
    set_mode func
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_mode shift
    foreach corner $::env(CORNERS) {
        define_scene shift_$corner -mode shift -liberty $::libraries($corner)
    }
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# Set wire values
# The kit gives M8 and M9 no resistance, which stops the grid analysis, so take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# Report setup and hold at each corner
proc report_corners {stage label} {
    foreach corner [lmap scene [get_scenes] { get_name $scene }] {
        set figures {}
        foreach delay {max min} {
            set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            lappend figures [get_property [lindex $worst 0] slack] $total [llength $failing]
        }
        puts [format "%s: %s, %s scene: setup %.1f ps (TNS %.1f ps, %d ends), hold %.1f ps (TNS %.1f ps, %d ends)" \
            $stage $label $corner {*}$figures]
    }
}
