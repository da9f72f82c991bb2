# Liberty of the bank's cells and SRAMs at one corner (SS unless BANK_CORNER says otherwise)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(BANK_CORNER)] ? $::env(BANK_CORNER) : "SS"}]
source $platform/liberty_suppressions.tcl

foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
