# Scan select in shift: the proof behind shift mode's false hold paths into D
#
# constraints/shift.sdc drops hold on the paths from one register into another's D pin, because scan_en holds each
# scan flop's select on SI while the chains shift. This check reads the final database with that mode's constraints and asks the timer's
# constant propagation for the value at each register's scan enable pin: every edge-triggered register with a D
# pin, which the exception names, must be a scan flop, and its SE pin must be at 1. SELECT_MODE names the mode (shift by default); in
# func, where scan_en is 0, the check fails, which shows it can.

source flow/corners.tcl
set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(SELECT_DB)
set ::clock_tree_built 1
read_modes
set mode [expr {[info exists ::env(SELECT_MODE)] ? $::env(SELECT_MODE) : "shift"}]
set_mode $mode

set registers 0
set faults {}
foreach cell [all_registers -edge_triggered] {
    # The exception names the D pins of the edge-triggered registers, so every register with a D pin is held here
    if {![llength [get_pins -quiet -of_objects $cell -filter "name == D"]]} {
        continue
    }
    incr registers
    set select [get_pins -quiet -of_objects $cell -filter "name == SE"]
    if {![llength $select]} {
        lappend faults "[get_full_name $cell] ([get_property $cell ref_name]) has no scan select"
        continue
    }
    set value [sta::pin_sim_logic_value $select]
    if {$value ne "1"} {
        lappend faults "[get_full_name $select] is at '$value' in $mode"
    }
}
puts "shift select: $registers registers read in mode $mode"
if {$registers == 0} {
    puts "shift select: FAIL, no register found"
    exit 1
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "shift select: $fault"
    }
    puts "shift select: FAIL, [llength $faults] of $registers registers do not take SI in $mode"
    exit 1
}
puts "shift select: PASS, every one of the $registers registers takes SI in $mode, so none captures D"
