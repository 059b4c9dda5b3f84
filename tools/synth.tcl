# rosendale_gfp synthesis

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count 8

# Read the slow corner, LVT first for the flops and the units, then RVT, macros last
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $libs/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $libs/$macro.lib
}

# Bar cells the layout cannot use
# The kit's sub-unit drives crowd the rows. Flops without a scan twin would block the scan swap, and the swap adds the scan flops itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Set the top's parameters for a variant build
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
        puts "synth: parameter $setting"
    }
}
read_rtl -top rosendale_gfp {*}$parameters {*}$sources

# Keep instantiated kit cells
# The root muxes and regional gates are built by hand from kit cells, so they stay exactly as instantiated.
set instantiated [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
foreach cell $instantiated {
    puts "synth: keep [get_full_name $cell] ([get_property $cell ref_name])"
}
set_dont_touch $instantiated

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the inner stages as hints for the equivalence check
# Build at high effort, which reaches the faster grade's clock with less area than the default
synthesize -effort high -stages $out/synth_stages
report_results
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 5 > $out/synth_timing.txt
