# Stand-alone constraints against the flow's

source flow/corners.tcl
set_thread_count $::env(LAYOUT_THREADS)
if {[llength $::env(CORNERS)] != 1} {
    error "sdc check: load one corner a run, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set process $::env(CORNER_PROCESSES)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
puts "sdc check: $corner corner ($process)"

# Read the hand-off netlist and SPEF, then each mode's file as the views were written
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$process.spef
read_spef -name extracted $views/${design}_$process.spef
foreach mode {func shift} {
    set_mode $mode
    if {$mode eq "shift"} {
        define_scene shift_$corner -mode shift -liberty $::libraries($corner) -spef extracted
    }
    set sdc $views/${design}_${mode}_$process.sdc
    puts "sdc check: reading $sdc"
    read_sdc $sdc
    puts "sdc check: read $sdc"
}
set_mode func

# Compare each mode's worst slack with the flow's
set file [open $views/logs/slack_flow_$process.txt]
set flow {}
foreach line [split [string trim [read $file]] "\n"] {
    dict set flow [lrange $line 0 2] [lindex $line 3]
}
close $file
set differ 0
foreach mode {func shift} scene [list $corner shift_$corner] {
    foreach delay {max min} {
        foreach {paths options} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$options -group_path_count 1 \
                -sort_by_slack] 0]
            set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
            set expected [dict get $flow [list $mode $delay $paths]]
            puts "sdc check: $corner $mode worst $delay slack of $paths paths $slack ps, flow $expected ps"
            # Require the flow's worst slack of all paths, and no port path better than the flow's. An output path
            # may come out worse, since the timer removes the pessimism of the clock path that a launching register
            # shares with the flow's reference register, and a number has no clock path. Where the worst path of
            # all is a port path, the port rule holds for it too.
            set port_path [expr {$path ne "" && ([get_property [get_property $path endpoint] is_port]
                || [get_property [get_property $path startpoint] is_port])}]
            if {$slack eq "none" || $expected eq "none"} {
                set fault [expr {$slack ne $expected}]
            } elseif {$paths eq "all" && !$port_path} {
                set fault [expr {abs($slack - $expected) > 0.011}]
            } else {
                set fault [expr {$slack - $expected > 0.011}]
            }
            incr differ $fault
        }
    }
}
if {$differ} {
    error "sdc check: $differ worst slacks differ from the flow's at $process, or are better at the ports"
}
puts "sdc check: the stand-alone files give the flow's worst slacks at $process"
