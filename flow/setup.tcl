# Libraries and wire values

set_thread_count 8
set platform $::env(PLATFORM_DIR)

# Read the technology, the cells in three flavours and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Read the slow corner
foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour].lib.gz
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Set wire values
# The kit gives M8 and M9 no resistance, which stops the grid analysis, so take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)
