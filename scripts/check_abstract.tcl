# Abstract against the final DEF

set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set stage 6_final
if {[info exists ::env(VIEWS_STAGE)] && $::env(VIEWS_STAGE) ne ""} {
    set stage $::env(VIEWS_STAGE)
}

# Read the kit, the final DEF and then the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $source/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "abstract check: $views/$design.lef holds no macro $design"
}
puts "abstract check: read $views/$design.lef back, class [$master getType]"
if {[$master getType] ne "BLOCK"} {
    error "abstract check: $design is of class [$master getType], not BLOCK"
}

# Compare the outline
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set size [list [$master getWidth] [$master getHeight]]
if {$size ne [list [$die dx] [$die dy]]} {
    error "abstract check: outline $size differs from the DEF's die [$die dx] [$die dy]"
}
puts [format "abstract check: outline %.3f x %.3f um, as the DEF's die" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}]]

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
proc area {corners} {
    lassign $corners left bottom right top
    expr {double($right - $left) * ($top - $bottom)}
}
proc from_origin {box} {
    global die_x die_y
    list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] \
        [expr {[$box yMax] - $die_y}]
}
proc microns {corners} {
    global dbu
    join [lmap value $corners { format %.3f [expr {$value / double($dbu)}] }]
}
set regions [lmap blockage [$block getBlockages] { from_origin [$blockage getBBox] }]
set macros {}
foreach inst [$block getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        lappend macros [from_origin [$inst getBBox]]
    }
}
set path {}
foreach obstruction [$block getObstructions] {
    set corners [from_origin [$obstruction getBBox]]
    if {[$obstruction getInstance] ne "NULL" || $corners in $regions} {
        continue
    }
    set over_macro 0
    foreach macro $macros {
        if {[within $corners $macro]} {
            set over_macro 1
        }
    }
    if {!$over_macro} {
        lappend path [list [[[$obstruction getBBox] getTechLayer] getName] $corners]
    }
}
if {[llength $path] > 1} {
    error "abstract check: expected at most one path blockage besides the keep-out's and the macros' in the DEF,\
 found [llength $path]: $path"
}
if {[llength $path]} {
    lassign [lindex $path 0] path_layer path_box
    puts "abstract check: the DEF's $path_layer blockage [microns $path_box] um marks the monitor path"
} else {
    puts "abstract check: the DEF marks no monitor path"
}

# Compare every pin's direction, use, layers and shapes
# With a path, the supply pins' shapes on its layer are compared with the straps further on.
proc side {box width height} {
    lassign $box layer left bottom right top
    if {$left <= 0} { return west }
    if {$right >= $width} { return east }
    if {$bottom <= 0} { return south }
    if {$top >= $height} { return north }
    return inside
}
set faults 0
set sides {}
set shapes 0
set drawn_pieces {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "abstract check: pin $name of the DEF is missing"
        incr faults
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        puts "abstract check: pin $name is [$mterm getIoType] [$mterm getSigType],\
 the DEF's [$bterm getIoType] [$bterm getSigType]"
        incr faults
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
                [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
    set drawn {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[llength $path] && $layer eq $path_layer} {
                if {[meets $corners $path_box]} {
                    puts "abstract check: pin $name has a shape in the path at [microns $corners] um"
                    incr faults
                }
                if {[$bterm getSigType] in {POWER GROUND}} {
                    dict lappend drawn_pieces $name $corners
                    continue
                }
            }
            lappend drawn [list $layer {*}$corners]
        }
    }
    if {[lsort $placed] ne [lsort $drawn]} {
        puts "abstract check: pin $name has shapes [lsort $drawn], the DEF [lsort $placed]"
        incr faults
        continue
    }
    incr shapes [llength $drawn]
    if {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
        dict incr sides "[side [lindex $drawn 0] {*}$size] [lindex $drawn 0 0]"
    }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
if {$extra > 0} {
    puts "abstract check: the abstract has $extra pins that the DEF lacks"
    incr faults
}
dict for {place count} $sides {
    puts "abstract check: $count signal pins on the $place"
}
if {[dict exists $sides inside]} {
    puts "abstract check: a signal pin lies off the outline"
    incr faults
}

# Find the keep-out and its open layers in the DEF
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach blockage [$block getBlockages] {
        set region [$blockage getBBox]
        if {[$region xMin] == [$box xMin] && [$region yMin] == [$box yMin] && [$region xMax] == [$box xMax]
            && [$region yMax] == [$box yMax]} {
            dict lappend keepout [[$box getTechLayer] getName] [list [expr {[$box xMin] - $die_x}] \
                [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
}
if {![dict size $keepout]} {
    error "abstract check: the DEF marks no keep-out"
}

# Compare the supply pins' pieces with the DEF's straps over the keep-out on the path's layer
set holes $keepout
if {[llength $path]} {
    set keepout_box [lindex [dict values $keepout] 0 0]
    lassign $keepout_box keep_left keep_bottom keep_right keep_top
    set strap_pieces {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bterms [$net getBTerms]
        if {![llength $bterms]} {
            puts "abstract check: supply net [$net getName] has no pin"
            incr faults
            continue
        }
        set pin [[lindex $bterms 0] getName]
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $path_layer} {
                    continue
                }
                lassign [from_origin $shape] left bottom right top
                if {[meets [list $left $bottom $right $top] $keepout_box]} {
                    dict lappend strap_pieces $pin [list [expr {max($left, $keep_left)}] \
                        [expr {max($bottom, $keep_bottom)}] [expr {min($right, $keep_right)}] \
                        [expr {min($top, $keep_top)}]]
                }
            }
        }
    }
    # Join the pieces of one strap that abut or overlap
    dict for {pin boxes} $strap_pieces {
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
        dict set strap_pieces $pin $joined
    }
    if {![dict size $strap_pieces]} {
        puts "abstract check: no supply strap of the DEF crosses the keep-out on $path_layer"
        incr faults
    }
    foreach pin [lsort -unique [concat [dict keys $strap_pieces] [dict keys $drawn_pieces]]] {
        set expected [expr {[dict exists $strap_pieces $pin] ? [lsort [dict get $strap_pieces $pin]] : {}}]
        set found [expr {[dict exists $drawn_pieces $pin] ? [lsort [dict get $drawn_pieces $pin]] : {}}]
        if {$found ne $expected} {
            puts "abstract check: pin $pin has [llength $found] $path_layer pieces\
 {[join [lmap box $found { microns $box }] {, }]}, the DEF's straps over the keep-out\
 {[join [lmap box $expected { microns $box }] {, }]}"
            incr faults
            continue
        }
        puts "abstract check: pin $pin has [llength $found] $path_layer pieces over the keep-out, as the DEF's straps"
    }
    dict set holes $path_layer [concat [list $path_box] {*}[dict values $strap_pieces]]
}

# Check the obstructions: the keep-out open on its layers, the path and the pin pieces on the path's, the whole
# outline on the others in use
set covered {}
foreach box [$master getObstructions] {
    dict lappend covered [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set top_level 0
foreach layer [concat $::env(MAX_ROUTING_LAYER) [lmap item [dict keys $sides] { lindex $item 1 }]] {
    set top_level [expr {max($top_level, [[[ord::get_db_tech] findLayer $layer] getRoutingLevel])}]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set outline [list 0 0 [$die dx] [$die dy]]
set die_area [area $outline]
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} {
        continue
    }
    set name [$layer getName]
    if {![dict exists $covered $name]} {
        puts "abstract check: no obstruction on $name"
        incr faults
        continue
    }
    set boxes [dict get $covered $name]
    set openings [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    set area 0.0
    foreach box $boxes {
        set area [expr {$area + [area $box]}]
        if {![within $box $outline]} {
            puts "abstract check: the $name obstruction [microns $box] um lies off the outline"
            incr faults
        }
        foreach opening $openings {
            if {[meets $box $opening]} {
                puts "abstract check: the $name obstruction [microns $box] um covers the opening [microns $opening] um"
                incr faults
            }
        }
    }
    foreach group [list $boxes $openings] {
        for {set index 0} {$index < [llength $group]} {incr index} {
            foreach other [lrange $group [expr {$index + 1}] end] {
                if {[meets [lindex $group $index] $other]} {
                    puts "abstract check: on $name, [microns [lindex $group $index]] overlaps [microns $other] um"
                    incr faults
                }
            }
        }
    }
    set open 0.0
    foreach opening $openings {
        set open [expr {$open + [area $opening]}]
    }
    # Without overlaps, equal areas mean that the obstructions and the openings tile the outline exactly.
    if {abs($area + $open - $die_area) > 1} {
        puts [format "abstract check: %s obstructions cover %.1f um2 of %.1f" $name [expr {$area / $dbu / $dbu}] \
            [expr {($die_area - $open) / $dbu / $dbu}]]
        incr faults
    }
    if {[llength $path] && $name eq $path_layer} {
        set state "open over the path and [expr {[llength $openings] - 1}] pin pieces"
    } elseif {[llength $openings]} {
        set state "the keep-out open"
    } else {
        set state "the whole outline"
    }
    puts [format "abstract check: %s obstructed over %.1f um2, %s" $name [expr {$area / $dbu / $dbu}] $state]
}

if {$faults} {
    error "abstract check: $faults faults in $views/$design.lef"
}
puts "abstract check: [llength [$block getBTerms]] pins with $shapes shapes, the outline and the obstructions agree\
 with $source/$stage.def"
