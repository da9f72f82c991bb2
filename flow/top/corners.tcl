# Technology, cells and macro views at SS and FF, for the tree and every stage after it

set platform $::env(FLOW_HOME)/platforms/asap7
set vts {R L SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_BANK_LEF)
read_lef macros/clkgen/clkgen.lef

# The SRAM views are typical only, so both corners read the same file.
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
    read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $::env(TOP_BANK_LIB)]
    read_liberty -corner $corner macros/clkgen/clkgen_[string tolower $corner].lib
}
