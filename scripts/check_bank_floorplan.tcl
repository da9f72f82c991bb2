# Holds the placed l15_bank to its floorplan and scan targets; the database is BANK_CHECK_ODB or the placed one

source flow/bank/settings.tcl
set database [expr {[info exists ::env(BANK_CHECK_ODB)] ? $::env(BANK_CHECK_ODB) : "$build/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst }
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]

# Two rows of four dies with the top's edges, channels and strips must give a 2.2:1 top, within 1%.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set top_width [expr {2 * $top_edge + 4 * $die_width + 3 * $top_channel}]
set top_height [expr {2 * $top_edge + $top_south_strip + $top_north_strip + 2 * $die_height + $top_channel}]
set top_ratio [expr {$top_width / $top_height}]
result outline [expr {abs($top_ratio - $top_aspect) <= 0.01 * $top_aspect}] \
  [format "die %.2f x %.2f um (%.3f:1), top %.1f x %.1f um (%.3f:1)" $die_width $die_height \
  [expr {$die_width / $die_height}] $top_width $top_height $top_ratio]

# The outline is sized for 52% in the final layout, so the placed bank may lie a few points below it.
result utilization [expr {$utilization >= $core_utilization - 0.08 && $utilization <= $core_utilization + 0.03}] \
  [format "%.1f%% of the core (target %.0f%% final)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# Macros: count, orientation and keep-out
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
set expected [dict create $data_sram 4 $tag_sram 1 $sharer_sram 1]
result macros [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] "found $counts"
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  # The kit's SRAMs have every pin on the west edge in R0, which MY turns to the east. The pins must face rows.
  set room [um [expr {$orient eq "MY" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]]
  result orientation/[$inst getName] [expr {$orient in {R0 MY} && $room >= 10.0}] \
    [format "%s, %.1f um of core in front of the pins" $orient $room]
  set x1 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set x2 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set y1 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set y2 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} { incr intruders }
  }
  result keepout/[$inst getName] [expr {$intruders == 0}] "$intruders cells within the halo"
}
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr strips }
}
result hold_strips [expr {$strips == [llength $macros]}] "$strips soft blockages for [llength $macros] SRAMs"

# Pins
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set edge other
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  set want other
  foreach pattern $south_pins { if {[string match $pattern $name]} { set want south } }
  foreach pattern $north_pins { if {[string match $pattern $name]} { set want north } }
  if {$name eq "clk"} { set want south }
  incr pins
  if {$edge ne $want} { lappend misplaced "$name ($edge)" }
}
result pin_sides [expr {[llength $misplaced] == 0}] "$pins pins, misplaced: [lrange $misplaced 0 9]"
set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
result clock_pin [expr {$clock_offset <= 1.0 && [$clock_box yMin] == [$die yMin]}] \
  [format "clk %.2f um from the middle of the south edge" $clock_offset]

# Routing layers
set top_order [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_order} { lappend high [$bterm getName] }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach shape [$bpin getBoxes] { lappend supply_layers [[$shape getTechLayer] getName] }
  }
}
set layers_ok [expr {$max_routing_layer eq "M6" && [llength $high] == 0 && [lsort -unique $supply_layers] eq "M6"}]
result routing_layers $layers_ok "signals $min_routing_layer to $max_routing_layer, pins above it: [llength $high], supply pins on [lsort -unique $supply_layers]"

# Scan chains
# Each chain is traced from scan_in[c] through SI and QN to scan_out[c]. Between two stages the path may pass
# repair or port buffers, so each step searches through buffers for the next SI pin or the chain's scan_out.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFF* $master]} { incr plain_flops }
}
result scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops without scan"

proc next_stage {net out} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[$out getNet] eq $net} { return end }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set broken ""
  while 1 {
    set next [next_stage $net $out]
    if {$next eq "end"} break
    if {$next eq ""} { set broken "open after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
    incr length
    set last $next
    if {$length > $scan_flops} { set broken "loops"; break }
    set net [[$next findITerm QN] getNet]
  }
  incr traced $length
  set expected [expr {$scan_flops / double($scan_chains)}]
  set ok [expr {$broken eq "" && abs($length - $expected) <= 0.05 * $expected + 1}]
  if {$ok && $last ne "" && [string match $synchronizer_pattern [$last getName]]} {
    set ok 0
    set broken "ends on [$last getName]"
  }
  result scan_chain_$chain $ok "$length flops $broken"
}
result scan_coverage [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on the chains"

if {$failures} { error "$failures floorplan or scan checks failed on $database" }
puts "all floorplan and scan checks passed on $database"
