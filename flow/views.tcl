# Abstract and netlists of the final layout

set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set stage 6_final
if {[info exists ::env(VIEWS_STAGE)] && $::env(VIEWS_STAGE) ne ""} {
    set stage $::env(VIEWS_STAGE)
}

read_db $source/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "views: die [lmap value $die_box { expr {$value / double($dbu)} }] um"

# Find the keep-out by its placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        continue
    }
    set box [$blockage getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepout] != 1} {
    error "views: expected one keep-out blockage in the layout, found [llength $keepout]"
}
set keepout [lindex $keepout 0]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

# Check it against the floorplan settings
set planned [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
if {$keepout_right - $keepout_left != $planned || $keepout_top - $keepout_bottom != $planned} {
    error "views: the keep-out in the layout ([expr {$keepout_right - $keepout_left}] x\
 [expr {$keepout_top - $keepout_bottom}] dbu) differs from KEEPOUT_SIZE ($planned dbu)"
}

# Take its open layers from the obstructions over it
set open_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] eq "NULL"
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        lappend open_layers [[$box getTechLayer] getName]
    }
}
set open_layers [lsort -unique $open_layers]
if {![llength $open_layers]} {
    error "views: no obstruction marks the keep-out's layers"
}
puts [format "views: keep-out %.3f %.3f %.3f %.3f um, open on %s" {*}[lmap value $keepout { expr {$value / double($dbu)} }] \
    [join $open_layers {, }]]

# Check that no cell or supply shape lies in it on those layers
proc overlaps {box} {
    global keepout_left keepout_bottom keepout_right keepout_top
    expr {[$box xMin] < $keepout_right && [$box xMax] > $keepout_left
        && [$box yMin] < $keepout_top && [$box yMax] > $keepout_bottom}
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox]]} {
        error "views: cell [$inst getName] lies in the keep-out"
    }
}
set supply_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            incr supply_shapes
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $open_layers && [overlaps $shape]} {
                    error "views: a [$net getName] shape on $layer lies in the keep-out"
                }
            }
        }
    }
}
puts "views: no cell and none of $supply_shapes supply shapes in the keep-out"

# Find the monitor path, the one routing obstruction off the keep-out and the macros
proc meets {corners region} {
    lassign $corners left bottom right top
    lassign $region region_left region_bottom region_right region_top
    expr {$left < $region_right && $right > $region_left && $bottom < $region_top && $top > $region_bottom}
}
proc within {corners region} {
    lassign $corners left bottom right top
    lassign $region region_left region_bottom region_right region_top
    expr {$left >= $region_left && $bottom >= $region_bottom && $right <= $region_right && $top <= $region_top}
}
proc box_corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set macros {}
foreach inst [$block getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        lappend macros [box_corners [$inst getBBox]]
    }
}
set path {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set corners [box_corners $box]
    if {[$obstruction getInstance] ne "NULL" || $corners eq $keepout} {
        continue
    }
    set over_macro 0
    foreach macro $macros {
        if {[within $corners $macro]} {
            set over_macro 1
        }
    }
    if {!$over_macro} {
        lappend path [list [[$box getTechLayer] getName] $corners]
    }
}
if {[llength $path] > 1} {
    error "views: expected at most one path obstruction besides the keep-out's and the macros', found [llength $path]:\
 $path"
}
set pin_pieces {}
if {![llength $path]} {
    puts "views: no monitor path in the layout"
} else {
    lassign [lindex $path 0] path_layer path_box
    lassign $path_box path_left path_bottom path_right path_top
    puts [format "views: path on %s x %.3f to %.3f um, y %.3f to %.3f um" $path_layer \
        {*}[lmap value [list $path_left $path_right $path_bottom $path_top] { expr {$value / double($dbu)} }]]
    if {$path_layer in $open_layers} {
        error "views: the path lies on $path_layer, which the keep-out opens already"
    }
    if {$path_left < [$die xMin] || $path_bottom < [$die yMin] || $path_right > [$die xMax] || $path_top > [$die yMax]
        || ![meets $path_box $keepout] || ($path_left > [$die xMin] && $path_bottom > [$die yMin]
            && $path_right < [$die xMax] && $path_top < [$die yMax])} {
        error "views: the path does not run from the keep-out to the die's edge"
    }

    # Check that no cell has shapes on the path's layer under it
    set masters {}
    set under 0
    foreach inst [$block getInsts] {
        if {![meets [box_corners [$inst getBBox]] $path_box]} {
            continue
        }
        incr under
        set master [$inst getMaster]
        if {![dict exists $masters [$master getName]]} {
            set shapes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend shapes {*}[$mpin getGeometry]
                }
            }
            set layers {}
            foreach shape $shapes {
                if {[$shape getTechLayer] ne "NULL"} {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
            dict set masters [$master getName] [expr {$path_layer in $layers}]
        }
        if {[dict get $masters [$master getName]]} {
            error "views: cell [$inst getName] ([$master getName]) has $path_layer shapes in the path"
        }
    }

    # Check that no routed shape or pin lies in the path
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set routed 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                set boxes {}
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $path_layer} {
                        lappend boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq $path_layer} {
                set boxes [list [box_corners $shape]]
            } else {
                continue
            }
            incr routed [llength $boxes]
            foreach box $boxes {
                if {[meets $box $path_box]} {
                    error "views: a shape of net [$net getName] on $path_layer lies in the path at\
 [lmap value $box { expr {$value / double($dbu)} }] um"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set boxes [$shape getViaBoxes]
                } else {
                    set boxes [list $shape]
                }
                foreach box $boxes {
                    if {[[$box getTechLayer] getName] eq $path_layer && [meets [box_corners $box] $path_box]} {
                        error "views: a special shape of net [$net getName] on $path_layer lies in the path"
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $path_layer && [meets [box_corners $box] $path_box]} {
                    error "views: pin [$bterm getName] lies in the path"
                }
            }
        }
    }
    puts "views: $under cells under the path, none with $path_layer shapes, and none of $routed routed $path_layer\
 shapes in it"

    # Take the supply straps over the keep-out on the path's layer as pin pieces
    set vias {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "views: supply net [$net getName] has [llength $bterms] pins, not one"
        }
        set pin [[lindex $bterms 0] getName]
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    foreach box [$shape getViaBoxes] {
                        if {[[$box getTechLayer] getName] eq $path_layer && [meets [box_corners $box] $keepout]} {
                            lappend vias [list $pin [box_corners $box]]
                        }
                    }
                } elseif {[[$shape getTechLayer] getName] eq $path_layer && [meets [box_corners $shape] $keepout]} {
                    dict lappend pin_pieces $pin [list [expr {max([$shape xMin], $keepout_left)}] \
                        [expr {max([$shape yMin], $keepout_bottom)}] [expr {min([$shape xMax], $keepout_right)}] \
                        [expr {min([$shape yMax], $keepout_top)}]]
                }
            }
        }
    }
    if {![dict size $pin_pieces]} {
        error "views: no supply strap crosses the keep-out on $path_layer"
    }

    # Join the pieces of one strap that abut or overlap
    dict for {pin boxes} $pin_pieces {
        set joined {}
        foreach box [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $boxes]]] {
            lassign $box left bottom right top
            lassign [lindex $joined end] last_left last_bottom last_right last_top
            if {[llength $joined] && $left == $last_left && $right == $last_right && $bottom <= $last_top} {
                lset joined end [list $left $last_bottom $right [expr {max($top, $last_top)}]]
            } else {
                lappend joined $box
            }
        }
        dict set pin_pieces $pin $joined
    }
    set all_pieces [concat {*}[dict values $pin_pieces]]
    for {set index 0} {$index < [llength $all_pieces]} {incr index} {
        set piece [lindex $all_pieces $index]
        if {[meets $piece $path_box]} {
            error "views: a supply piece at [lmap value $piece { expr {$value / double($dbu)} }] lies in the path"
        }
        foreach other [lrange $all_pieces [expr {$index + 1}] end] {
            if {[meets $other $piece]} {
                error "views: supply pieces overlap at [lmap value $piece { expr {$value / double($dbu)} }]"
            }
        }
    }

    # Check that the supply vias on that layer stay within their strap
    foreach item $vias {
        lassign $item pin box
        lassign $box left bottom right top
        set left [expr {max($left, $keepout_left)}]
        set bottom [expr {max($bottom, $keepout_bottom)}]
        set right [expr {min($right, $keepout_right)}]
        set top [expr {min($top, $keepout_top)}]
        set inside 0
        foreach piece [expr {[dict exists $pin_pieces $pin] ? [dict get $pin_pieces $pin] : {}}] {
            if {[within [list $left $bottom $right $top] $piece]} {
                set inside 1
            }
        }
        if {!$inside} {
            error "views: a $pin via on $path_layer at [lmap value $box { expr {$value / double($dbu)} }] um leaves\
 its strap"
        }
    }
    dict for {pin boxes} $pin_pieces {
        puts "views: $pin pin pieces on $path_layer: [join [lmap box $boxes { format {%.3f %.3f %.3f %.3f} \
            {*}[lmap value $box { expr {$value / double($dbu)} }] }] {, }] um"
    }
    puts "views: [llength $vias] supply via shapes on $path_layer over the keep-out, all within the straps"
}

# Write the abstract over every layer in use
write_abstract_lef -bloat_occupied_layers $views/logs/abstract.lef

# Open the keep-out on its layers
# Each whole-die obstruction on those layers becomes four rectangles around the keep-out, so that the monitor can be
# placed and wired there; the layers above keep the block's own obstruction.
proc microns {value} {
    global dbu
    set text [format %.4f [expr {$value / double($dbu)}]]
    regsub {\.?0+$} $text {} text
    return $text
}
lassign $die_box die_left die_bottom die_right die_top
set whole [join [lmap value $die_box { microns $value }]]
set pieces [list \
    [list $die_left $die_bottom $die_right $keepout_bottom] \
    [list $die_left $keepout_top $die_right $die_top] \
    [list $die_left $keepout_bottom $keepout_left $keepout_top] \
    [list $keepout_right $keepout_bottom $die_right $keepout_top]]

# Cut the path and the supply pin pieces out of the obstruction on the path's layer
# The obstruction abuts the pin pieces with no halo, because the router drops V4 vias from M4 wires onto such pieces
# without a violation. Each band between the holes' edges is split at the holes, and a rectangle grows upwards for as
# long as the bands above keep its span.
set path_rects {}
if {[llength $path]} {
    set holes [concat [list $path_box] [concat {*}[dict values $pin_pieces]]]
    set edges [lsort -integer -unique [concat $die_bottom $die_top [lmap hole $holes { lindex $hole 1 }] \
        [lmap hole $holes { lindex $hole 3 }]]]
    set growing {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans [lmap hole $holes {
            lassign $hole left low right high
            if {$low > $bottom || $high < $top} {
                continue
            }
            list $left $right
        }]
        set free {}
        set x $die_left
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left > $x} {
                lappend free [list $x $left]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $die_right} {
            lappend free [list $x $die_right]
        }
        set next {}
        foreach span $free {
            dict set next $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $bottom}]
        }
        dict for {span start} $growing {
            if {![dict exists $next $span]} {
                lappend path_rects [list [lindex $span 0] $start [lindex $span 1] $bottom]
            }
        }
        set growing $next
    }
    dict for {span start} $growing {
        lappend path_rects [list [lindex $span 0] $start [lindex $span 1] $die_top]
    }
    set path_rects [lsort -integer -index 1 [lsort -integer -index 0 $path_rects]]
}
set file [open $views/logs/abstract.lef]
set lines [split [read $file] "\n"]
close $file
while {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}
set text [list "# Generated by make views from the routed layout; do not edit"]
set section ""
set layer ""
set opened {}
set pin ""
set unwritten $pin_pieces
set path_written 0
foreach line $lines {
    regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
    if {[regexp {^\s*END\s*$} $line] && $section ne "obstructions" && [dict exists $unwritten $pin]} {
        lappend text "      LAYER $path_layer ;"
        foreach piece [dict get $unwritten $pin] {
            lappend text "        RECT  [join [lmap value $piece { microns $value }]] ;"
        }
        dict unset unwritten $pin
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obstructions
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set section ""
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$section eq "obstructions" && $layer in $open_layers
        && [regexp {^(\s*)RECT\s+(.*\S)\s*;\s*$} $line -> indent corners]} {
        if {[join $corners] ne $whole} {
            error "views: the abstract's $layer obstruction ($corners) is not the whole die ($whole)"
        }
        foreach piece $pieces {
            lappend text "${indent}RECT  [join [lmap value $piece { microns $value }]] ;"
        }
        lappend opened $layer
        continue
    }
    if {$section eq "obstructions" && [llength $path] && $layer eq $path_layer
        && [regexp {^(\s*)RECT\s+(.*\S)\s*;\s*$} $line -> indent corners]} {
        if {[join $corners] ne $whole} {
            error "views: the abstract's $layer obstruction ($corners) is not the whole die ($whole)"
        }
        foreach rect $path_rects {
            lappend text "${indent}RECT  [join [lmap value $rect { microns $value }]] ;"
        }
        incr path_written
        continue
    }
    lappend text $line
}
if {[dict size $unwritten]} {
    error "views: found no port for the pin pieces of [join [dict keys $unwritten] {, }]"
}
if {[llength $path] && $path_written != 1} {
    error "views: expected one whole-die $path_layer obstruction in the abstract, found $path_written"
}
if {[lsort $opened] ne $open_layers} {
    error "views: opened the keep-out on [lsort $opened], not on every one of $open_layers"
}
set lef $views/$design.lef
set file [open $lef w]
puts -nonewline $file [join $text "\n"]
close $file
puts "views: abstract written with the keep-out open on [join $opened {, }]"
if {[llength $path]} {
    puts "views: abstract's $path_layer obstruction in [llength $path_rects] rectangles around the path and\
 [llength [concat {*}[dict values $pin_pieces]]] pin pieces of [join [dict keys $pin_pieces] { and }]"
}

# Write the netlist without and with the taps and fill
set netlist $views/$design.v
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $netlist
set physical $views/${design}_physical.v
write_verilog -include_pwr_gnd $physical

puts "views: wrote $lef, $netlist, $physical"
