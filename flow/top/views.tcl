# Technology, cells and macro views for the top's own stages

set platform $::env(FLOW_HOME)/platforms/asap7
set vts {R L SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_BANK_LEF)
read_lef macros/clkgen/clkgen.lef

# Slow corner only: placement repairs setup, hold is for the tree
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(TOP_BANK_LIB)
read_liberty macros/clkgen/clkgen_ss.lib
