# l15_bank floorplan: scan flops, outline, SRAMs, pins and taps

source flow/bank/settings.tcl
source flow/bank/libs.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach sram [list $data_sram $tag_sram $sharer_sram] {
  read_lef $platform/lef/$sram.lef
}
read_verilog $build/synth.v
link_design l15_bank
read_sdc constraints/l15_bank_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN, so the chains invert at every stage.
# SI stays open until the chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# Outline
# The core holds 52% of standard cells and macros, with the cells' growth to the final layout allowed for.
# Its shape comes from the top, whose width 2 e + 4 W + 3 c over its height 2 e + s + n + 2 H + c must be 2.2 for
# a die of W x H. That makes W a straight line in H, and the core height is the root of width x height = area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $core_utilization}]
set slope [expr {$top_aspect / 2}]
set offset [expr {($top_aspect * (2 * $top_edge + $top_south_strip + $top_north_strip + $top_channel) \
  - 2 * $top_edge - 3 * $top_channel) / 4 + 2 * $core_margin * ($slope - 1)}]
set height [expr {(sqrt($offset * $offset + 4 * $slope * $core_area) - $offset) / (2 * $slope)}]
set core_width [expr {ceil(($slope * $height + $offset) / $site_width) * $site_width}]
set core_height [expr {ceil($height / $row_height) * $row_height}]
if {[llength $held_core]} {
  puts [format "outline from the netlist: core %.3f x %.2f um, held at %.3f x %.2f um" $core_width $core_height {*}$held_core]
  lassign $held_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 (x %.2f), macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
  $cell_area $cell_growth $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Data SRAMs
# Ways 0 to 3 stand along the north edge, where the fill data enters. Ways 0 and 1 face each other across the west
# channel and ways 2 and 3 across the east channel, and the centre channel lies between the backs of ways 1 and 2.
# Read data leaves the channels southwards to the way select and the return register at the south edge.
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set ways [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $data_sram ? [$inst getName] : [continue]}
}]]
if {[llength $ways] != 4} { error "expected four $data_sram instances, found [llength $ways]" }
set tag [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $tag_sram ? $inst : [continue]} }]
set sharer [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sharer_sram ? $inst : [continue]} }]
if {[llength $tag] != 1 || [llength $sharer] != 1} { error "expected one $tag_sram and one $sharer_sram" }
lassign [macro_size [$block findInst [lindex $ways 0]]] data_width data_height
lassign [macro_size $tag] tag_width
lassign [macro_size $sharer] sharer_width sharer_height
if {$core_height < $data_height + 2 * $macro_halo_y} { error "core height $core_height um leaves no row under the data SRAMs" }

# The tag SRAM is too tall to stand under a data SRAM, so it takes the south end of the west channel. The channel is
# widened to hold it with room for the hold strips of way 0, of its own pins and of way 1, and the centre and east
# channels share the rest.
set pin_room [expr {$macro_halo_x + $hold_strip}]
set west_channel [expr {ceil((3 * $pin_room + $macro_halo_x + $tag_width) / $site_width) * $site_width}]
set channel [expr {floor(($core_width - 4 * $data_width - $west_channel) / 2 / $site_width) * $site_width}]
if {$channel < 2 * $pin_room} { error "centre and east channels of $channel um are too narrow" }
# place_macro puts the pins on M4 tracks, which can move a macro up by part of a pitch, so aim one pitch low.
set data_y [expr {$core_margin + $core_height - $data_height - 0.048}]
set data_x [list \
  $core_margin \
  [expr {$core_margin + $data_width + $west_channel}] \
  [expr {$core_margin + $core_width - 2 * $data_width - $channel}] \
  [expr {$core_margin + $core_width - $data_width}]]
foreach way $ways x $data_x orient {MY R0 MY R0} {
  place_macro -macro_name $way -location [list $x $data_y] -orientation $orient
}

# Tag and sharer SRAMs
# Both are read in the lookup stage beside the request pins. The tag SRAM stands on the south edge with its pins
# facing east toward the lookup logic, and the sharer SRAM takes the south-east corner under way 3 with its pins
# facing west.
if {$sharer_height + 2 * $macro_halo_y > $data_y - $core_margin} { error "the sharer SRAM does not fit under way 3" }
set tag_x [expr {$core_margin + $data_width + $pin_room + $macro_halo_x}]
place_macro -macro_name [$tag getName] -location [list $tag_x $core_margin] -orientation MY
place_macro -macro_name [$sharer getName] -location [list [expr {$core_margin + $core_width - $sharer_width}] $core_margin] \
  -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
puts [format "channels: west %.2f um, centre and east %.2f um, tag at x %.2f um" $west_channel $channel $tag_x]

# Hold-buffer strips
# A soft blockage beside each SRAM's pin edge keeps global placement out, so that hold repair finds room there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set strip [expr {round(($macro_halo_x + $hold_strip) * $dbu)}]
  set x1 [expr {$pins_east ? [$box xMax] : [$box xMin] - $strip}]
  set x2 [expr {$pins_east ? [$box xMax] + $strip : [$box xMin]}]
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Pins
# Request, return and invalidate pins use the south edge from the tag SRAM to the sharer SRAM, and fill, miss and
# command pins the north edge between the outer data SRAMs. The clock enters at the middle of the south edge.
set south_from [expr {$tag_x + $tag_width + $macro_halo_x}]
set south_to [expr {$core_margin + $core_width - $sharer_width - $macro_halo_x}]
set north_from [expr {$core_margin + $data_width}]
set north_to [expr {$core_margin + $core_width - $data_width}]
# The clock pin has the layer's own width. At twice the width it covered the next track as well, which
# left the top no access point and put a spacing fault beside it inside the bank.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] \
  -pin_size {0.024 0.5} -force_to_die_boundary
set south [lsearch -all -inline -not [get_ports $south_pins] [get_ports clk]]
set_io_pin_constraint -pin_names $south -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$north_from-$north_to
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Taps
# Rows within the halo of an SRAM are cut, which is the SRAMs' keep-out.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

report_design_area
write_db $build/floorplan.odb
