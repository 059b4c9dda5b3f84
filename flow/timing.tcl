# Timing of a saved stage at the slow corner

source flow/setup.tcl
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)

read_db $results/$stage.odb
read_sdc constraints/func.sdc

# Time the port budgets against the built tree
set tree [string match *cts* $stage]
if {$tree} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
}
estimate_parasitics -placement

# Report the worst paths of each clock
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/${stage}_hold.rpt
foreach clock {clk_line clk_fab clk_cfg} {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $worst]} {
        set path [lindex $worst 0]
        puts [format "timing: %s worst setup slack %.1f ps, %s to %s" $clock [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
        puts "timing: $clock has no setup path"
    }
}
puts [format "timing: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area

# Report insertion and skew of the tree
if {$tree} {
    report_clock_latency -digits 1 > $results/${stage}_latency.rpt
    report_clock_skew -digits 1 > $results/${stage}_skew.rpt
    report_clock_skew -hold -digits 1 >> $results/${stage}_skew.rpt
    foreach clock {clk_line clk_fab clk_cfg} {
        set arrivals [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
        set arrivals [lsort -real $arrivals]
        puts [format "timing: %s insertion %.1f to %.1f ps at %d clock pins, skew %.1f ps" $clock \
            [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
        puts [format "timing: gate %s clock pin at %.1f ps" [get_full_name $gate] [get_property $clock_pin arrival_max_rise]]
    }
}
