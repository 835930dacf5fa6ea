# Platform, build folder and views, shared by the layout scripts and the
# extraction

set platform $::env(PLATFORM)
set build $::env(BUILD)
set top xtc

# Views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lefs [list $tech_lef]
foreach flavour {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# SRAM masters, the derivative's where make names them
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : "fakeram_256x128 fakeram_256x64"}]
foreach macro $sram_macros {
    lappend lefs $platform/lef/$macro.lef
}

set libraries {}
foreach flavour {LVT RVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour].lib.gz
    }
}
foreach macro $sram_macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
