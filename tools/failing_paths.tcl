# Failing endpoints of a saved stage

source flow/setup.tcl
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)
set_thread_count $::env(LAYOUT_THREADS)

read_db $results/$stage.odb
read_sdc constraints/func.sdc

# Time the port budgets against the built tree
if {[string match *cts* $stage] || [string match {[56]_*} $stage]} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
}
estimate_parasitics -placement

# List each failing end with where its time goes
report_failing_paths -format tsv -bits -file $results/${stage}_failing.tsv
puts [format "failing paths: %s, worst setup slack %.1f ps, total negative slack %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
