# rosendale_gfp clock trees

source flow/corners.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_place.odb
set_mode func
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set row_height 0.270

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc put_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Find the root muxes, the regional gates and their nets
set roots {}
foreach port {clk_line clk_fab clk_cfg} {
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    dict set roots $port $mux
}
set line_root [output_net [dict get $roots clk_line]]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}
puts "cts: regions [dict keys $gates] on $::env(CTS_GATE_CELL), root muxes on $::env(CTS_MUX_CELL)"
if {[dict size $gates] != 4} {
    error "cts: [dict size $gates] regional gates found, 4 expected"
}

# Set the gates and root muxes in SLVT
dict for {region gate} $gates {
    $gate swapMaster [$db findMaster $::env(CTS_GATE_CELL)]
}
dict for {port mux} $roots {
    $mux swapMaster [$db findMaster $::env(CTS_MUX_CELL)]
}

# Take the macros' clock pins off the clock nets
# The tree builder would put the macros on a tree of their own, clocked apart from their registers, so each macro
# is hung on its own region's register tree once that is built.
set clock_nets [list $line_root [output_net [dict get $roots clk_fab]] [output_net [dict get $roots clk_cfg]]]
dict for {region gate} $gates {
    lappend clock_nets [output_net $gate]
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net in $clock_nets} {
            lappend macro_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off their nets"

# Find a tap on the trunk for a group of sinks
# The tap sits as far west as it can without making any path from the root, by way of the tap, longer than the
# longest straight path to the group, so a sink east of its tap costs no latency.
set root_x [microns [lindex [[dict get $roots clk_line] getLocation] 0]]
proc tap_place {net} {
    global root_x middle
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend places [list [microns $x] [microns $y]]
        }
    }
    set bound 0.0
    set total 0.0
    foreach place $places {
        lassign $place x y
        set bound [expr {max($bound, abs($root_x - $x) + abs($y - $middle))}]
        set total [expr {$total + $x}]
    }
    set tap [expr {$total / [llength $places]}]
    while {$tap < $root_x} {
        set longest 0.0
        foreach place $places {
            lassign $place x y
            set longest [expr {max($longest, ($root_x - $tap) + abs($tap - $x) + abs($y - $middle))}]
        }
        if {$longest <= $bound + $::env(CTS_TAP_SLACK)} {
            break
        }
        set tap [expr {$tap + 2.0}]
    }
    return [list $tap [llength $places]]
}

# Give the ungated registers a leaf net of their own
set free_buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_TRUNK_BUFFER)] clock_line_free_root]
set free_net [odb::dbNet_create $block clock_line_free]
$free_net setSigType CLOCK
foreach iterm [$line_root getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $free_net
    }
}
[$free_buffer findITerm Y] connect $free_net

# Place the gates and the ungated root on the trunk
set taps {}
dict for {region gate} $gates {
    lassign [tap_place [output_net $gate]] x count
    lappend taps [list $x $region $gate CLK]
    puts [format "cts: gate of %s at x %.1f um for %d sinks" $region $x $count]
}
lassign [tap_place $free_net] x count
lappend taps [list $x free $free_buffer A]
puts [format "cts: ungated root at x %.1f um for %d sinks" $x $count]
set taps [lsort -real -decreasing -index 0 $taps]

# Build the trunk west along the central channel
# The first trunk buffer stands beside the root mux, which is too weak for the wire. A new stage starts beside
# the first tap beyond the stage length, and the taps in between hang on the stage's net.
proc trunk_stage {x} {
    global block db stage previous middle row_height
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_TRUNK_BUFFER)] clock_trunk_buffer_$stage]
    set net [odb::dbNet_create $block clock_trunk_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    put_at $buffer $x [expr {$middle - $row_height}]
    set previous $net
    incr stage
}
set previous $line_root
set stage 0
set stage_x [expr {$root_x - 2.0}]
trunk_stage $stage_x
foreach tap $taps {
    lassign $tap x region inst pin
    if {$stage_x - $x > $::env(CTS_TAP_MERGE)} {
        trunk_stage $x
        set stage_x $x
    }
    set clock_pin [$inst findITerm $pin]
    $clock_pin disconnect
    $clock_pin connect $previous
    put_at $inst $x [expr {$middle + $row_height * (1 + [lsearch -index 1 $taps $region])}]
}
puts "cts: trunk of $stage buffers from x [format %.1f $root_x] um"

# Move each enable register, and any buffer or inverter behind it, next to its gate
dict for {region gate} $gates {
    set chain {}
    set cell [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst]
    while {[llength $chain] < 4} {
        lappend chain $cell
        if {[string match SDF* [[$cell getMaster] getName]]} {
            break
        }
        set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match SDF* [[[lindex $chain end] getMaster] getName]]} {
        error "cts: no enable register found for the gate of $region"
    }
    lassign [$gate getLocation] x y
    set step 1
    foreach cell $chain {
        put_at $cell [microns $x] [expr {[microns $y] + [incr step] * $row_height}]
    }
    puts "cts: enable of $region registered in [[lindex $chain end] getName] beside the gate, [llength $chain] cells moved"
}

# Legalize the hand-placed cells and keep them
detailed_placement
set hand_cells [concat [dict values $gates] [dict values $roots] [list $free_buffer]]
for {set index 0} {$index < $stage} {incr index} {
    lappend hand_cells [$block findInst clock_trunk_buffer_$index]
}
set_dont_touch [lmap inst $hand_cells { get_cells [$inst getName] }]

# Build the regional, ungated, clk_fab and clk_cfg trees below the trunk
unset_dont_use [concat $::env(CTS_TREE_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_PAD_BUFFER)]
set leaf_roots [list [$free_net getName] [[output_net [dict get $roots clk_fab]] getName] \
    [[output_net [dict get $roots clk_cfg]] getName]]
dict for {region gate} $gates {
    lappend leaf_roots [[output_net $gate] getName]
}
clock_tree_synthesis -clk_nets $leaf_roots -buf_list $::env(CTS_TREE_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the register clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach candidate $front {
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                    lappend next [output_net $inst]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set front $next
    }
    return $sinks
}

proc latest_arrival {net} {
    set latest 0.0
    foreach iterm [tree_sinks $net] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Delay the early regions to the latest one
# Buffers go between the trunk and the gate (or the ungated root), so that every region's leaves land within
# the tolerance of the latest region's leaves and the skew limit holds across the whole clock.
set region_roots [list free $free_net]
dict for {region gate} $gates {
    lappend region_roots $region [output_net $gate]
}
set latest {}
dict for {region net} $region_roots {
    dict set latest $region [latest_arrival $net]
}
set target [tcl::mathfunc::max {*}[dict values $latest]]
dict for {region net} $region_roots {
    set tap [expr {$region eq "free" ? $free_buffer : [dict get $gates $region]}]
    set pin_name [expr {$region eq "free" ? "A" : "CLK"}]
    set count 0
    while {[dict get $latest $region] < $target - $::env(CTS_PAD_TOLERANCE)} {
        lassign [$tap getLocation] x y
        unset_dont_touch [get_cells [$tap getName]]
        set pad [insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [get_pins [$tap getName]/$pin_name] \
            -location [list [microns $x] [expr {[microns $y] - $row_height}]] \
            -buffer_name clock_pad_buffer_$region -net_name clock_pad_net_$region]
        set_dont_touch [list $pad [get_cells [$tap getName]]]
        estimate_parasitics -placement
        dict set latest $region [latest_arrival $net]
        if {[incr count] > 16} {
            error "cts: $region stays early after $count delay buffers"
        }
    }
    puts [format "cts: %s leaves at %.1f ps after %d delay buffers (latest region %.1f ps)" \
        $region [dict get $latest $region] $count $target]
}

# Hang each macro clock pin on its region's register tree
# Each macro gets a buffer of its own beside its pin, driven from the input of the nearest register leaf, so that
# the macro's 20 to 25 fF clock pin slows no register leaf.
set region_latest {}
foreach entry $macro_pins {
    set net [lindex $entry 1]
    if {![dict exists $region_latest $net]} {
        dict set region_latest $net [latest_arrival $net]
    }
}
set hung {}
set index 0
foreach entry $macro_pins {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach sink [tree_sinks $net] {
        set driver [[$sink getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match SDF* [[[$sink getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [$driver getInst]
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no register leaf on [$net getName] for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_TRUNK_BUFFER)] clock_macro_buffer_$index]
    set leaf [odb::dbNet_create $block clock_macro_net_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    set box [[$iterm getInst] getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -2.0 : 2.0}]
    put_at $buffer [expr {[microns $pin_x] + $side}] [microns $pin_y]
    lappend hung [list $buffer [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $net]
    puts [format "cts: %s/%s hung beside %s (%.1f um away)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$nearest getName] [microns $nearest_distance]]
    incr index
}

# Give a late macro a branch of its own higher up the tree
# A macro far from every register leaf of its region comes late by its long input wire. Its buffer is then fed
# by a branch buffer beside the leaf's driver, and the branch climbs one level at a time until the macro is within
# the tolerance of its region's latest register. The branch keeps the long wire off the upper nets.
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry buffer pin net
    set limit [expr {[dict get $region_latest $net] + $::env(CTS_PAD_TOLERANCE)}]
    set start [get_property [get_pins $pin] arrival_max_rise]
    set feed $buffer
    set moves 0
    while {[get_property [get_pins $pin] arrival_max_rise] > $limit && $moves < 3} {
        set driver [[[$feed findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$feed eq $buffer} {
            set feed [odb::dbInst_create $block [$db findMaster $::env(CTS_TRUNK_BUFFER)] [$buffer getName]_feed]
            set branch [odb::dbNet_create $block [$buffer getName]_branch_net]
            $branch setSigType CLOCK
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $branch
            [$feed findITerm Y] connect $branch
        } else {
            [$feed findITerm A] disconnect
        }
        [$feed findITerm A] connect $upper
        lassign [[$driver getInst] getLocation] x y
        put_at $feed [microns $x] [expr {[microns $y] + $row_height}]
        estimate_parasitics -placement
        incr moves
    }
    if {$moves} {
        puts [format "cts: %s fed by a branch %d levels up, from %.1f to %.1f ps against %.1f ps for its registers" \
            $pin $moves $start [get_property [get_pins $pin] arrival_max_rise] [dict get $region_latest $net]]
        set_dont_touch [get_cells [$feed getName]]
    }
    set_dont_touch [get_cells [$buffer getName]]
}

# Legalize the tree
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the tree before repair
puts "cts: tree built"
report_clock_latency -digits 1
foreach clock {clk_line clk_fab clk_cfg} {
    set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]]
    puts [format "cts: %s insertion %.1f to %.1f ps at %d clock pins" $clock [lindex $arrivals 0] [lindex $arrivals end] \
        [llength $arrivals]]
}

# Keep the tree's cells out of data-path repair
set_dont_use [concat $::env(CTS_TREE_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_PAD_BUFFER)]

# Time the port budgets against the built tree, in both modes, with the flow's hold guard at the ports
set ::clock_tree_built 1
set ::port_hold_guard $::env(PORT_HOLD_GUARD)
read_modes
estimate_parasitics -placement

report_corners cts "before repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/4_cts_setup_before.rpt

# Keep the tree before repair, for the hold measurement (scripts/hold_endpoints.tcl)
write_db $results/4_cts_unrepaired.odb

# Repair setup and hold at both corners and in both modes
# Hold repair may use the kit's delay cells, which give several buffers' delay in one cell, mostly on the SRAMs'
# inputs, which ask for 50 ps of hold. They stay barred elsewhere.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Legalize the repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners cts "after repair"
report_design_area

write_db $results/4_cts.odb
write_def $results/4_cts.def

# Write the worst paths of each corner
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $results/4_cts_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        > $results/4_cts_${corner}_hold.rpt
}
