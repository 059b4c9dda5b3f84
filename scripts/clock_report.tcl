# Clock tree report

source flow/corners.tcl
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    error "clock report: load one corner a run, not $::env(CORNERS)"
}
set database $::env(CLOCK_DB)
puts "clock report: $database at the $corner corner"

read_db $database
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract a routed database, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/clock_report_$corner.spef
    read_spef $::env(RESULTS_DIR)/clock_report_$corner.spef
    puts "clock report: parasitics extracted from the routes"
} else {
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from the placement"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Walk a clock network down to its sinks
# Buffers, inverters, the root muxes and the gates pass the clock on. Every input they clock is noted for the
# slew check, and the sinks below each gate are noted for its region.
proc walk_tree {net region clock} {
    global region_of tree_pins sinks_of
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach candidate $front {
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|AO22)} $master]} {
                    lappend tree_pins $iterm
                    lappend next [output_net $inst]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend tree_pins $iterm
                    regexp {u_gate_([a-z]+)\.} [$inst getName] -> gate_region
                    walk_tree [output_net $inst] $gate_region $clock
                } elseif {![string match ICG* $master]} {
                    set pin [pin_of $iterm]
                    if {![get_property $pin is_register_clock] && ![[$inst getMaster] isBlock]} {
                        error "clock report: $clock reaches [get_full_name $pin], which is no clock pin"
                    }
                    set region_of([get_full_name $pin]) $region
                    lappend sinks_of($clock) $pin
                }
            }
        }
        set front $next
    }
}

# Sort the sinks into regions
set tree_pins {}
foreach clock {clk_line clk_fab} {
    walk_tree [[$block findBTerm $clock] getNet] [expr {$clock eq "clk_line" ? "ungated" : "clk_fab"}] $clock
}

# Measure insertion and skew over every register and macro clock pin
# The sinks are those that the walk found, so that macro clock pins without a timing check count too, and every
# register that the timer clocks must be among them.
set failures {}
set extremes {}
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
puts ""
puts [format "%-9s %-6s %6s %6s %10s %10s %10s %10s %10s %10s" clock corner sinks macros "early min" "late min" \
    "late max" "tree skew" "OCV skew" "slew max"]
foreach clock {clk_line clk_fab} {
    set pins $sinks_of($clock)
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![info exists region_of([get_full_name $pin])]} {
            error "clock report: [get_full_name $pin] is clocked by $clock but lies below no tree that the walk found"
        }
    }
    set macros 0
    set early_min 1e9
    set late_min 1e9
    set late_max -1e9
    set slew_max 0.0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early < $early_min} {
            set early_min $early
            set earliest [get_full_name $pin]
        }
        set late_min [expr {min($late_min, $late)}]
        if {$late > $late_max} {
            set late_max $late
            set latest [get_full_name $pin]
        }
        set slew_max [expr {max($slew_max, [get_property $pin slew_max_rise])}]
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            incr macros
        }
        set region $region_of([get_full_name $pin])
        if {![info exists region_late_max($region)]} {
            set region_late_min($region) 1e9
            set region_late_max($region) -1e9
            set region_count($region) 0
        }
        set region_late_min($region) [expr {min($region_late_min($region), $late)}]
        set region_late_max($region) [expr {max($region_late_max($region), $late)}]
        incr region_count($region)
    }
    set tree_skew [expr {$late_max - $late_min}]
    set ocv_skew [expr {$late_max - $early_min}]
    puts [format "%-9s %-6s %6d %6d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $pins] $macros \
        $early_min $late_min $late_max $tree_skew $ocv_skew $slew_max]
    lappend extremes [format "clock report: %s earliest at %s (%.1f ps early), latest at %s (%.1f ps late)" $clock \
        $earliest $early_min $latest $late_max]
    if {$late_max > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %s ps" $clock $late_max $insertion_limit]
    }
    if {$ocv_skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %s ps" $clock $ocv_skew $skew_limit]
    }
}

# Report each region
puts ""
puts [join $extremes "\n"]
puts ""
puts [format "%-9s %-6s %6s %10s %10s" region corner sinks "late min" "late max"]
foreach region [lsort [array names region_count]] {
    puts [format "%-9s %-6s %6d %10.1f %10.1f" $region $corner $region_count($region) $region_late_min($region) \
        $region_late_max($region)]
}

# Report each gate's clock arrival and enable setup slack
puts ""
puts [format "%-9s %-6s %10s %10s %12s" gate corner "CLK late" "GCLK late" "enable slack"]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    regexp {u_gate_([a-z]+)\.} $name -> region
    set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay max]
    if {![llength $paths]} {
        error "clock report: the enable of $name has no timed setup path"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%-9s %-6s %10.1f %10.1f %12.1f" $region $corner [get_property [get_pins $name/CLK] arrival_max_rise] \
        [get_property [get_pins $name/GCLK] arrival_max_rise] $slack]
    if {$slack < 0} {
        lappend failures [format "gate of %s misses enable setup by %.1f ps" $region [expr {-$slack}]]
    }
}

# Report the slew along the trees
set slew_max 0.0
set slew_pin ""
foreach iterm $tree_pins {
    set pin [pin_of $iterm]
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slew_max} {
        set slew_max $slew
        set slew_pin [get_full_name $pin]
    }
}
puts ""
puts [format "clock report: slowest edge inside the trees %.1f ps at %s (%d pins of buffers, muxes and gates)" \
    $slew_max $slew_pin [llength $tree_pins]]

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock report: FAIL $failure"
    }
    exit 1
}
puts "clock report: PASS at the $corner corner (insertion at most $insertion_limit ps, skew at most $skew_limit ps)"
