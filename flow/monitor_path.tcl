# Monitor path from the keep-out to the north edge
# The chip's process and thermal monitor sits in the keep-out and needs a way out for its signals. The path is a
# strip of PATH_TRACKS tracks on PATH_LAYER from PATH_ENTRY um inside the keep-out to the die's north edge, in the
# gap between the supply straps nearest the keep-out's centre, blocked for the router from the floorplan on, so
# that no wire of the block's own enters it. The hand-off abstract leaves it open (flow/views.tcl). Sourced by
# flow/floorplan.tcl after the grid and the pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::env(PATH_LAYER)]
set die [$block getDieArea]
proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

# Find the keep-out by its placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keepout] != 1} {
    error "monitor path: expected one keep-out blockage, found [llength $keepout]"
}
lassign [lindex $keepout 0] keepout_left keepout_bottom keepout_right keepout_top
set keepout_centre [expr {($keepout_left + $keepout_right) / 2}]
puts "monitor path: keep-out x [um $keepout_left] to [um $keepout_right], y [um $keepout_bottom] to [um $keepout_top] um"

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
puts "monitor path: [llength $straps] $::env(PATH_LAYER) straps cross the keep-out"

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
    error "monitor path: no gap between the straps over the keep-out holds a path of [um $path_width] um"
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
puts "monitor path: gap x [um $gap_left] to [um $gap_right] um, tracks x [um $first] to [um $last] um"
puts "monitor path: path on $::env(PATH_LAYER) x [um $path_left] to [um $path_right], y [um $path_bottom] to [um $path_top] um"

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
                error "monitor path: pin [$bterm getName] lies [um $distance] um from the path"
            }
            if {$nearest_pin eq "" || $distance < [lindex $nearest_pin 1]} {
                set nearest_pin [list [$bterm getName] $distance]
            }
        }
    }
}
puts "monitor path: nearest north pin [lindex $nearest_pin 0], [um [lindex $nearest_pin 1]] um from the path"

# Block the path for the router
odb::dbObstruction_create $block $layer $path_left $path_bottom $path_right $path_top
