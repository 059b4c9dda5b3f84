# rosendale_gfp floorplan

source flow/setup.tcl
set results $::env(RESULTS_DIR)

read_verilog $results/synth.v
link_design rosendale_gfp
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the netlist's own area
# Every flop becomes its scan twin after the floorplan, and taps fill part of each row, so both are counted ahead.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge size flavour]} {
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        incr flops
    }
}
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height 0.270
set site_width 0.054
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

# Count the taps of the outline, which depends on the taps, so settle it in a few rounds
set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $scan_growth + $macro_area + $tap_total) / $utilization}]
    set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_WIDTH_TO_HEIGHT)) / $row_height)}]
    set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
    set rows [expr {round($core_height / $row_height)}]
    set tap_total [expr {$rows * (2 + floor($core_width / $::env(TAP_DISTANCE) / 2.0)) * $tap_area}]
}
set margin $::env(CORE_MARGIN)

# Hold the die to the slice's share of the tiling
# Where 53% of the core would need a larger die, the core is shrunk to the largest at the same ratio that fits,
# and the start rises above 53%, which the check below holds to its tolerance.
set die_area [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]
if {$die_area > $::env(DIE_AREA_LIMIT)} {
    set ratio $::env(CORE_WIDTH_TO_HEIGHT)
    set fit [expr {(-2 * $margin * (1 + $ratio) + sqrt(pow(2 * $margin * (1 + $ratio), 2)
        - 4 * $ratio * (4 * $margin * $margin - $::env(DIE_AREA_LIMIT)))) / (2 * $ratio)}]
    set core_height [expr {$row_height * floor($fit / $row_height)}]
    set core_width [expr {$site_width * floor(($core_height * $ratio) / $site_width)}]
    puts [format "floorplan: 53%% would need a die of %.0f um2, over the %s um2 of the slice, so the core is shrunk" \
        $die_area $::env(DIE_AREA_LIMIT)]
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 more for %d scan flops, %.0f um2 of taps and %.0f um2 of macros" \
    $cell_area $scan_growth $flops $tap_total $macro_area]
puts [format "floorplan: %.1f%% of a core of %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {100 * ($cell_area + $scan_growth + $macro_area + $tap_total) / ($core_width * $core_height)}] \
    $core_width $core_height [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set middle [expr {$core_bottom + $core_height / 2}]

# Find the macros by cell and clock
proc instances_of {cell} {
    lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == $cell"] { get_full_name $inst }]
}
set banks [instances_of fakeram_256x128]
set calendars [instances_of fakeram_256x64]
set descriptors [instances_of fakeram7_256x32]
set ingress_fifos {}
set vcg_fifos {}
foreach name [instances_of fakeregfile_128x64] {
    set write_clocks [lmap clock [get_property [get_pins $name/wclk] clocks] { get_name $clock }]
    if {"clk_fab" in $write_clocks} {
        lappend ingress_fifos $name
    } else {
        lappend vcg_fifos $name
    }
}
puts "floorplan: [llength $banks] banks, [llength $ingress_fifos] ingress FIFOs, [llength $vcg_fifos] VCG FIFO,\
 [llength $descriptors] descriptor table, [llength $calendars] calendar banks"
if {[llength $banks] != 16 || [llength $ingress_fifos] != 3 || [llength $vcg_fifos] != 1
    || [llength $descriptors] != 1 || [llength $calendars] != 2} {
    error "floorplan: the netlist does not hold the planned 23 macros"
}
proc macro_size {name} {
    global block dbu
    set master [[$block findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $ingress_fifos 0]] fifo_width fifo_height
lassign [macro_size [lindex $descriptors 0]] table_width table_height
lassign [macro_size [lindex $calendars 0]] calendar_width calendar_height

# Set the keep-out north-west of the centre, with the fab-side logic west of it
set gap $::env(FIFO_KEEPOUT_GAP)
set keepout_left [expr {$site_width * round(($core_left + $::env(FAB_LOGIC_WIDTH) + $fifo_width + $gap) / $site_width)}]
set keepout_right [expr {$keepout_left + $::env(KEEPOUT_SIZE)}]
set keepout_top [expr {$row_height * round(($core_top - $::env(KEEPOUT_FROM_TOP) - $margin) / $row_height) + $margin}]
set keepout_bottom [expr {$keepout_top - $::env(KEEPOUT_SIZE)}]
set keepout_middle [expr {($keepout_bottom + $keepout_top) / 2}]
puts [format "floorplan: keep-out x %.3f to %.3f um, y %.3f to %.3f um" $keepout_left $keepout_right $keepout_bottom $keepout_top]
if {($keepout_left + $keepout_right) / 2 >= ($core_left + $core_right) / 2 || $keepout_middle <= $middle} {
    error "floorplan: the keep-out must lie north-west of the centre"
}

# Place a macro, stepping it back into the core where the snap to its pin tracks pushed it out
proc place_inside {name x y orient} {
    global block dbu core_top
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    if {[[$inst getBBox] yMax] > round($core_top * $dbu)} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x [expr {$y - 0.048}]] -orientation $orient
    }
}

# Gather the ingress FIFOs around the keep-out
# They draw the most power for their size, so the slice's hot spot forms here, where the monitor sits. The west
# FIFO's pins face the fab-side logic, the other two face the central channel and the queue's write side.
set fifo_bottom [expr {$keepout_middle - $fifo_height / 2}]
place_macro -macro_name [lindex $ingress_fifos 0] \
    -location [list [expr {$keepout_left - $gap - $fifo_width}] $fifo_bottom] -orientation R0
place_macro -macro_name [lindex $ingress_fifos 1] \
    -location [list [expr {$keepout_right + $gap}] $fifo_bottom] -orientation MY
place_macro -macro_name [lindex $ingress_fifos 2] \
    -location [list [expr {($keepout_left + $keepout_right - $fifo_width) / 2}] \
        [expr {$keepout_bottom - $gap - $fifo_height}]] -orientation MY

# Place the banks in facing pairs, east of the FIFOs
# Each pair mirrors about its channel so that both banks' pins face it, and the north row is flipped so that
# every clock pin sits at the end nearest the central channel.
set north_bottom [expr {$core_top - $bank_height}]
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]
set rows_left [expr {$keepout_right + $gap + $fifo_width + $::env(FIFO_CHANNEL)}]
foreach row {south north} first {0 8} bottom [list $core_bottom $north_bottom] orients {{MY R0} {R180 MX}} {
    for {set pair 0} {$pair < 4} {incr pair} {
        set left [expr {$rows_left + $pair * ($pair_width + $::env(PAIR_GAP))}]
        place_inside [lindex $banks [expr {$first + 2 * $pair}]] $left $bottom [lindex $orients 0]
        place_inside [lindex $banks [expr {$first + 2 * $pair + 1}]] \
            [expr {$left + $bank_width + $::env(BANK_CHANNEL)}] $bottom [lindex $orients 1]
    }
}
set rows_right [expr {$rows_left + 4 * $pair_width + 3 * $::env(PAIR_GAP)}]

# Place the calendar banks against the east edge, clock pins at the middle
# Leave a gap between them for clk_line's entry and root mux.
set calendar_left [expr {$core_right - $calendar_width}]
place_macro -macro_name [lindex $calendars 0] \
    -location [list $calendar_left [expr {$middle - $::env(CLOCK_ENTRY_GAP) / 2.0 - $calendar_height}]] -orientation R0
place_macro -macro_name [lindex $calendars 1] \
    -location [list $calendar_left [expr {$middle + $::env(CLOCK_ENTRY_GAP) / 2.0}]] -orientation MX

# Place the descriptor table east of the bank rows, and the VCG FIFO memory well below it
# The VCG FIFO memory is the densest power east of the centre, so it stands apart from the table.
set column_left [expr {$rows_right + $::env(EAST_GAP)}]
if {$column_left + $table_width + $::env(EAST_GAP) > $calendar_left} {
    error "floorplan: no room east of the bank rows ([format %.1f $rows_right] um) for the descriptor column"
}
set table_bottom [expr {$middle - $table_height / 2}]
set vcg_fifo_bottom [expr {$table_bottom - $::env(VCG_FIFO_DROP) - $fifo_height}]
if {$vcg_fifo_bottom < $core_bottom} {
    error "floorplan: no room below the descriptor table for the VCG FIFO memory"
}
place_macro -macro_name [lindex $descriptors 0] -location [list $column_left $table_bottom] -orientation R0
place_macro -macro_name [lindex $vcg_fifos 0] -location [list $column_left $vcg_fifo_bottom] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Clear the keep-out of rows, cells and lower metal
# Cut one more row above and below, so that no rail on the keep-out's edge is left without a via to the straps.
set keepout_box [lmap value [list $keepout_left $keepout_bottom $keepout_right $keepout_top] { expr {round($value * $dbu)} }]
set cut_bottom [expr {[lindex $keepout_box 1] - round($row_height * $dbu)}]
set cut_top [expr {[lindex $keepout_box 3] + round($row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top
        || [$box xMax] <= [lindex $keepout_box 0] || [$box xMin] >= [lindex $keepout_box 2]} {
        continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set left_sites [expr {([lindex $keepout_box 0] - $row_x) / $step}]
    set right_x [expr {$row_x + (([lindex $keepout_box 2] - $row_x + $step - 1) / $step) * $step}]
    set right_sites [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $step
    }
}
create_blockage -region [list $keepout_left $keepout_bottom $keepout_right $keepout_top]
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

# Place the pins by edge
set west [concat [get_ports {s_axis_* fab_credit_*}] [get_ports rst_fab_n]]
set east [concat [get_ports map_*] [get_ports rst_line_n]]
set north [concat [get_ports cfg_*] [get_ports {clk_cfg rst_cfg_n}]]
set south [concat [get_ports scan_*] [get_ports test_mode]]
place_pin -pin_name clk_fab -layer $::env(PIN_LAYER_HORIZONTAL) -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name clk_line -layer $::env(PIN_LAYER_HORIZONTAL) \
    -location [list [expr {$core_right + $margin}] $middle] -force_to_die_boundary
set west_low [expr {round($middle - $::env(WEST_PIN_BELOW_MIDDLE))}]
set west_high [expr {round($keepout_top + $::env(WEST_PIN_ABOVE_KEEPOUT))}]
set_io_pin_constraint -pin_names [lmap port $west { get_name $port }] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [lmap port $east { get_name $port }] -region right:*
set_io_pin_constraint -pin_names [lmap port $north { get_name $port }] -region top:*
set_io_pin_constraint -pin_names [lmap port $south { get_name $port }] -region bottom:*
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

# Fix the clk_line and clk_fab root muxes beside their pins
proc place_beside_pin {clock} {
    global block core_left core_right middle dbu
    set net [[$block findBTerm $clock] getNet]
    set mux [[lindex [$net getITerms] 0] getInst]
    set width [[$mux getMaster] getWidth]
    set site [expr {round(0.054 * $dbu)}]
    set x [expr {$clock eq "clk_line" ? round($core_right * $dbu) - $width - 4 * $site : round($core_left * $dbu) + 4 * $site}]
    set y [expr {round($middle * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
            lassign [$row getOrigin] row_x row_y
            $mux setOrient [$row getOrient]
            $mux setLocation [expr {$row_x + (($x - $row_x) / $site) * $site}] $row_y
            $mux setPlacementStatus FIRM
            puts "floorplan: root mux [$mux getName] of $clock fixed at [$mux getLocation]"
            return
        }
    }
    error "floorplan: no row beside the $clock pin for its root mux"
}
place_beside_pin clk_line
place_beside_pin clk_fab

# Build the power grid
source flow/pdn.tcl

# Block the monitor path between the straps over the keep-out
source flow/monitor_path.tcl

# Swap the flops for scan flops
source flow/scan.tcl
swap_scan_flops
global_connect

# Report the outline and utilization
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set actual [expr {100.0 * $placed_area / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% of cells, taps and macros (target %s%%)" \
    $core_width $core_height $actual $::env(CORE_UTILIZATION)]
if {abs($actual - $::env(CORE_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
    error "floorplan: utilization [format %.1f $actual]% is more than $::env(UTILIZATION_TOLERANCE) points off the target"
}

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
