# Liberty of the bank's cells and SRAMs at one corner (SS unless BANK_CORNER says otherwise), or at each corner
# of a list that the stage sets in corners before sourcing this

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(BANK_CORNER)] ? $::env(BANK_CORNER) : "SS"}]
if {![info exists corners]} { set corners [list $corner] }
source $platform/liberty_suppressions.tcl

if {[llength $corners] > 1} { define_corners {*}$corners }
foreach name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_2*.lib*]] 0]
    }
  }
  # The SRAMs have one typical view, read at every corner.
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty {*}$scene $platform/lib/NLDM/$sram.lib
  }
}
