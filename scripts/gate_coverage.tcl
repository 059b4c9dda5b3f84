# Regional gate coverage and SLVT share

set database [expr {[info exists ::env(COVERAGE_DB)] ? $::env(COVERAGE_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set coverage_min [expr {[info exists ::env(GATE_COVERAGE_MIN)] ? $::env(GATE_COVERAGE_MIN) : 85.0}]
set slvt_max [expr {[info exists ::env(SLVT_SHARE_MAX)] ? $::env(SLVT_SHARE_MAX) : 25.0}]
set regions {ingress queue encap dist}
set root_port clk_line
set failures {}

read_db $database
set block [ord::get_db_block]
puts "coverage: $database"

# Find the four regional gates, once each
set gate_region {}
foreach region $regions {
    set inst [$block findInst u_clocks.u_gate_$region.u_icg]
    if {$inst eq "NULL"} {
        lappend failures "no gate u_clocks.u_gate_$region.u_icg"
        continue
    }
    dict set gate_region $inst $region
}
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}
foreach region $regions {
    set copies [lsearch -all -inline -glob [lmap inst $clock_gates {$inst getName}] u_clocks.u_gate_$region*]
    puts "coverage: region $region has [llength $copies] clock gates ([join $copies {, }])"
    if {[llength $copies] != 1} {
        lappend failures "region $region has [llength $copies] clock gates"
    }
}
foreach inst $clock_gates {
    if {![dict exists $gate_region $inst]} {
        lappend failures "clock gate [$inst getName] is none of the four regional gates"
    }
}

# Trace a clock net back to its root cell, through repeaters and gates
# Returns the root instance, the gates passed and the first cell that is neither.
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set result [list NULL {} ""]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                set result [clock_source $input]
            }
        } elseif {[string match ICG* $master]} {
            set input [[$inst findITerm CLK] getNet]
            if {$input ne "NULL"} {
                lassign [clock_source $input] root gates other
                set result [list $root [concat [list $inst] $gates] $other]
            }
        } else {
            set result [list $inst {} $master]
        }
    }
    set clock_source_of($net) $result
    return $result
}

# Tell whether a root cell takes the named port on one of its inputs
proc takes_port {inst port} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

# Sort the flops by root and gate
set line_flops 0
set behind {}
foreach region $regions {
    dict set behind $region 0
}
set ungated {}
set other_gated 0
set unclocked 0
set roots {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        incr unclocked
        continue
    }
    lassign [clock_source $clock] root gates other
    if {$root eq "NULL" || ![takes_port $root $root_port]} {
        continue
    }
    dict set roots [$root getName] 1
    incr line_flops
    if {[llength $gates] > 1} {
        lappend failures "[$inst getName] sits behind [llength $gates] gates in series"
    }
    if {[llength $gates] == 0} {
        lappend ungated [$inst getName]
        continue
    }
    set gate [lindex $gates 0]
    if {[dict exists $gate_region $gate]} {
        dict incr behind [dict get $gate_region $gate]
    } else {
        incr other_gated
    }
}
if {$unclocked} {
    lappend failures "$unclocked flops have no clock net"
}
if {$line_flops == 0} {
    error "coverage: no flop traces to $root_port"
}
puts "coverage: $line_flops flops trace to $root_port through [join [dict keys $roots] {, }]"

# Report the coverage
set gated 0
puts [format "coverage: %-10s %8s %8s" region flops share]
foreach region $regions {
    set count [dict get $behind $region]
    incr gated $count
    puts [format "coverage: %-10s %8d %7.1f%%" $region $count [expr {100.0 * $count / $line_flops}]]
}
puts [format "coverage: %-10s %8d %7.1f%%" "other gate" $other_gated [expr {100.0 * $other_gated / $line_flops}]]
puts [format "coverage: %-10s %8d %7.1f%%" ungated [llength $ungated] [expr {100.0 * [llength $ungated] / $line_flops}]]
set coverage [expr {100.0 * $gated / $line_flops}]
puts [format "coverage: %d of %d $root_port flops behind the regional gates, %.2f%% (at least %.1f%%)" \
    $gated $line_flops $coverage $coverage_min]
if {$coverage < $coverage_min} {
    lappend failures [format "gate coverage %.2f%% is below %.1f%%" $coverage $coverage_min]
}

# Group the ungated flops by module and register
set groups {}
foreach name $ungated {
    regsub {\$.*$} $name {} register
    regsub -all {\\?\[[0-9]+\\?\]} $register {} register
    dict incr groups $register
}
set listed 0
foreach {register count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
    if {[incr listed] > 40} {
        puts "coverage: ungated ... [expr {[dict size $groups] - 40}] more registers"
        break
    }
    puts [format "coverage: ungated %6d %s" $count $register]
}

# Count the SLVT cells
# Taps and fill hold no logic, so they stay out of the count.
set cells 0
set slvt 0
set empty [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $empty} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "coverage: %d SLVT of %d standard cells without taps and fill, %.2f%% (at most %.1f%%)" $slvt $cells $share $slvt_max]
if {$share > $slvt_max} {
    lappend failures [format "SLVT share %.2f%% is above %.1f%%" $share $slvt_max]
}

# Fail on any miss
foreach failure $failures {
    puts "coverage: FAIL $failure"
}
if {[llength $failures]} {
    error "coverage: [llength $failures] checks failed"
}
puts "coverage: PASS"
