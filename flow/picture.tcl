# rosendale_gfp layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Remove the grid's wires and supply pins so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# Draw fine enough that every cell is drawn, over the whole die or over an AREA in um
if {[info exists ::env(AREA)]} {
    save_image -resolution $::env(RESOLUTION) -area $::env(AREA) $::env(PICTURE)
} else {
    save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
}
