# Boxes of the placed l15_bank for flow/bank/image.py: one line per cell, SRAM, blockage and pin, in um

source flow/bank/settings.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $build/place_boxes.txt w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind cell
  if {[[$inst getMaster] isBlock]} { set kind sram }
  if {[string match SDFH* $master]} { set kind flop }
  if {[string match TAPCELL* $master]} { set kind tap }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out [box_line pin [$bterm getBBox]]
}
close $out
