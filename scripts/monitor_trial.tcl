# Monitor trial on the block's abstract

set platform $::env(PLATFORM_DIR)
set abstract $::env(ABSTRACT)
set work $::env(TRIAL_DIR)
set design $::env(DESIGN_NAME)
file mkdir $work
set faults {}

proc fault {text} {
    global faults
    puts "monitor trial: $text"
    lappend faults $text
}

proc finish {} {
    global faults
    if {[llength $faults]} {
        puts "monitor trial: FAIL ([llength $faults] faults: [join $faults {; }])"
        exit 1
    }
    puts "monitor trial: PASS"
    exit 0
}

# Read the kit, the block's abstract and the monitor
# Global routing wants timing to be at hand, so one of the kit's libraries is read, although nothing is timed.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
read_lef $abstract
read_lef tests/cases/monitor.lef
set db [ord::get_db]
set block_master [$db findMaster $design]
set monitor_master [$db findMaster monitor_standin]
if {$block_master eq "NULL" || $monitor_master eq "NULL"} {
    fault "$abstract or tests/cases/monitor.lef holds no $design or monitor_standin"
    finish
}
puts "monitor trial: read $abstract"

# Set the test die around the block
# The block's offset is a whole number of every layer's pitch, the rows' 0.27 um included, so that the die's tracks
# fall on the block's own and the path's M5 tracks stay whole.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}
set margin [expr {round(8.64 * $dbu)}]
set die_width [expr {[$block_master getWidth] + 2 * $margin}]
set die_height [expr {[$block_master getHeight] + 2 * $margin}]
set block_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Gather the abstract's obstructions by layer
proc overlaps {box other} {
    lassign $box left bottom right top
    lassign $other other_left other_bottom other_right other_top
    expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}
}
proc inside {box other} {
    lassign $box left bottom right top
    lassign $other other_left other_bottom other_right other_top
    expr {$left >= $other_left && $bottom >= $other_bottom && $right <= $other_right && $top <= $other_top}
}
proc placed {box x y} {
    list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
}
proc in_block {box} {
    global margin
    lassign $box left bottom right top
    format "x %s to %s um, y %s to %s um" [microns [expr {$left - $margin}]] [microns [expr {$right - $margin}]] \
        [microns [expr {$bottom - $margin}]] [microns [expr {$top - $margin}]]
}
set obstructions {M1 {} M2 {} M3 {} M4 {} M5 {}}
foreach obstruction [$block_master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] [placed $obstruction $margin $margin]
}

# Find the keep-out, the hole in the M1 to M4 obstructions
# The obstructions' edges cut the outline into cells, and the cells that no obstruction covers must make up one
# rectangle clear of the outline's edges.
proc hole {boxes outline} {
    lassign $outline left bottom right top
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        foreach x [list $box_left $box_right] {
            if {$x > $left && $x < $right} {
                lappend xs $x
            }
        }
        foreach y [list $box_bottom $box_top] {
            if {$y > $bottom && $y < $top} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set open {}
    set area 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set cell [list $x0 $y0 $x1 $y1]
            set covered 0
            foreach box $boxes {
                if {[inside $cell $box]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend open $cell
                incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
    if {![llength $open]} {
        return none
    }
    set box [list [tcl::mathfunc::min {*}[lmap cell $open { lindex $cell 0 }]] \
        [tcl::mathfunc::min {*}[lmap cell $open { lindex $cell 1 }]] \
        [tcl::mathfunc::max {*}[lmap cell $open { lindex $cell 2 }]] \
        [tcl::mathfunc::max {*}[lmap cell $open { lindex $cell 3 }]]]
    lassign $box hole_left hole_bottom hole_right hole_top
    if {$area != ($hole_right - $hole_left) * ($hole_top - $hole_bottom)} {
        return scattered
    }
    if {$hole_left == $left || $hole_bottom == $bottom || $hole_right == $right || $hole_top == $top} {
        return edge
    }
    return $box
}
set holes {}
foreach layer {M1 M2 M3 M4} {
    set box [hole [dict get $obstructions $layer] $block_box]
    switch $box {
        none { fault "the abstract obstructs $layer over the whole block" }
        scattered { fault "the abstract leaves $layer open in more than one rectangle" }
        edge { fault "the abstract leaves $layer open at the block's edge" }
        default { dict set holes $layer $box }
    }
}
if {[dict size $holes] == 4 && [llength [lsort -unique [dict values $holes]]] > 1} {
    fault "the abstract opens M1 to M4 over different regions\
 ([join [lmap {layer box} $holes { string cat "$layer " [in_block $box] }] {; }])"
}
if {[llength $faults]} {
    finish
}
set keepout [dict get $holes M1]
puts "monitor trial: keep-out at [in_block $keepout] of the block, open on M1 to M4"

# Find the path, the opening in the M5 obstruction that reaches the north edge
# Its sides are the obstruction rectangles that reach the north edge, and its foot is the top of the obstruction
# below it. Only an opening that comes down into the keep-out counts.
lassign $block_box block_left block_bottom block_right block_top
set walls [lsort -integer -index 0 [lmap box [dict get $obstructions M5] {
    if {[lindex $box 3] < $block_top} continue
    set box
}]]
set openings {}
set x $block_left
foreach box $walls {
    lassign $box left bottom right
    if {$left > $x} {
        lappend openings [list $x $left]
    }
    set x [expr {max($x, $right)}]
}
if {$x < $block_right} {
    lappend openings [list $x $block_right]
}
set paths {}
foreach opening $openings {
    lassign $opening left right
    set bottom $block_bottom
    foreach box [dict get $obstructions M5] {
        if {[lindex $box 0] < $right && [lindex $box 2] > $left} {
            set bottom [expr {max($bottom, [lindex $box 3])}]
        }
    }
    set box [list $left $bottom $right $block_top]
    if {[overlaps $box $keepout]} {
        lappend paths $box
    }
}
if {[llength $paths] > 1} {
    fault "the abstract leaves [llength $paths] M5 paths from the keep-out to the north edge\
 ([join [lmap box $paths { in_block $box }] {; }])"
    finish
}
set path [lindex $paths 0]
if {[llength $path]} {
    lassign $path path_left path_bottom path_right
    puts "monitor trial: path on M5 at x [microns [expr {$path_left - $margin}]] to\
 [microns [expr {$path_right - $margin}]] um, from y [microns [expr {$path_bottom - $margin}]] um to the north edge"
} else {
    fault "the abstract leaves no M5 path to the north edge"
}

# Place the monitor in the keep-out with its signal pins under the path's south end
# The pins are centred on the path's part over the keep-out. The origin then goes on the M4 pitch up, because the
# router finds no access point to the monitor's M4 pins off the die's M4 tracks, and on the M5 pitch across.
# Without a path the monitor is centred in the keep-out, so that its supplies can still be checked.
set tech [ord::get_db_tech]
set pin_boxes {}
foreach mterm [$monitor_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_boxes [placed $box 0 0]
        }
    }
}
set anchor [list [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 3 }]]]
set target $keepout
if {[llength $path]} {
    set south_end [list $path_left [expr {max($path_bottom, [lindex $keepout 1])}] $path_right [lindex $keepout 3]]
    set target $south_end
} else {
    set anchor [list 0 0 [$monitor_master getWidth] [$monitor_master getHeight]]
}
lassign $anchor anchor_left anchor_bottom anchor_right anchor_top
lassign $target target_left target_bottom target_right target_top

proc fit {value grid low high} {
    set value [expr {max($low, min($high, $value))}]
    set value [expr {round(double($value) / $grid) * $grid}]
    if {$value < $low} {
        incr value $grid
    } elseif {$value > $high} {
        incr value -$grid
    }
    return $value
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set monitor_x [fit [expr {($target_left + $target_right - $anchor_left - $anchor_right) / 2}] \
    [[$tech findLayer M5] getPitch] $keepout_left [expr {$keepout_right - [$monitor_master getWidth]}]]
set monitor_y [fit [expr {($target_bottom + $target_top - $anchor_bottom - $anchor_top) / 2}] \
    [[$tech findLayer M4] getPitch] $keepout_bottom [expr {$keepout_top - [$monitor_master getHeight]}]]
set monitor_box [list $monitor_x $monitor_y [expr {$monitor_x + [$monitor_master getWidth]}] \
    [expr {$monitor_y + [$monitor_master getHeight]}]]
puts "monitor trial: die [microns $die_width] x [microns $die_height] um, block at [microns $margin] [microns $margin] um,\
 monitor at [microns [expr {$monitor_x - $margin}]] [microns [expr {$monitor_y - $margin}]] um of the block"

# Check the abstract over the monitor and the path
if {![inside $monitor_box $keepout]} {
    fault "the monitor at [in_block $monitor_box] reaches out of the keep-out"
}
foreach layer {M1 M2 M3 M4} {
    foreach box [dict get $obstructions $layer] {
        if {[overlaps $box $monitor_box]} {
            fault "the abstract obstructs $layer over the monitor"
            break
        }
    }
}
if {[llength $path]} {
    lassign $south_end south_left south_bottom south_right south_top
    set reach [expr {round(2.0 * $dbu)}]
    set farthest 0
    foreach box $pin_boxes {
        lassign $box left bottom right top
        set dx [expr {max(0, $south_left - ($monitor_x + $right), ($monitor_x + $left) - $south_right)}]
        set dy [expr {max(0, $south_bottom - ($monitor_y + $top), ($monitor_y + $bottom) - $south_top)}]
        set farthest [expr {max($farthest, round(hypot($dx, $dy)))}]
    }
    puts "monitor trial: the monitor's signal pins lie within [microns $farthest] um of the path's south end"
    if {$farthest > $reach} {
        fault "a signal pin of the monitor lies [microns $farthest] um from the path's south end,\
 more than [microns $reach] um"
    }
    set path_obstructed 0
    foreach box [dict get $obstructions M5] {
        if {[overlaps $box $path]} {
            set path_obstructed 1
        }
    }
    if {$path_obstructed} {
        puts "monitor trial: the abstract obstructs M5 over the path"
    } else {
        puts "monitor trial: the abstract leaves M5 open over the path"
    }
}

# Find where the monitor's rails cross the block's M5 supply pieces
# The router refuses a signal net on a supply pin and wires no supply net, so a V4 via of the kit is set at each
# crossing of a rail under a piece of the same supply, and the router's rule check judges the vias.
proc pin_boxes {master name layer x y} {
    set boxes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer} {
                lappend boxes [placed $box $x $y]
            }
        }
    }
    return $boxes
}
set crossings {}
foreach supply {VDD VSS} {
    set pieces [lmap box [pin_boxes $block_master $supply M5 $margin $margin] {
        if {![overlaps $box $monitor_box]} continue
        set box
    }]
    set rails [pin_boxes $monitor_master $supply M4 $monitor_x $monitor_y]
    set vias {}
    foreach piece $pieces {
        foreach rail $rails {
            if {[overlaps $piece $rail]} {
                lappend vias [list [expr {([lindex $piece 0] + [lindex $piece 2]) / 2}] \
                    [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]]
            }
        }
    }
    dict set crossings $supply $vias
    puts "monitor trial: [llength $pieces] M5 pieces of the block's $supply pin over the monitor,\
 [llength $vias] crossings with its rails"
    if {![llength $vias]} {
        fault "no M5 piece of the block's $supply pin crosses the monitor's $supply rails"
    }
}
if {![llength $path]} {
    finish
}

# Take the monitor's signals
# The path must hold two tracks for each signal of the chip's monitor, whose count MONITOR_SIGNALS gives and the
# stand-in must match.
set signals {}
foreach mterm [$monitor_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        lappend signals [list [$mterm getName] [$mterm getIoType]]
    }
}
set signal_count [llength $signals]
set wanted $signal_count
if {[info exists ::env(MONITOR_SIGNALS)]} {
    puts "monitor trial: $signal_count signals on the stand-in, MONITOR_SIGNALS $::env(MONITOR_SIGNALS)"
    if {![string is integer -strict $::env(MONITOR_SIGNALS)]} {
        fault "MONITOR_SIGNALS ($::env(MONITOR_SIGNALS)) is not a whole number"
    } else {
        set wanted $::env(MONITOR_SIGNALS)
        if {$wanted != $signal_count} {
            fault "the stand-in has $signal_count signals, but MONITOR_SIGNALS is $wanted"
        }
    }
} else {
    puts "monitor trial: $signal_count signals on the stand-in, MONITOR_SIGNALS unset, so the stand-in's count is taken"
}
set tracks_needed [expr {2 * $wanted}]

# Bring each of the block's inputs out to the die's edge
# A run that guesses nothing stops at an input on no net or on a net that nothing drives, so each input gets a pin of
# the test die, a copy of its own pin moved straight out to the edge it faces, and a net that the router wires.
set feeds {}
set block_width [$block_master getWidth]
set block_height [$block_master getHeight]
foreach mterm [$block_master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lassign [placed $box $margin $margin] left bottom right top
    if {[$box xMin] <= 0} {
        set shift [list [expr {-$left}] 0]
    } elseif {[$box xMax] >= $block_width} {
        set shift [list [expr {$die_width - $right}] 0]
    } elseif {[$box yMin] <= 0} {
        set shift [list 0 [expr {-$bottom}]]
    } else {
        set shift [list 0 [expr {$die_height - $top}]]
    }
    lassign $shift dx dy
    lappend feeds [list [$mterm getName] [[$box getTechLayer] getName] [expr {$left + $dx}] [expr {$bottom + $dy}] \
        [expr {$right - $left}] [expr {$top - $bottom}]]
}
puts "monitor trial: [llength $feeds] inputs of the block brought out to the die's edges"

# Write the test design
set def_file $work/monitor_trial.def
set file [open $def_file w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN monitor_trial ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $file "COMPONENTS 2 ;"
puts $file "- block $design + FIXED ( $margin $margin ) N ;"
puts $file "- monitor monitor_standin + FIXED ( $monitor_x $monitor_y ) N ;"
puts $file "END COMPONENTS"
puts $file "PINS [expr {[llength $signals] + [llength $feeds]}] ;"
set pin_length [expr {round(0.096 * $dbu)}]
set half_width [expr {[[$tech findLayer M5] getWidth] / 2}]
set path_middle [expr {($path_left + $path_right) / 2}]
foreach signal $signals {
    lassign $signal name direction
    puts $file "- $name + NET $name + DIRECTION $direction + USE SIGNAL\
 + LAYER M5 ( -$half_width -$pin_length ) ( $half_width 0 ) + FIXED ( $path_middle $die_height ) N ;"
}
foreach feed $feeds {
    lassign $feed name layer x y width height
    puts $file "- block_$name + NET block_$name + DIRECTION INPUT + USE SIGNAL\
 + LAYER $layer ( 0 0 ) ( $width $height ) + FIXED ( $x $y ) N ;"
}
puts $file "END PINS"
puts $file "NETS [expr {[llength $signals] + [llength $feeds]}] ;"
foreach signal $signals {
    set name [lindex $signal 0]
    puts $file "- $name ( PIN $name ) ( monitor $name ) + USE SIGNAL ;"
}
foreach feed $feeds {
    set name [lindex $feed 0]
    puts $file "- block_$name ( PIN block_$name ) ( block $name ) + USE SIGNAL ;"
}
puts $file "END NETS"

# Join the supplies with the vias
puts $file "SPECIALNETS 2 ;"
foreach supply {VDD VSS} use {POWER GROUND} {
    puts $file "- $supply ( block $supply ) ( monitor $supply ) + USE $use"
    set keyword "+ ROUTED"
    foreach via [dict get $crossings $supply] {
        puts $file "  $keyword M4 0 ( [join $via] ) VIA45"
        set keyword NEW
    }
    puts $file "  ;"
}
puts $file "END SPECIALNETS\nEND DESIGN"
close $file

# Read it and lay the tracks
read_def $def_file
set block [ord::get_db_block]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# Count the path's M5 tracks that a wire can use
# A wire on a track must keep the layer's spacing from each M5 obstruction beside the path. The obstruction is a wide
# shape, so the table gives the wide spacing (0.072 um against 0.024 um between narrow wires). The obstruction under
# the path's foot is left out, because the wires drop to the monitor's pins before they reach it.
set m5 [$tech findLayer M5]
set wire_width [$m5 getWidth]
set path_tracks {}
set usable {}
set widest_spacing 0
foreach x [[$block findTrackGrid $m5] getGridX] {
    set wire [list [expr {$x - $half_width}] $path_bottom [expr {$x + $wire_width - $half_width}] $block_top]
    if {![inside $wire $path]} {
        continue
    }
    lappend path_tracks $x
    set clear 1
    foreach box [dict get $obstructions M5] {
        lassign $box left bottom right top
        if {$top <= $path_bottom || $bottom >= $block_top} {
            continue
        }
        set run [expr {min($top, $block_top) - max($bottom, $path_bottom)}]
        set spacing [$m5 getSpacing [expr {max($wire_width, min($right - $left, $top - $bottom))}] $run]
        set widest_spacing [expr {max($widest_spacing, $spacing)}]
        if {max($left - [lindex $wire 2], [lindex $wire 0] - $right) < $spacing} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend usable $x
    }
}
set text "monitor trial: [llength $usable] of the path's [llength $path_tracks] M5 tracks keep\
 [microns $widest_spacing] um from the obstruction"
if {[llength $usable]} {
    append text ", x [microns [expr {[lindex $usable 0] - $margin}]] to [microns [expr {[lindex $usable end] - $margin}]] um"
}
puts "$text; $tracks_needed are needed for $wanted signals"
if {[llength $usable] < $tracks_needed} {
    fault "the path has [llength $usable] usable M5 tracks, fewer than $tracks_needed for $wanted signals"
}

# Move the monitor's top-level pins onto the path's tracks
# The design is written with the pins in the path's middle, as the die's tracks exist only once it is read. The pins
# then take every other usable track, centred in the path, on the die's north edge. A path too narrow for that gets
# them on neighbouring tracks, so that the routing can still be judged.
if {[llength $usable] >= 2 * $signal_count - 1} {
    set step 2
} elseif {[llength $usable] >= $signal_count} {
    set step 1
} else {
    fault "the path has too few usable M5 tracks to take the monitor's $signal_count pins"
    finish
}
set first [expr {([llength $usable] - $step * ($signal_count - 1) - 1) / 2}]
set pin_tracks {}
foreach signal $signals {
    set name [lindex $signal 0]
    set x [lindex $usable [expr {$first + $step * [llength $pin_tracks]}]]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m5 [expr {$x - $half_width}] [expr {$die_height - $pin_length}] \
        [expr {$x + $wire_width - $half_width}] $die_height
    $bpin setPlacementStatus FIRM
    lappend pin_tracks [microns [expr {$x - $margin}]]
}
puts "monitor trial: top-level pins on the path's M5 tracks at x [join $pin_tracks {, }] um"

# Route
if {[catch {global_route -critical_nets_percentage 0 -congestion_report_file $work/congestion.rpt -verbose} message]} {
    fault "global routing failed ($message)"
    finish
}
puts "monitor trial: global routing done"
if {[catch {detailed_route -output_drc $work/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1} \
    message]} {
    fault "detailed routing failed ($message)"
    finish
}
write_def $work/monitor_trial_routed.def

# Count the router's violations and the rule check's
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
set violations [detailed_route_num_drvs]
puts "monitor trial: the router leaves $violations violations, [violation_count $work/drc.rpt] in $work/drc.rpt"
if {$violations != 0 || [violation_count $work/drc.rpt] != 0} {
    fault "$violations routing violations"
}
drt::check_drc -output_file $work/check_drc.rpt
set checked [violation_count $work/check_drc.rpt]
puts "monitor trial: the rule check finds $checked violations on the test die"
if {$checked != 0} {
    fault "$checked violations in the rule check, listed in $work/check_drc.rpt"
}

# Gather a net's wire shapes
# Each piece is a list of layer and box pairs that are joined by construction: one box for a segment, the metal boxes
# for a via.
proc via_piece {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [placed $box $x $y]]
        }
    }
    return $boxes
}

proc segment_box {from to width} {
    set half [expr {$width / 2}]
    lassign $from x1 y1 ext1
    lassign $to x2 y2 ext2
    if {$ext1 eq ""} {
        set ext1 $half
    }
    if {$ext2 eq ""} {
        set ext2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$x1 == $x2} {
        return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
    }
    return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
}

proc wire_pieces {net} {
    set pieces {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                lappend pieces [via_piece $via $x $y]
            } else {
                lappend pieces [list [list [[$sbox getTechLayer] getName] [placed $sbox 0 0]]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $pieces
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point {}
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set rule [[$decoder getRule] getLayerRule $layer]
            if {$rule ne "NULL"} {
                set width [$rule getWidth]
            }
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set next [$decoder getPoint]
            } else {
                set next [$decoder getPoint_ext]
            }
            if {[llength $point]} {
                lappend pieces [list [list [$layer getName] [segment_box $point $next $width]]]
            }
            set point $next
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            lappend pieces [via_piece $via {*}[lrange $point 0 1]]
            if {[$layer getName] eq [[$via getBottomLayer] getName]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
            set width [$layer getWidth]
            set point [lrange $point 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign $point x y
            lassign [$decoder getRect] x1 y1 x2 y2
            lappend pieces [list [list [$layer getName] [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                [expr {$y + $y2}]]]]
        }
    }
    return $pieces
}

# Gather a terminal's pin shapes
proc iterm_piece {iterm} {
    set boxes {}
    lassign [[$iterm getInst] getLocation] x y
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [placed $box $x $y]]
        }
    }
    return $boxes
}

proc bterm_piece {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [placed $box 0 0]]
        }
    }
    return $boxes
}

# Tell whether two pieces touch on a common layer
proc touching {first second} {
    foreach item $first {
        lassign $item layer box
        lassign $box left bottom right top
        foreach other $second {
            lassign $other other_layer other_box
            if {$layer ne $other_layer} {
                continue
            }
            lassign $other_box other_left other_bottom other_right other_top
            if {$left <= $other_right && $other_left <= $right && $bottom <= $other_top && $other_bottom <= $top} {
                return 1
            }
        }
    }
    return 0
}

# Check that each net joins its terminals
# The wire and pin shapes are joined where they touch, and every terminal must end in one group.
proc check_net {name {quiet 0}} {
    global block block_box keepout path
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "net $name is missing"
        return
    }
    set pieces [wire_pieces $net]
    set wired [llength $pieces]
    if {!$wired} {
        fault "net $name is not wired"
        return
    }
    foreach iterm [$net getITerms] {
        lappend pieces [iterm_piece $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pieces [bterm_piece $bterm]
    }
    set terms [expr {[llength $pieces] - $wired}]
    set group {}
    for {set index 0} {$index < [llength $pieces]} {incr index} {
        lappend group $index
    }
    set changed 1
    while {$changed} {
        set changed 0
        for {set first 0} {$first < [llength $pieces]} {incr first} {
            for {set second [expr {$first + 1}]} {$second < [llength $pieces]} {incr second} {
                set low [lindex $group $first]
                set high [lindex $group $second]
                if {$low != $high && [touching [lindex $pieces $first] [lindex $pieces $second]]} {
                    if {$low > $high} {
                        lassign [list $high $low] low high
                    }
                    set group [lmap value $group { expr {$value == $high ? $low : $value} }]
                    set changed 1
                }
            }
        }
    }
    set term_groups [lsort -unique [lrange $group $wired end]]
    if {[llength $term_groups] != 1} {
        fault "net $name leaves its $terms terminals in [llength $term_groups] groups"
        return
    }
    if {$quiet} {
        return
    }

    # Check that it enters the block only in the keep-out and the path
    set exits {}
    foreach piece [lrange $pieces 0 [expr {$wired - 1}]] {
        foreach item $piece {
            lassign $item layer box
            if {![overlaps $box $block_box]} {
                continue
            }
            lassign $box left bottom right top
            if {![inside $box $keepout] && ![inside $box [lreplace $path 3 3 $top]]} {
                fault "net $name has an $layer shape at [lmap value $box { microns $value }] um in the block,\
 outside the keep-out and the path"
            }
            if {$layer eq "M5" && $bottom < [lindex $block_box 3] && $top > [lindex $block_box 3]} {
                lappend exits [microns [expr {($left + $right) / 2 - [lindex $block_box 0]}]]
            }
        }
    }
    set text "monitor trial: net $name joins its $terms terminals with $wired shapes"
    if {[llength $exits]} {
        append text ", leaving the block on M5 at x [join [lsort -unique $exits] {, }] um"
    }
    puts $text
}

foreach signal $signals {
    check_net [lindex $signal 0]
}
check_net VDD
check_net VSS
set count [llength $faults]
foreach feed $feeds {
    check_net block_[lindex $feed 0] 1
}
puts "monitor trial: [expr {[llength $feeds] - ([llength $faults] - $count)}] of the [llength $feeds] nets to the block's\
 inputs join their terminals"

finish
