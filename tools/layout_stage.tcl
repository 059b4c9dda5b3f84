# Layout stage with its end checks

# Judge each stage by what it must reach by then. Timing is reported, not required, before the tree is
# routed, and the reset synchronizers' first stages are timed by set_max_delay alone, which the timed
# check does not count, so flow/place.tcl checks endpoints itself. The timing model leaves out the exceptions that end
# on a clock (LPN-0006), which only makes its arcs tighter, so that message is let past there.
switch [file rootname [file tail $::env(LAYOUT_SCRIPT)]] {
    floorplan { check_run power_grid }
    place { check_run {placement power_grid} }
    cts_trial { check_run {placement power_grid clocked} }
    timing { check_run placement }
    cts { check_run {placement power_grid clocked} }
    route { check_run {placement power_grid clocked routed route_violations antennas} }
    final { check_run {placement power_grid clocked routed} }
    path { check_run {placement power_grid clocked routed route_violations antennas} }
    monitor_trial { check_run {routed route_violations} }
    clock_report { check_run clocked }
    trunk_plan { check_run clocked }
    views_corner { check_run {placement power_grid clocked routed} }
    timing_model { check_run -allow LPN-0006 {placement power_grid clocked routed} }
    check_sdc { check_run clocked }
    hold_endpoints { check_run clocked }
    check_shift_select { check_run clocked }
    failing_paths { check_run placement }
}
source $::env(LAYOUT_SCRIPT)
