# l15_bank global placement: timing-driven, with scan chains stitched by location

source flow/bank/settings.tcl
source flow/bank/libs.tcl
read_db $build/pdn.odb
source flow/bank/flow_constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains
# The scan flops are cut into four strips of equal count from west to east, one chain each. A chain climbs the west
# half of its strip and comes back down the east half, in bands that alternate direction, so it starts and ends near
# the south edge where scan_in and scan_out are. Chain c runs from scan_in[c] to scan_out[c], and the chains go to
# the strips in the order of their scan_in pins.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set chain_order [lsort -integer -index 1 [lmap c [lsearch -all [lrepeat $scan_chains x] x] {
  set box [[$block findBTerm "scan_in\[$c\]"] getBBox]
  list $c [$box xMin]
}]]
set band [expr {round($scan_band * $dbu)}]
set total [llength $flops]
set tie_net ""
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set chain [lindex $chain_order $strip 0]
  set members [lrange $flops [expr {$strip * $total / $scan_chains}] [expr {($strip + 1) * $total / $scan_chains - 1}]]
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {up down} {
    set keyed [lmap flop $part { list [expr {[lindex $flop 2] / $band}] [lindex $flop 1] [lindex $flop 0] }]
    set bands [lsort -integer -unique [lmap flop $keyed { lindex $flop 0 }]]
    if {$direction eq "down"} { set bands [lreverse $bands] }
    set step 0
    foreach row $bands {
      set in_band [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $row]]
      if {$step % 2} { set in_band [lreverse $in_band] }
      lappend order {*}[lmap flop $in_band { lindex $flop 2 }]
      incr step
    }
  }

  # No chain may end on a synchronizer's first stage.
  set last [expr {[llength $order] - 1}]
  while {[string match $synchronizer_pattern [[lindex $order $last] getName]] && $last > 0} { incr last -1 }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} { set tie_net [$scan_out getNet] }
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# The tie cell that held scan_out low in the RTL drives nothing now.
if {$tie_net ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# Supplies of the cells added here
global_connect

write_db $build/global_place.odb
