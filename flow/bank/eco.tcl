# l15_bank ECO on the routed database: clock leaves, slew, load, setup and hold repair on extracted parasitics, then a
# route of what changed

source flow/bank/settings.tcl
set corners {SS FF}
source flow/bank/libs.tcl

# Rounds
# The first round repairs the routed database. The router's retry below reroutes whole nets that no repair has seen,
# and in bank_route_5 one such scan_en branch came back over the slew limit, so a second round repairs the first
# one's extracted layout again. It routes only if it changed something, and leaves the clock leaves alone.
set round [expr {[info exists ::env(BANK_ECO_ROUND)] ? $::env(BANK_ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "route" : "eco_1"}]
set target [expr {$round == 1 ? "eco_1" : "eco"}]
set tag [expr {$round == 1 ? "eco" : "eco_2"}]
read_db $build/$source.odb

# Extracted parasitics
# The routing stage writes them after its database, because extraction drops the router's patches. Read here, the
# database keeps its patches, and the incremental route below finds every untouched net whole. They are read ahead of
# the constraints, since the port budgets count from the mean clock arrival when the SDC is read. Read after it, the
# budgets rested on the tree without its wires, and hold at fill_data_q[21] read -15.4 ps against the sign-off's +5.0.
foreach name $corners {
  read_spef -corner $name $build/$source.spef
}

set ::clock_tree_built 1
source flow/bank/flow_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# ECO limits
# They are set here and not in settings.tcl, which every stage reads, so that a change rebuilds only the ECO.
# Hold in a bank reads 4 to 6 ps worse in flat timing than alone, so the repair keeps 6 ps.
set eco_hold_margin 6
set early_leaf_percentile 0.95
set early_leaf_limit 8
set eco_route_iterations 24

# Clock leaves
# The leaf work below runs only with BANK_ECO_LEAVES=1. On bank_route_6's routed database it split 3 leaves and
# delayed 8, and with the hold buffers that followed 180 nets were routed again, which stopped at 131 violations
# near the fill data pins. Without it the ECO repairs only setup, hold and electrical faults.
set leaf_work [expr {$round == 1 && [info exists ::env(BANK_ECO_LEAVES)] && $::env(BANK_ECO_LEAVES)}]

# Before the repair
report_worst_slack -max > $build/reports/${tag}_before.rpt
report_worst_slack -min >> $build/reports/${tag}_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${tag}_before_electrical.rpt

# Cells before the repair
# A cell is kept by its master without the Vt suffix and its location. The flavours share one layout, so a cell that
# only changed its Vt keeps its wires.
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# Repair
global_route -start_incremental
set rerouted {}

# Slow clock leaves
# Routed leaf nets run mostly on M2 and M3 between the flops' pins, and a few come out twice as slow as their estimate.
# A leaf with more than eco_clock_leaf_slew at a clock pin is split: a copy of its buffer, on the same input, drives
# the half of its flops that lies farther from it.
proc split_half {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc middle {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]]
}

# Leaves and their arrivals, read before any change
set leaf_nets {}
foreach net [$block getNets] {
  if {!$leaf_work || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set buffer [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set sinks {}
  set arrivals {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[string match SDFH* $master]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      lappend arrivals [get_property $pin arrival_max_rise]
    } elseif {[string match fake* $master] && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals]} { lappend leaf_nets [list $net $buffer $sinks $arrivals $worst] }
}

set leaves {}
set split_buffers {}
set kept {}
foreach leaf $leaf_nets {
  lassign $leaf net buffer sinks arrivals worst
  if {[llength $sinks] < 4 || $worst <= $eco_clock_leaf_slew} {
    lappend kept $leaf
    continue
  }
  lassign [split_half $sinks] near far
  lassign [$buffer getLocation] x y
  lassign [middle $near] near_x near_y
  lassign [middle $far] far_x far_y
  if {abs($near_x - $x) + abs($near_y - $y) > abs($far_x - $x) + abs($far_y - $y)} { lassign [list $far $near] near far }
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split$round]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set split [odb::dbNet_create $block [$net getName]_split$round]
  $split setSigType CLOCK
  [$copy findITerm Y] connect $split
  foreach sink $far { [lindex $sink 0] connect $split }
  $copy setLocation {*}[middle $far]
  $copy setPlacementStatus PLACED
  lappend rerouted $net
  lappend split_buffers [$buffer getName]
  lappend leaves [format "%s (%.1f ps)" [$net getName] $worst]
}
if {$leaf_work} {
  puts "ECO round $round: [llength $leaves] clock leaves split[expr {[llength $leaves] ? ": [join $leaves {, }]" : ""}]"
}

# Early leaves
# Routed, the return data's leaves beside the root came 45 ps ahead of the fill data's in the north. As in the tree
# stage, a leaf or SRAM clock pin clocked more than the skew share ahead of the late flops gets a buffer in front of
# the buffer that drives it. In bank_route_6 the rule measured against the single latest flop, on a leaf that was
# about to be split, and delayed 146 leaves, whose route then did not converge. The late end is therefore a
# percentile of the flops that are not split, and only the earliest few leaves are delayed.
set late {}
foreach leaf $kept {
  if {[llength [lindex $leaf 2]]} { lappend late {*}[lindex $leaf 3] }
}
set trimmed 0
if {[llength $late]} {
  set late [lsort -real $late]
  set reference [lindex $late [expr {int($early_leaf_percentile * ([llength $late] - 1))}]]
  set early {}
  foreach leaf $kept {
    set earliest [tcl::mathfunc::min {*}[lindex $leaf 3]]
    if {$earliest < $reference - $clock_skew_share} { lappend early [list [lindex $leaf 1] $earliest] }
  }
  set early [lsort -real -index 1 $early]
  foreach item [lrange $early 0 [expr {$early_leaf_limit - 1}]] {
    set buffer [lindex $item 0]
    # Without a name of its own, insert_buffer crashes.
    insert_buffer -buffer_cell $clock_trim_buffer -load_pins [get_pins [$buffer getName]/A] \
      -location [lmap coordinate [$buffer getLocation] { expr {double($coordinate) / [$block getDbUnitsPerMicron]} }] \
      -buffer_name eco${round}_clkbuf_trim_$trimmed -net_name eco${round}_clknet_trim_$trimmed
    [[$buffer findITerm A] getNet] setSigType CLOCK
    incr trimmed
  }
  puts [format "ECO round %d: %d of %d early leaves delayed, late flops at %.1f ps (%.0f%%)" $round $trimmed \
    [llength $early] $reference [expr {100 * $early_leaf_percentile}]]
}

# Pins over their slew limit on the extracted wires
# repair_design judges a net by its own estimate of the wire, so a net that the router took the long way round keeps
# its slew (a scan_en branch at 432 ps in bank_route_5). Such a net gets a buffer in the middle of its pins that are
# over the limit, and the buffer drives them.
set over [dict create]
foreach name $corners {
  report_check_types -max_slew -violators -scenes $name > $build/reports/${tag}_slew_$name.rpt
  set file [open $build/reports/${tag}_slew_$name.rpt]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[[$block findNet [string map {[ \\[ ] \\]} $net]] getSigType] eq "CLOCK"} continue
    dict set over $net [get_full_name $pin] $pin
  }
  close $file
}
set count 0
dict for {net pins} $over {
  set sinks [lmap pin [dict values $pins] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    lassign [$inst getLocation] x y
    list $pin $x $y
  }]
  lassign [middle $sinks] x y
  set dbu [$block getDbUnitsPerMicron]
  # Without a name of its own, insert_buffer crashes.
  insert_buffer -buffer_cell $eco_slew_buffer -load_pins [lmap sink $sinks { lindex $sink 0 }] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco${round}_slew_$count -net_name eco${round}_slew_net_$count
  incr count
}
puts "ECO round $round: $count nets over the slew limit buffered"

# Slews over the limit show only on extracted wires, so the repair keeps a margin for the routes of its own buffers.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Setup, by a change of Vt first, which keeps the wires, then by any move
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100
repair_timing -setup -setup_margin 0 -repair_tns 100

# A split leaf has no parasitics until it is routed, so its flops look early here, and the second round repairs them
# again on their extracted wires.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 5

# Legalization
# Cells that the repair left alone are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [footprint $inst]} continue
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
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend changed $net }
  }
}
# By name, since handles sort by address, which changes with the environment.
set changed [lmap name [lsort -unique [lmap net [concat $changed $rerouted] { $net getName }]] { $block findNet $name }]
puts "ECO round $round: [llength $changed] nets to route again"
clear_wires $changed
global_route -end_incremental -congestion_report_file $build/reports/${tag}_congestion.rpt

# Incremental route
# The router can stop with DRT-1231 (a pin without an access point) on a net that the repair did not touch. That net
# loses its wires too, and the route runs again. A route that is not clean after eco_route_iterations stops the stage,
# since it will not converge on a small change.
for {set attempt 1} {[llength $changed]} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/${tag}_drc.rpt -droute_end_iter $eco_route_iterations \
    -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set stuck {}
  foreach {match inst pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log] {
    set iterm [[$block findInst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { lappend stuck [$iterm getNet] }
  }
  if {![llength $stuck] || $attempt == 4} { error "detailed_route: $message" }
  puts "ECO round $round: route stopped on [join [lmap net $stuck { $net getName }] {, }], routing again without their wires"
  clear_wires $stuck
}
set counts [regexp -all -inline {Number of violations = (\d+)} [expr {[llength $changed] ? $log : ""}]]
if {[llength $counts] && [lindex $counts end]} {
  error "detailed_route left [lindex $counts end] violations after $eco_route_iterations iterations"
}
global_connect

utl::redirectFileBegin $build/reports/${tag}_area.rpt
report_design_area
utl::redirectFileEnd
write_db $build/$target.odb

# Parasitics for the second round, extracted after the database is written for the same reason as in routing
if {$round == 1} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$target.spef
}
