# l15_bank clock tree, with setup and hold repaired at SS and FF together

source flow/bank/settings.tcl
set corners {SS FF}
source flow/bank/libs.tcl
read_db $build/place.odb
source flow/bank/flow_constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# The platform's clock wire is 51 ohm/um, while M5, which carries the tree, has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of the flops. The SRAMs' clock pins are
# taken off the clock here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Clock gates
# Most flops sit behind a gate, and its delay comes ahead of its whole tree. The RTL's ICGx1 in RVT took 37 ps at SS,
# so each gate becomes the SLVT ICGx4 of the same function, which takes about 23.
set gate_master [$db findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}
detailed_placement

# Clock tree
# Leaves of at most 30 flops within 30 um. Routed leaf nets run mostly on M2 and M3 between the flops' pins, and
# leaves of 40 flops within 60 um came out up to 80 ps slower than their estimate, with 87 ps of slew at TT.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Root beside the clock pin
# The tree builder puts its root and the first delay buffer of the ungated branch up to 60 um inside the bank, and the
# port's 18 fF of wire to them took 40 ps at SS. Moved beside the pin, they drive that wire themselves.
set clock_pin [[$block findBTerm clk] getBBox]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  $inst setLocation [expr {([$clock_pin xMin] + [$clock_pin xMax] - [[$inst getMaster] getWidth]) / 2}] \
    [expr {[$clock_pin yMax] + [$block getDbUnitsPerMicron]}]
}
detailed_placement
estimate_parasitics -placement

# Gate feeds around the data SRAMs
# A data SRAM blocks M1 to M4, so a clock wire across it has M6 alone for its horizontal run. In bank_route_7 the
# router took the net from the centre channel to the fill buffer's gates in the west channel down to way 1's south
# end and back up, about 150 um of wire for a 70 um estimate, and every flop behind those gates came 33 ps late. Gates,
# and buffers that drive gates, that lie across a data SRAM from their driver therefore get a driver of their own,
# the same cell on the same input, placed below the SRAM's south end on their side. Their wire then runs up the
# channel, where the estimate is the route. The gated trees' own nets across way 1 were routed straight, and
# moving them as well made the latest flop 35 ps later on the estimate, so the rule covers the gates' feed alone.
set dbu [$block getDbUnitsPerMicron]
set data_srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $data_sram ? $inst : [continue]} }]
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach sram $data_srams {
    set box [$sram getBBox]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set gate [string match ICG* [[$sink getMaster] getName]]
      if {!$gate && [string match BUF* [[$sink getMaster] getName]] && [[$sink findITerm Y] getNet] ne "NULL"} {
        foreach load [[[$sink findITerm Y] getNet] getITerms] {
          if {[string match ICG* [[[$load getInst] getMaster] getName]]} { set gate 1 }
        }
      }
      if {!$gate} continue
      lassign [$sink getLocation] x y
      if {$y < [$box yMin] || $y > [$box yMax]} continue
      if {($driver_x > [$box xMax] && $x < [$box xMin]) || ($driver_x < [$box xMin] && $x > [$box xMax])} {
        lappend far $iterm
      }
    }
    if {[llength $far]} { lappend crossings [list $net $driver $sram $far] }
  }
}
set count 0
foreach crossing $crossings {
  lassign $crossing net driver sram far
  set box [$sram getBBox]
  set west [expr {[lindex [[[lindex $far 0] getInst] getLocation] 0] < [$box xMin]}]
  set width [[$driver getMaster] getWidth]
  set x [expr {$west ? [$box xMin] - round($macro_halo_x * $dbu) - $width : [$box xMax] + round($macro_halo_x * $dbu)}]
  set y [expr {[$box yMin] - round(($macro_halo_y + $row_height) * $dbu)}]
  set feed [odb::dbInst_create $block [$driver getMaster] clkbuf_feed_$count]
  [$feed findITerm A] connect [[$driver findITerm A] getNet]
  set wire [odb::dbNet_create $block clknet_feed_$count]
  $wire setSigType CLOCK
  [$feed findITerm Y] connect $wire
  foreach iterm $far { $iterm connect $wire }
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  puts [format "%s: %d sinks across %s moved to %s at %.1f, %.1f um" [$net getName] [llength $far] [$sram getName] \
    [$feed getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr count
}

# Gate outputs
# The tree builder puts one buffer after each gate, which then drives only that buffer. Where that buffer has at
# most four loads, the gate's ICGx4 drives them itself. That took 8 ps off the latest gated flops on the estimate,
# since the gate is slower with the larger load.
set removed 0
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
  set buffer [[lindex $sinks 0] getInst]
  set output [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] > 4} continue
  foreach iterm $loads { $iterm connect $net }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
puts "buffers after gates taken out: $removed"

# Delay chain of the register tree
# To meet the gated flops, the tree builder put a chain of delay buffers between the port and the register tree.
# The gated flops are now earlier, so the chain loses its last buffer.
set chain {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set buffer [$iterm getInst]
  while {[string match BUF* [[$buffer getMaster] getName]]} {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} break
    set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    lappend chain $buffer
    set buffer [[lindex $loads 0] getInst]
  }
  if {[llength $chain] > 1} break
  set chain {}
}
if {[llength $chain] > 1} {
  set buffer [lindex $chain end]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  puts "delay chain of [llength $chain] buffers, [$buffer getName] taken out"
  odb::dbInst_destroy $buffer
  foreach load $loads { $load connect $input }
  odb::dbNet_destroy $output
}
detailed_placement
estimate_parasitics -placement

# Ungated leaves
# Nets reached from the clock port through buffers alone that clock a flop directly. They are the ungated
# branch, and every other flop sits behind a clock gate.
set ungated {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[lsearch -exact $ungated $net] < 0} { lappend ungated $net }
    } elseif {[string match BUF* $master]} {
      # The tree builder's dummy loads are buffers with no output net.
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
}

# SRAM clock pins onto the register tree
# Each SRAM is fed from the ungated branch above its nearest ungated leaf, through a tap buffer beside the driver of
# the feed net and a buffer beside its clock pin, so that the long wire to the SRAM loads neither the tree nor the
# pin. The data SRAMs' clock pins are on the north edge, up to 100 um from any ungated flop. Of the nets from the
# leaf up, the feed is the one whose arrival, with the two buffers and the wire, comes nearest to the flops' mean.
# Hung on one shared net without taps, the six SRAMs delayed the ungated flops by 40 ps.
set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==CLK"] {
  get_property $pin arrival_max_rise
}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_buffer [$db findMaster [lindex $clock_buffers 1]]
# The SRAMs are taken in the order of their names: a list of database handles sorts by their addresses, which change
# with the environment, and each tap loads the tree for the next SRAM's choice.
foreach inst [lmap name [lsort -unique [lmap iterm $sram_clock_pins { [$iterm getInst] getName }]] { $block findInst $name }] {
  set pins [lmap iterm $sram_clock_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  foreach net $ungated {
    set leaf [[$net getFirstOutput] getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Feed level
  set feed ""
  set net [[$best findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    lassign [$driver getLocation] driver_x driver_y
    set reach [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    set output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction==output"]
    set estimate [expr {[get_property $output arrival_max_rise] + $sram_feed_delay + $sram_wire_delay * $reach}]
    if {$feed eq "" || abs($estimate - $target) < abs($feed_estimate - $target)} {
      set feed $net
      set feed_driver $driver
      set feed_estimate $estimate
    }
    set net [[$driver findITerm A] getNet]
  }

  # Tap and pin buffers
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set tap [odb::dbInst_create $block [$db findMaster $sram_tap_buffer] clkbuf_tap_$name]
  [$tap findITerm A] connect $feed
  set wire [odb::dbNet_create $block clknet_tap_$name]
  $wire setSigType CLOCK
  [$tap findITerm Y] connect $wire
  $tap setLocation {*}[$feed_driver getLocation]
  $tap setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  [$buffer findITerm A] connect $wire
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: fed from %s through a tap beside %s, estimate %.1f ps against %.1f, leaf %s at %.1f um" \
    [$inst getName] [$feed getName] [$feed_driver getName] $feed_estimate $target [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
detailed_placement
estimate_parasitics -placement

# Early leaves
# A leaf or SRAM clock pin clocked more than the skew share ahead of the latest flop gets a buffer in front of the
# buffer that drives it. With the root at the pin, the return data's leaves beside it came 45 ps ahead of the fill
# buffer's, and the feed chosen for the tag SRAM 17 ps ahead of every flop. Routed leaves spread up to 10 ps more
# than their estimate, so the tree keeps that much of the share in hand. One buffer adds about 10 ps, so a leaf
# that is still early gets another in the next pass.
set trim_window [expr {$clock_skew_share - 10}]
set trimmed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==CLK"]
  set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
  foreach iterm $sram_clock_pins {
    lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set leaf_buffers {}
  foreach pin $clock_pins {
    if {[get_property $pin arrival_max_rise] >= $latest - $trim_window} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend leaf_buffers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set leaf_buffers [lsort -unique $leaf_buffers]
  if {![llength $leaf_buffers]} break
  foreach name $leaf_buffers {
    set leaf [$block findInst [string map {[ \\[ ] \\]} $name]]
    # Without a name of its own, insert_buffer crashes.
    insert_buffer -buffer_cell $clock_trim_buffer -load_pins [get_pins [$leaf getName]/A] \
      -location [lmap coordinate [$leaf getLocation] { expr {double($coordinate) / $dbu} }] \
      -buffer_name clkbuf_trim_$trimmed -net_name clknet_trim_$trimmed
    incr trimmed
  }
  foreach net [$block getNets] {
    if {[string match clknet_trim_* [$net getName]]} { $net setSigType CLOCK }
  }
  puts [format "early leaves, pass %d: %d delayed, latest flop at %.1f ps" $pass [llength $leaf_buffers] $latest]
  detailed_placement
  estimate_parasitics -placement
}

foreach iterm $sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s at %.1f ps, slew %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Arrivals at SS, ungated and gated flops apart
set names [lmap net $ungated { $net getName }]
set arrivals [dict create ungated {} gated {}]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==CLK"] {
  set group [expr {[lsearch -exact $names [get_full_name [get_nets -of_objects $pin]]] >= 0 ? "ungated" : "gated"}]
  dict lappend arrivals $group [get_property $pin arrival_max_rise]
}
dict for {group values} $arrivals {
  puts [format "%s flops: mean %.1f ps, %.1f to %.1f ps, %d flops" $group \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [llength $values]]
}

# Port budgets against the built tree
# With the tree built, the SDC gives every port delay a reference pin at the mean arrival, at each corner.
set ::clock_tree_built 1
source flow/bank/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

utl::redirectFileBegin $build/reports/cts_skew.rpt
report_clock_latency -scenes SS
report_clock_latency -scenes FF
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
utl::redirectFileEnd

# Setup and hold repair
# Hold is repaired at SS and FF at once. The SRAM inputs need about 50 ps at every corner, and the scan inputs get
# theirs here too, since scan_en is free in the flow.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells added here
global_connect

# Reports
report_worst_slack -max > $build/reports/cts_wns.rpt
report_worst_slack -min >> $build/reports/cts_wns.rpt
report_tns -max > $build/reports/cts_tns.rpt
report_tns -min >> $build/reports/cts_tns.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/reports/cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
utl::redirectFileBegin $build/reports/cts_area.rpt
report_design_area
utl::redirectFileEnd
utl::redirectFileBegin $build/reports/cts_cells.rpt
report_cell_usage
utl::redirectFileEnd

write_db $build/cts.odb
