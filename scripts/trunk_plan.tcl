# Trunk plan, one corner and one mode

source flow/corners.tcl
if {[info exists ::env(LAYOUT_THREADS)]} {
    set_thread_count $::env(LAYOUT_THREADS)
}
set corner [lindex $::env(CORNERS) 0]
set process [lindex $::env(CORNER_PROCESSES) 0]
set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set label "trunk plan, $mode at $process"
set regions {gclk_ingress gclk_queue gclk_encap gclk_dist ungated}
set failures {}

proc stop {message} {
    global label
    puts "$label: FAIL $message"
    exit 1
}

if {[llength $::env(CORNERS)] != 1} {
    stop "load one corner a run, not $::env(CORNERS)"
}
if {$mode ni {func shift}} {
    stop "mode $mode is neither func nor shift"
}
puts "$label: $database with $spef"

# Load the routed layout, one mode and its parasitics
# Each mode runs alone, because the timer's pin arrivals are the worst over every scene loaded.
if {![file readable $database]} {
    stop "no database at $database"
}
if {![file readable $spef]} {
    stop "parasitics: no SPEF at $spef, so no arrival can be read"
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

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

proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Read one arrival, which must be a finite number
proc arrival {pin edge} {
    global failures
    set value [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value] || abs($value) > 1e6} {
        lappend failures "arrival ($edge) at [get_full_name $pin] can't be read ($value)"
        return ""
    }
    return $value
}

# Find the cells that scan_clk reaches through its buffers
set scan_loads {}
set front [list [[$block findBTerm scan_clk] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                lappend next [output_net $inst]
            } else {
                lappend scan_loads [$inst getName]
            }
        }
    }
    set front $next
}

# Find each root mux, where the functional clock meets scan_clk
foreach clock {clk_line clk_fab} {
    set net [[$block findBTerm $clock] getNet]
    set mux ""
    while {$mux eq "" && $net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            stop "$clock: its port net [$net getName] has [llength $loads] loads before the root mux"
        }
        set inst [lindex $loads 0]
        if {[repeater $inst]} {
            set net [output_net $inst]
        } else {
            set mux $inst
        }
    }
    if {$mux eq "" || [$mux getName] ni $scan_loads} {
        stop "$clock: no root mux that scan_clk also reaches"
    }
    set root_mux($clock) $mux
    puts "$label: $clock root mux [$mux getName] ([[$mux getMaster] getName])"
}

# Walk each clock network down to its sinks
# Repeaters pass the clock on, a gate starts its region, and every other input reached must be a register or
# macro clock pin.
array set region_of {}
array set parent {}
array set pins_of {}
set gates {}
set tree_nets {}
foreach clock {clk_line clk_fab} {
    set mux $root_mux($clock)
    set front [list [list [output_net $mux] [$mux getName] [expr {$clock eq "clk_line" ? "ungated" : "tree"}]]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net driver region
            lappend tree_nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                if {[repeater $inst]} {
                    set parent($name) $driver
                    lappend next [list [output_net $inst] $name $region]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    if {$clock ne "clk_line" || ![regexp {u_gate_([a-z]+)\.} $name -> gate_region]} {
                        stop "$clock reaches the clock gate $name, which is no regional gate of clk_line"
                    }
                    set gate_region gclk_$gate_region
                    if {[dict exists $gates $gate_region]} {
                        stop "$gate_region has two gates, [dict get $gates $gate_region] and $name"
                    }
                    dict set gates $gate_region $name
                    set parent($name) $driver
                    lappend next [list [output_net $inst] $name $gate_region]
                } else {
                    set pin [pin_of $iterm]
                    if {![get_property $pin is_register_clock] && ![[$inst getMaster] isBlock]} {
                        stop "$clock reaches [get_full_name $pin], which is no clock pin"
                    }
                    set pin_name [get_full_name $pin]
                    set region_of($pin_name) [list $clock $region]
                    set parent($pin_name) $driver
                    lappend pins_of($clock,$region) $pin
                }
            }
        }
        set front $next
    }
}
puts "$label: [array size region_of] clock pins below [dict size $gates] gates and two root muxes"

# Check that the timer clocks no register outside the walk
if {$mode eq "func"} {
    foreach clock {clk_line clk_fab} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![info exists region_of([get_full_name $pin])]} {
                lappend failures "[get_full_name $pin] is clocked by $clock but lies below neither root mux"
            }
        }
    }
}

# Check the parasitics of every clock net
# A net that the SPEF leaves out would be timed as a bare pin, so its arrivals would look early.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
foreach line [split [sta::redirect_string_end] \n] {
    set unannotated([string trim $line]) 1
}
set missing {}
foreach net $tree_nets {
    set driver [$net getFirstOutput]
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[$net getWire] eq "NULL" || [info exists unannotated($driver_name)]} {
        lappend missing [$net getName]
    }
}
puts "$label: [llength $tree_nets] clock nets, [llength $missing] of them without parasitics"
if {[llength $missing]} {
    stop "parasitics: clock nets without a routed, extracted wire: [join $missing {, }]"
}

# Measure each region and each whole clock
set rows {}
set total_pins(clk_line) {}
set total_pins(clk_fab) {}
foreach key [concat [lmap region $regions { list clk_line $region }] {{clk_fab tree}}] {
    lassign $key clock region
    if {![info exists pins_of($clock,$region)]} {
        set pins_of($clock,$region) {}
        lappend failures "$clock $region: no sinks"
    }
    lappend total_pins($clock) {*}$pins_of($clock,$region)
}
set figures {}
foreach key [concat [lmap region $regions { list clk_line $region }] {{clk_line all} {clk_fab all}}] {
    lassign $key clock region
    set pins [expr {$region eq "all" ? $total_pins($clock) : $pins_of($clock,$region)}]
    set macros 0
    set early_min ""
    set late_min ""
    set late_max ""
    set earliest ""
    set latest ""
    foreach pin $pins {
        set early [arrival $pin min]
        set late [arrival $pin max]
        if {$early eq "" || $late eq ""} {
            continue
        }
        if {$early_min eq "" || $early < $early_min} {
            set early_min $early
            set earliest [get_full_name $pin]
        }
        if {$late_min eq "" || $late < $late_min} {
            set late_min $late
        }
        if {$late_max eq "" || $late > $late_max} {
            set late_max $late
            set latest [get_full_name $pin]
        }
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            incr macros
        }
    }
    if {$early_min eq ""} {
        lappend failures "$clock $region: no insertion can be read"
        continue
    }
    set skew [expr {$late_max - $early_min}]
    lappend rows [list region $mode $process $clock $region [llength $pins] $macros [format %.1f $early_min] \
        [format %.1f $late_min] [format %.1f $late_max] [format %.1f $skew] $earliest $latest]
    puts [format "%s: %-8s %-12s %5d sinks (%2d macros), insertion %6.1f to %6.1f ps, skew %5.1f ps" $label \
        $clock $region [llength $pins] $macros $early_min $late_max $skew]
}

# Measure each gate and the setup slack of its enable
# In shift the gates are held open through their test enables, so only that and the clock through them are checked.
foreach region [lrange $regions 0 3] {
    if {![dict exists $gates $region]} {
        lappend failures "$region: no gate on the trunk"
        continue
    }
    set gate [dict get $gates $region]
    set clock_in [get_pins $gate/CLK]
    set clock_out [get_pins $gate/GCLK]
    sta::redirect_string_begin
    report_constant [get_pins $gate/SE]
    set test_enable [lindex [sta::redirect_string_end] end]
    set slack ""
    if {$mode eq "func"} {
        set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay max]
        if {![llength $paths]} {
            lappend failures "$region: the gate's enable has no timed setup path"
        } else {
            set slack [format %.1f [get_property [lindex $paths 0] slack]]
        }
        if {$test_enable ne "0"} {
            lappend failures "$region: the gate's test enable is $test_enable in func, not 0"
        }
    } elseif {$test_enable ne "1"} {
        lappend failures "$region: the gate's test enable is $test_enable in shift, so the gate is not held open"
    }
    set figures [list [arrival $clock_in min] [arrival $clock_in max] [arrival $clock_out max]]
    if {"" in $figures} {
        continue
    }
    lappend rows [list gate $mode $process $region $gate {*}[lmap value $figures { format %.1f $value }] $slack]
    puts [format "%s: gate of %-12s clock pin %6.1f ps, output %6.1f ps, enable slack %s ps" $label $region \
        [lindex $figures 1] [lindex $figures 2] [expr {$slack eq "" ? "(not timed)" : $slack}]]
}

# Give the layers that a net's wire uses, with their lengths in um
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "unrouted"
    }
    set lengths {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set length [expr {max([$shape getDX], [$shape getDY]) - [$layer getWidth]}]
        dict incr lengths [format %02d.%s [$layer getRoutingLevel] [$layer getName]] $length
    }
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    set text {}

    # Leave out the via landings and pin stubs, which round to nothing
    foreach layer [lsort [dict keys $lengths]] {
        if {[dict get $lengths $layer] < 0.05 * $dbu} {
            continue
        }
        lappend text [format "%s %.1f" [lindex [split $layer .] 1] [expr {[dict get $lengths $layer] / double($dbu)}]]
    }
    return [join $text ", "]
}

proc ancestors {name} {
    global parent
    set chain {}
    while {[info exists parent($name)]} {
        set name $parent($name)
        set chain [linsert $chain 0 $name]
    }
    return $chain
}

# List the trunk cells
# The trunk runs from each root mux to every gate and, for the ungated leaves, down the path that they all share,
# as far as the flow keeps its cells untouched. Below that the tree builder's own tree starts.
set trunk {}
foreach clock {clk_line clk_fab} {
    set ends {}
    dict for {region gate} $gates {
        if {$clock eq "clk_line"} {
            dict set ends $region [concat [ancestors $gate] [list $gate]]
        }
    }
    set shared_region [expr {$clock eq "clk_line" ? "ungated" : "tree"}]
    set shared {}
    foreach pin $pins_of($clock,$shared_region) {
        set chain [ancestors [get_full_name $pin]]
        if {![llength $shared]} {
            set shared $chain
            continue
        }
        set length 0
        while {$length < [llength $shared] && [lindex $shared $length] eq [lindex $chain $length]} {
            incr length
        }
        set shared [lrange $shared 0 [expr {$length - 1}]]
    }
    set kept {}
    foreach name $shared {
        if {![[$block findInst $name] isDoNotTouch]} {
            break
        }
        lappend kept $name
    }
    dict set ends $shared_region $kept
    dict for {region chain} $ends {
        foreach name $chain {
            dict lappend trunk $name $region
            set clock_of($name) $clock
        }
        if {[llength $chain]} {
            set end_of([lindex $chain end]) $region
        }
    }
}
dict for {name feeds} $trunk {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set flavour [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] ? $vt : "?"}]
    if {$name eq [$root_mux($clock_of($name)) getName]} {
        set role "root mux"
    } elseif {[string match ICG* $master]} {
        set role gate
    } elseif {[info exists end_of($name)]} {
        set role "$end_of($name) root"
    } else {
        set role buffer
    }
    set depth [llength [ancestors $name]]
    set output_pin [get_pins $name/[[[[output_net $inst] getFirstOutput] getMTerm] getName]]
    set late [arrival $output_pin max]
    set driver [expr {$depth ? $parent($name) : ""}]
    lappend rows [list cell $mode $process $clock_of($name) $depth $name $master $flavour $role $driver \
        [join [lsort -unique $feeds] " "] [wire_layers [output_net $inst]] \
        [expr {$late eq "" ? "" : [format %.1f $late]}]]
    puts [format "%s: trunk %-8s %2d %-30s %-22s %-2s %-12s out %s ps, %s" $label $clock_of($name) $depth $name \
        $master $flavour $role $late [wire_layers [output_net $inst]]]
}

# Write the figures, unless one could not be read
set folder $::env(TRUNK_DIR)
file mkdir $folder
set table [open $folder/trunk_plan_${mode}_$corner.tsv w]
foreach row $rows {
    puts $table [join $row \t]
}
if {![llength $failures]} {
    puts $table [join [list done $mode $process] \t]
}
close $table

if {[llength $failures]} {
    foreach failure $failures {
        puts "$label: FAIL $failure"
    }
    exit 1
}
puts "$label: every figure read, written to $folder/trunk_plan_${mode}_$corner.tsv"
