# l15_bank ECO on the routed database: slew, load and hold repair on extracted parasitics, then a route of what changed

source flow/bank/settings.tcl
set corners {SS FF}
source flow/bank/libs.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source flow/bank/flow_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# Extracted parasitics
# The routing stage writes them after its database, because extraction drops the router's patches. Read here, the
# database keeps its patches, and the incremental route below finds every untouched net whole.
foreach name $corners {
  read_spef -corner $name $build/route.spef
}
report_worst_slack -max > $build/reports/eco_before.rpt
report_worst_slack -min >> $build/reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_before_electrical.rpt

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Slews over the limit show only on extracted wires, so the repair keeps a margin for the routes of its own buffers.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] -setup_margin 0 -max_buffer_percent 5

# Legalization
# Cells that the repair left alone are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Every net on a cell that is new, resized or moved loses its wires, so the router connects its pins afresh.
proc clear_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend changed $net }
  }
}
set changed [lsort -unique $changed]
puts "ECO: [llength $changed] nets to route again"
clear_wires $changed
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Incremental route
# The router can stop with DRT-1231 (a pin without an access point) on a net that the repair did not touch. That net
# loses its wires too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set stuck {}
  foreach {match inst pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log] {
    set iterm [[$block findInst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { lappend stuck [$iterm getNet] }
  }
  if {![llength $stuck] || $attempt == 4} { error "detailed_route: $message" }
  puts "ECO: route stopped on [join [lmap net $stuck { $net getName }] {, }], routing again without their wires"
  clear_wires $stuck
}
global_connect

report_design_area > $build/reports/eco_area.rpt
write_db $build/eco.odb
