# rosendale_gfp final layout

source flow/corners.tcl
set results $::env(RESULTS_DIR)

read_db $results/5_route.odb
set ::clock_tree_built 1
read_modes

# Write the layout before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $results/6_final.v

# Count what the router's checker finds on the final wires
drt::check_drc -output_file $results/6_final_drc.rpt
set file [open $results/6_final_drc.rpt]
puts "final: [regexp -all -line {^violation type:} [read $file]] routing violations"
close $file

# Extract the routed wires and time both corners
# The kit has one set of extraction rules, so both corners share the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_corners final "extracted"
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $results/6_final_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        > $results/6_final_${corner}_hold.rpt
}
report_design_area
