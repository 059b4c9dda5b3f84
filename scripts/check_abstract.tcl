# Abstract against the final DEF

set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)

# Read the kit, the final DEF and then the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $source/6_final.def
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

# Compare every pin's direction, use, layers and shapes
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
            lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Check the obstructions: the keep-out open on its layers, the whole outline on the others in use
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
set die_area [expr {double([$die dx]) * [$die dy]}]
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
    set area 0.0
    foreach box [dict get $covered $name] {
        lassign $box left bottom right top
        set area [expr {$area + double($right - $left) * ($top - $bottom)}]
        if {[dict exists $keepout $name]} {
            lassign [lindex [dict get $keepout $name] 0] keep_left keep_bottom keep_right keep_top
            if {$left < $keep_right && $right > $keep_left && $bottom < $keep_top && $top > $keep_bottom} {
                puts "abstract check: the $name obstruction $box covers the keep-out"
                incr faults
            }
        }
    }
    set open 0.0
    if {[dict exists $keepout $name]} {
        lassign [lindex [dict get $keepout $name] 0] keep_left keep_bottom keep_right keep_top
        set open [expr {double($keep_right - $keep_left) * ($keep_top - $keep_bottom)}]
    }
    # The pieces do not overlap, so their areas add up to the outline less the keep-out.
    if {abs($area + $open - $die_area) > 1} {
        puts [format "abstract check: %s obstructions cover %.1f um2 of %.1f" $name [expr {$area / $dbu / $dbu}] \
            [expr {($die_area - $open) / $dbu / $dbu}]]
        incr faults
    }
    puts [format "abstract check: %s obstructed over %.1f um2, %s" $name [expr {$area / $dbu / $dbu}] \
        [expr {$open > 0 ? "the keep-out open" : "the whole outline"}]]
}

if {$faults} {
    error "abstract check: $faults faults in $views/$design.lef"
}
puts "abstract check: [llength [$block getBTerms]] pins with $shapes shapes, the outline and the obstructions agree\
 with $source/6_final.def"
