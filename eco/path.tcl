# rosendale_gfp monitor path

source flow/corners.tcl
set results $::env(RESULTS_DIR)
set eco $::env(ECO_DIR)
set stage $::env(ECO_STAGE)
file mkdir $eco

read_db $results/6_final.odb
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set layer [$tech findLayer $::env(PATH_LAYER)]
set die [$block getDieArea]
proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

# Time the start
# The release's extraction is read back, so that the figures before and after come from the same extractor.
read_spef $results/6_final.spef
report_corners eco "release 1.0, extracted"

# Find the keep-out by its placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keepout] != 1} {
    error "eco: expected one keep-out blockage, found [llength $keepout]"
}
lassign [lindex $keepout 0] keepout_left keepout_bottom keepout_right keepout_top
set keepout_centre [expr {($keepout_left + $keepout_right) / 2}]
puts "eco: keep-out x [um $keepout_left] to [um $keepout_right], y [um $keepout_bottom] to [um $keepout_top] um"

# Find the supply straps on the path's layer that cross the keep-out
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                continue
            }
            if {[$shape yMin] <= $keepout_bottom && [$shape yMax] >= $keepout_top
                && [$shape xMax] > $keepout_left && [$shape xMin] < $keepout_right} {
                lappend straps [list [$shape xMin] [$shape xMax] [$net getName]]
            }
        }
    }
}
set straps [lsort -integer -index 0 $straps]
puts "eco: [llength $straps] $::env(PATH_LAYER) straps cross the keep-out"

# Set the path's width from its tracks and the layer's rules
# The abstract's obstruction beside the path is a wide shape, so a wire on the outermost track must keep the
# wide-wire spacing (0.072 um, against 0.024 between narrow wires) from the path's edge. The router holds the
# block's own wires as far from the blockage on the other side.
set width [$layer getWidth]
set wide_spacing [expr {round(0.072 * $dbu)}]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set tracks_wanted $::env(PATH_TRACKS)
set edge [expr {$width / 2 + $wide_spacing}]
set path_width [expr {($tracks_wanted - 1) * ([lindex $tracks 1] - [lindex $tracks 0]) + 2 * $edge}]

# Choose the gap between straps nearest the keep-out's centre
# A gap must hold the path and the wide-wire spacing to the straps on both sides.
set best {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    set gap_left [lindex $left 1]
    set gap_right [lindex $right 0]
    if {$gap_left < $keepout_left || $gap_right > $keepout_right
        || $gap_right - $gap_left < $path_width + 2 * $wide_spacing} {
        continue
    }
    set centre [expr {($gap_left + $gap_right) / 2}]
    if {$best eq "" || abs($centre - $keepout_centre) < abs([lindex $best 2] - $keepout_centre)} {
        set best [list $gap_left $gap_right $centre]
    }
}
if {$best eq ""} {
    error "eco: no gap between the straps over the keep-out holds a path of [um $path_width] um"
}
lassign $best gap_left gap_right gap_centre

# Centre the tracks in the gap
set nearest 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $gap_centre) < abs([lindex $tracks $nearest] - $gap_centre)} {
        set nearest $index
    }
}
set first [lindex $tracks [expr {$nearest - $tracks_wanted / 2}]]
set last [lindex $tracks [expr {$nearest + $tracks_wanted / 2 - 1}]]
set path_left [expr {$first - $edge}]
set path_right [expr {$last + $edge}]
set path_bottom [expr {$keepout_top - round($::env(PATH_ENTRY) * $dbu)}]
set path_top [$die yMax]
puts "eco: gap x [um $gap_left] to [um $gap_right] um, tracks x [um $first] to [um $last] um"
puts "eco: path on $::env(PATH_LAYER) x [um $path_left] to [um $path_right], y [um $path_bottom] to [um $path_top] um"

# Hold the path clear of the block's pins on the north edge
set clearance [expr {round($::env(PATH_PIN_CLEARANCE) * $dbu)}]
set nearest_pin ""
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] < $path_top} {
                continue
            }
            set distance [expr {max([$box xMin] - $path_right, $path_left - [$box xMax])}]
            if {$distance < $clearance} {
                error "eco: pin [$bterm getName] lies [um $distance] um from the path"
            }
            if {$nearest_pin eq "" || $distance < [lindex $nearest_pin 1]} {
                set nearest_pin [list [$bterm getName] $distance]
            }
        }
    }
}
puts "eco: nearest north pin [lindex $nearest_pin 0], [um [lindex $nearest_pin 1]] um from the path"

# Block the path for the router
odb::dbObstruction_create $block $layer $path_left $path_bottom $path_right $path_top

# Find the nets with a shape on the path's layer in the path or within the wide-wire spacing of it
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [$shape getTechLayer]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    list [$via getBottomLayer] [$via getTopLayer]
}
set reach_left [expr {$path_left - $wide_spacing}]
set reach_right [expr {$path_right + $wide_spacing}]
set reach_bottom [expr {$path_bottom - $wide_spacing}]
set crossing {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set box [[$net getWire] getBBox]
    if {[$box xMax] <= $reach_left || [$box xMin] >= $reach_right || [$box yMax] <= $reach_bottom} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape xMax] <= $reach_left || [$shape xMin] >= $reach_right || [$shape yMax] <= $reach_bottom} {
            continue
        }
        if {$layer in [shape_layers $shape]} {
            lappend crossing $net
            break
        }
    }
}
puts "eco: [llength $crossing] nets have $::env(PATH_LAYER) wire in or beside the path"
set listing [open $eco/${stage}_nets.txt w]
foreach net $crossing {
    puts $listing [$net getName]
}
close $listing

# Route those nets again around the path
global_route -start_incremental
foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $eco/${stage}_drc.rpt -verbose 1
set file [open $eco/${stage}_drc.rpt]
puts "eco: detailed routing leaves [regexp -all -line {^violation type:} [read $file]] violations"
close $file

# Write the layout
write_db $eco/$stage.odb
write_def $eco/$stage.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $eco/$stage.v

# Check the final wires
drt::check_drc -output_file $eco/${stage}_check_drc.rpt
set file [open $eco/${stage}_check_drc.rpt]
puts "eco: [regexp -all -line {^violation type:} [read $file]] routing violations in the final wires"
close $file

# Extract and time the layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$stage.spef
read_spef $eco/$stage.spef
report_corners eco "after the path, extracted"
report_design_area
