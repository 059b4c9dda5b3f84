# rosendale_gfp floorplan

source flow/setup.tcl
set results $::env(RESULTS_DIR)

read_verilog $results/synth.v
link_design rosendale_gfp
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the synthesized cell count
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    } else {
        incr cells
    }
}
set core_area [expr {($cells * $::env(CELL_AREA_ESTIMATE) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set row_height 0.270
set site_width 0.054
set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_WIDTH_TO_HEIGHT)) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin $::env(CORE_MARGIN)
puts [format "floorplan: %d cells at %.2f um2 and %.0f um2 of macros give a core of %.3f x %.3f um" \
    $cells $::env(CELL_AREA_ESTIMATE) $macro_area $core_width $core_height]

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

# Set the keep-out in the north bank row and the bank columns around it
set bank_width 16.72
set bank_height 84.0
set north_bottom [expr {$core_top - $bank_height}]
lassign $::env(KEEPOUT_X) keepout_left keepout_right
set keepout_bottom [expr {round(($north_bottom + $::env(KEEPOUT_ROW_OFFSET)) * 1000) / 1000.0}]
set keepout_top [expr {$keepout_bottom + $::env(KEEPOUT_HEIGHT)}]
puts "floorplan: keep-out x $keepout_left to $keepout_right um, y $keepout_bottom to $keepout_top um"
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]
set pair_left [list [expr {$keepout_left - $::env(KEEPOUT_HALO) - $pair_width}]]
lappend pair_left [expr {$keepout_right + $::env(KEEPOUT_HALO)}]
lappend pair_left [expr {[lindex $pair_left 1] + $pair_width + $::env(PAIR_GAP)}]
lappend pair_left [expr {[lindex $pair_left 2] + $pair_width + $::env(PAIR_GAP)}]
set rows_right [expr {[lindex $pair_left 3] + $pair_width}]
if {$keepout_bottom < $north_bottom || $keepout_top > $core_top} {
    error "floorplan: the keep-out must lie within the north bank row ($north_bottom to $core_top um)"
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

# Place the banks in facing pairs
# Each pair mirrors about its channel so that both banks' pins face it, and the north row is flipped so that
# every clock pin sits at the end nearest the central channel.
foreach row {south north} first {0 8} bottom [list $core_bottom $north_bottom] orients {{MY R0} {R180 MX}} {
    for {set pair 0} {$pair < 4} {incr pair} {
        set left [lindex $pair_left $pair]
        place_inside [lindex $banks [expr {$first + 2 * $pair}]] $left $bottom [lindex $orients 0]
        place_inside [lindex $banks [expr {$first + 2 * $pair + 1}]] \
            [expr {$left + $bank_width + $::env(BANK_CHANNEL)}] $bottom [lindex $orients 1]
    }
}

# Stack the ingress FIFOs at the west edge, pins facing east
set fifo_height 33.6
set stack_bottom [expr {$middle - (3 * $fifo_height + 2 * $::env(MACRO_GAP)) / 2}]
foreach name $ingress_fifos {
    place_macro -macro_name $name -location [list [expr {$core_left + $::env(FIFO_INSET)}] $stack_bottom] -orientation MY
    set stack_bottom [expr {$stack_bottom + $fifo_height + $::env(MACRO_GAP)}]
}

# Place the calendar banks against the east edge, clock pins at the middle
set calendar_left [expr {$core_right - $bank_width}]
# Leave a gap between them for clk_line's entry and root mux.
place_macro -macro_name [lindex $calendars 0] \
    -location [list $calendar_left [expr {$middle - $::env(CLOCK_ENTRY_GAP) / 2.0 - 42.0}]] -orientation R0
place_macro -macro_name [lindex $calendars 1] \
    -location [list $calendar_left [expr {$middle + $::env(CLOCK_ENTRY_GAP) / 2.0}]] -orientation MX

# Place the descriptor table east of the bank rows, and the VCG FIFO memory below it
set column_left [expr {$rows_right + $::env(EAST_GAP)}]
if {$column_left + 8.36 + $::env(EAST_GAP) > $calendar_left} {
    error "floorplan: no room east of the bank rows ([format %.1f $rows_right] um) for the descriptor column"
}
place_macro -macro_name [lindex $descriptors 0] -location [list $column_left [expr {$middle - 21.0}]] -orientation R0
place_macro -macro_name [lindex $vcg_fifos 0] \
    -location [list $column_left [expr {$middle - 21.0 - $::env(MACRO_GAP) - $fifo_height}]] -orientation MY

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
set_io_pin_constraint -pin_names [lmap port $west { get_name $port }] -region left:*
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

# Swap the flops for scan flops
source flow/scan.tcl
swap_scan_flops
global_connect

# Report the outline and utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set planned [expr {100.0 * ($cells * $::env(CELL_AREA_ESTIMATE) + $macro_area) / ($core_width * $core_height)}]
set actual [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, planned utilization %.1f%%, now %.1f%% of cells, taps and macros" \
    $core_width $core_height $planned $actual]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
