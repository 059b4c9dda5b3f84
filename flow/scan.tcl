# Scan insertion

# Swap every flop for the scan flop of the same edge, size and flavour
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size flavour]} {
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set scan [odb::dbInst_create $block $scan_master ${name}_scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# Find the functional clock port behind a clock net, through buffers, the root muxes and the gates' clock pins
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set found ""
    set front [list $net]
    set seen {}
    while {$found eq "" && [llength $front]} {
        set next {}
        foreach candidate $front {
            foreach bterm [$candidate getBTerms] {
                if {[$bterm getName] in $::env(SCAN_DOMAINS)} {
                    set found [$bterm getName]
                }
            }
            set driver [$candidate getFirstOutput]
            if {$found ne "" || $driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {![$iterm isInputSignal] || $input eq "NULL" || $input in $seen} {
                    continue
                }
                if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                lappend seen $input
                lappend next $input
            }
        }
        set front $next
    }
    set clock_port_of($net) $found
    return $found
}

# Name the regional tree of a clock net: the clock gate above it, through buffers, or the net that the walk ends on
proc clock_region {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

# Tell whether a flop is fed from a port or from another domain, through logic, as a synchronizer's first stage is
proc first_stage {flop domain domain_of} {
    set front [list [[$flop findITerm D] getNet]]
    set seen $front
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} {
                continue
            }
            if {[$net getBTermCount] > 0} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $domain_of $inst]} {
                if {[dict get $domain_of $inst] ne $domain} {
                    return 1
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $seen} {
                    lappend seen $input
                    lappend next $input
                }
            }
        }
        set front $next
    }
    return 0
}

# Order a group of flops, each {inst x y region}, as a serpentine: cut it by x into stripes of equal count, and
# run up the first stripe, down the next and so on. For N flops spread evenly over W by H, a stripe of width w
# costs about w/3 of x a link and H of y a stripe, so N w / 3 + H W / w, least at w = sqrt(3 W H / N), that is
# sqrt(N W / (3 H)) stripes. Release 1.2's first order took two stripes whatever the group's shape.
proc serpentine {group} {
    set count [llength $group]
    if {$count < 2} {
        return [lmap entry $group { lindex $entry 0 }]
    }
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripes [expr {max(1, min($count, round(sqrt($count * double($width) / (3.0 * $height)))))}]
    set sorted [lsort -integer -index 1 $group]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $sorted [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lmap entry [lsort -integer $direction -index 2 $part] { lindex $entry 0 }]
    }
    return $order
}

# Stitch the scan flops into chains by place, each chain within one clock domain
proc stitch_scan_chains {chain_count} {
    set block [ord::get_db_block]

    # Sort the flops by domain
    set flops {}
    set domain_of {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            error "scan: no functional clock reaches [$inst getName]"
        }
        dict set domain_of $inst $domain
        lassign [$inst getLocation] x y
        dict lappend flops $domain [list $inst $x $y [clock_region [[$inst findITerm CLK] getNet]]]
    }

    # Share the chains out by domain size, one each first
    set shares {}
    dict for {domain members} $flops {
        dict set shares $domain 1
    }
    for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
        set best ""
        dict for {domain members} $flops {
            set load [expr {double([llength $members]) / [dict get $shares $domain]}]
            if {$best eq "" || $load > $best_load} {
                set best $domain
                set best_load $load
            }
        }
        dict incr shares $best
    }
    if {[dict size $shares] > $chain_count} {
        error "scan: [dict size $shares] clock domains need more than $chain_count chains"
    }

    # Order each domain by regional tree, then cut it into columns
    # A chain runs through one tree's flops before it moves to the next, so that it crosses between trees, whose
    # clocks differ by tens of ps in shift, only where its share of the domain spans two of them. Within a tree
    # the chain runs in a serpentine through the tree's part of its column (see serpentine).
    set chains {}
    set crossings 0
    set total_link_length 0
    dict for {domain members} $flops {
        set members [lsort -index 3 [lsort -integer -index 1 $members]]
        set share [dict get $shares $domain]
        set size [llength $members]
        for {set column 0} {$column < $share} {incr column} {
            set part [lrange $members [expr {$column * $size / $share}] [expr {($column + 1) * $size / $share - 1}]]
            set chain {}
            set regions [lsort -unique [lmap entry $part { lindex $entry 3 }]]
            foreach region $regions {
                set group [lsearch -all -inline -exact -index 3 $part $region]
                lappend chain {*}[serpentine $group]
            }
            incr crossings [expr {[llength $regions] - 1}]
            for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
                if {![first_stage [lindex $chain $last] $domain $domain_of]} {
                    break
                }
            }
            if {$last < 0} {
                error "scan: a chain of $domain holds only synchronizer first stages"
            }
            set tail [lindex $chain $last]
            set chain [concat [lreplace $chain $last $last] [list $tail]]
            set link_length 0
            for {set link 1} {$link < [llength $chain]} {incr link} {
                lassign [[lindex $chain [expr {$link - 1}]] getLocation] from_x from_y
                lassign [[lindex $chain $link] getLocation] to_x to_y
                incr link_length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
            }
            set total_link_length [expr {$total_link_length + $link_length}]
            puts [format "scan: a chain of %s through %d regional trees (%s), %.0f um of links at the first placement" \
                $domain [llength $regions] [join $regions {, }] [expr {$link_length / double([$block getDbUnitsPerMicron])}]]
            dict lappend chains $domain $chain
        }
    }
    puts "scan: $crossings links cross between regional trees"
    puts [format "scan: %.0f um of links in all at the first placement, flop to flop" \
        [expr {$total_link_length / double([$block getDbUnitsPerMicron])}]]

    # Give each scan input the domain that the integration guide names for it, and its chains in column order
    set port_domains $::env(SCAN_CHAIN_DOMAINS)
    if {[llength $port_domains] != $chain_count} {
        error "scan: SCAN_CHAIN_DOMAINS names [llength $port_domains] chains, not $chain_count"
    }
    dict for {domain share} $shares {
        set named [llength [lsearch -all -exact $port_domains $domain]]
        if {$named != $share} {
            error "scan: $domain takes $share chains by its size, and SCAN_CHAIN_DOMAINS gives it $named"
        }
    }
    set scan_enable [[$block findBTerm scan_en] getNet]
    for {set index 0} {$index < $chain_count} {incr index} {
        set domain [lindex $port_domains $index]
        set chain [lindex [dict get $chains $domain] 0]
        dict set chains $domain [lrange [dict get $chains $domain] 1 end]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_enable
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
                [$inst findITerm QN] connect $previous
            }
        }
        # Gate the chain output with scan_en, so that it stays low outside shift as the RTL's tie does.
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied [$scan_out getNet]
        set driver [$tied getFirstOutput]
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] "scan_out_gate_$index"]
        lassign [[lindex $chain end] getLocation] last_x last_y
        $gate setLocation $last_x $last_y
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        set output [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm Y] connect $output
        $scan_out connect $output
        if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
            odb::dbNet_destroy $tied
        }
        puts [format "scan: chain %d on %s, %d flops, ends at %s" $index $domain [llength $chain] [[lindex $chain end] getName]]
    }

    # Remove tie cells left without loads
    foreach inst [$block getInsts] {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set net [[lindex [$inst getITerms] 0] getNet]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}
