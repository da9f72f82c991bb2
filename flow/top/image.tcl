# Boxes of the placed l15_top for flow/top/image.py, one line each, in um

source flow/top/views.tcl
read_db $::env(TOP_RESULTS)/place.odb
set block [ord::get_db_block]
set out [open $::env(TOP_RESULTS)/place_boxes.txt w]
proc box_line {kind box} {
    format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cell
    if {[$master getName] eq "l15_bank"} { set kind bank }
    if {[$master getName] eq "clkgen"} { set kind clkgen }
    if {[string match TAPCELL* [$master getName]]} { set kind tap }
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { set kind flop }
    puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
    puts $out [box_line keepout [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $out [box_line pin [$bterm getBBox]]
}
close $out
