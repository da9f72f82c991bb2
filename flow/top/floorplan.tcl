# l15_top floorplan

source flow/top/views.tcl
read_verilog $::env(TOP_NETLIST)
link_design l15_top
read_sdc constraints/l15_top.sdc

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Scan flops
# Each DFFHQN of the top becomes the SDFH of the same drive and Vt. Both have only QN, so the chains
# invert at every stage. SI stays open until the chains are stitched by location after global placement.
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

# Bank size from its abstract
set bank_master [[ord::get_db] findMaster l15_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Strips and channels
# East-west top wires can only use the strips and the centre channel, since a partition takes M1 to
# M6. The south strip carries about 1,770 wires and the north strip about 500, at 32 usable tracks
# a micron (half of M2, M4 and M6 together).
set tracks_per_um 32.0
set south_strip [expr {ceil(1770 / $tracks_per_um)}]

# The first routed top overflowed M2 and M4 in the middle of the south strip, where the return
# arbiters and both crossbars' cells take tracks of their own, and most detailed-route markers lay
# there (top_final_1), so the south strip gets a quarter more than its cut count.
set south_strip [expr {ceil(1.25 * $south_strip)}]
# The north strip holds the L2 interface and the command decoder, which the global placement keeps
# under the L2 ports (flow/top/regions.tcl). At its cut count of 16 um, the global route left 21
# edges overflowing on M6 and M4 across it at x = 286 and 307 um, where the miss buffers' data meets
# the fill broadcast (top_route_18), so it too gets a quarter more than its cut count.
set north_strip [expr {ceil(1.25 * ceil(500 / $tracks_per_um))}]
set channel 12.0
set margin 3.0

# Outline at 2.2:1
# Height beyond the strips' need goes to the south strip, and width beyond the banks' need is split
# between the east and west margins.
set die_width [expr {2 * $margin + 4 * $bank_width + 3 * $channel}]
set die_height [expr {2 * $margin + $south_strip + $north_strip + 2 * $bank_height + $channel}]
set side_margin $margin
if {$die_width / $die_height > 2.2} {
    set south_strip [expr {$south_strip + $die_width / 2.2 - $die_height}]
} else {
    set side_margin [expr {$margin + (2.2 * $die_height - $die_width) / 2}]
}

# Banks in two rows of four, 0 to 3 in the south row, west to east
# Origins sit on a 0.192 um grid, common to the M5 and M7 tracks, and the pitch is rounded down so
# that no channel grows past its width.
set grid 0.192
set bank_x0 [expr {ceil($side_margin / $grid) * $grid}]
set bank_y0 [expr {ceil(($margin + $south_strip) / $grid) * $grid}]
set bank_pitch_x [expr {floor(($bank_width + $channel) / $grid) * $grid}]
set bank_pitch_y [expr {floor(($bank_height + $channel) / $grid) * $grid}]
set die_width [expr {ceil(($bank_x0 + 3 * $bank_pitch_x + $bank_width + $side_margin) / $grid) * $grid}]
set die_height [expr {ceil(($bank_y0 + $bank_pitch_y + $bank_height + $north_strip + $margin) / 0.27) * 0.27}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), bank %.3f x %.3f um, south strip %.2f um, north strip %.2f um, channels %.3f and %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $bank_width $bank_height \
    [expr {$bank_y0 - $margin}] [expr {$die_height - $margin - $bank_y0 - $bank_pitch_y - $bank_height}] \
    [expr {$bank_pitch_x - $bank_width}] [expr {$bank_pitch_y - $bank_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

foreach inst [get_cells -filter "ref_name == l15_bank"] {
    set name [get_full_name $inst]
    regexp {(\d+)$} $name -> index
    set x [expr {$bank_x0 + ($index % 4) * $bank_pitch_x}]
    set y [expr {$bank_y0 + ($index / 4) * $bank_pitch_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# Clock generator at the south-west corner, pins north, inside its keep-out
set keepout 5.0
set generator [$block findInst u_clkgen]
set gx [expr {ceil(($margin + $keepout) / $grid) * $grid}]
set gy [expr {ceil(($margin + $keepout) / $grid) * $grid}]
place_macro -macro_name u_clkgen -location [list $gx $gy] -orientation R0 -exact
set box [$generator getBBox]
set gx0 [um [$box xMin]]
set gy0 [um [$box yMin]]
set gx1 [um [$box xMax]]
set gy1 [um [$box yMax]]
set kx0 [expr {$gx0 - $keepout}]
set ky0 [expr {$gy0 - $keepout}]
set kx1 [expr {$gx1 + $keepout}]
set ky1 [expr {$gy1 + $keepout}]

# Keep-out: no cells
create_blockage -region [list $kx0 $ky0 $kx1 $ky1]

# Keep-out: no signal routing on M1 to M7 but the generator's own pins, which are reached on M5
# through an opening over their span in the north band.
set pin_low $gx1
set pin_high $gx0
foreach iterm [$generator getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_low [expr {min($pin_low, [um [$pin_box xMin]])}]
    set pin_high [expr {max($pin_high, [um [$pin_box xMax]])}]
}
set opening 0.2
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    set bands [list \
        [list $kx0 $ky0 $gx0 $ky1] \
        [list $gx1 $ky0 $kx1 $ky1] \
        [list $gx0 $ky0 $gx1 $gy0]]
    if {$layer eq "M5"} {
        lappend bands [list $gx0 $gy1 [expr {$pin_low - $opening}] $ky1]
        lappend bands [list [expr {$pin_high + $opening}] $gy1 $gx1 $ky1]
    } else {
        lappend bands [list $gx0 $gy1 $gx1 $ky1]
    }
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        odb::dbObstruction_create $block $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
}

# Rows and taps
# Rows are cut 1 um around the banks and over the whole keep-out, which the instance halo of the
# generator stands for.
odb::dbBox_create $generator [dbu $keepout] [dbu $keepout] [dbu $keepout] [dbu $keepout]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1 -halo_width_y 1

# Pins on M5 tracks along the north and south edges, on M4 along the west and east edges
proc place_on_edge {ports edge start step} {
    global die_width die_height
    set position $start
    foreach port $ports {
        switch $edge {
            south { place_pin -pin_name $port -layer M5 -location [list $position 0] -pin_size {0.024 0.240} -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $position $die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $position] -pin_size {0.240 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $die_width $position] -pin_size {0.240 0.024} -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] { lappend names $port }
    }
    return $names
}

# Texture units west to east in unit order, each in its own span of the south edge east of the keep-out
set texture_groups {req_valid req_addr req_word req_tag req_ready ret_valid ret_data ret_tag ret_credit
    inv_valid inv_addr inv_ready inv_ack}
set south_start [expr {$kx1 + 2.0}]
set unit_span [expr {($die_width - $margin - $south_start) / 8}]
for {set unit 0} {$unit < 8} {incr unit} {
    set ports [port_names [lmap group $texture_groups {format "tu%d_%s" $unit $group}]]
    set step [expr {floor($unit_span / [llength $ports] / 0.048) * 0.048}]
    set first [expr {floor(($south_start + $unit * $unit_span) / 0.048) * 0.048 + 0.012}]
    place_on_edge $ports south $first $step
}

# Forwarded clock between units 3 and 4, beside the middle port registers
set link_x [expr {floor(($south_start + 4 * $unit_span - 0.3) / 0.048) * 0.048 + 0.012}]
place_on_edge link_clk south $link_x 0

# L2 link over the middle half of the north edge
# The fill's control, the miss request and the command sit in the middle of the span, with the
# fill data's two halves on either side. With the request at the west end (x = 198 to 246 um) the
# request registers stood there, 200 um of wire from the east miss buffers, whose read pointers'
# path into request_id_q was top_route_45's worst setup path (-17.3 ps after the ECO); the command
# at the east end fed every miss buffer's count from one side (l2_cmd_data[60], -15.0 ps on the
# global route's estimate). With the fill's control at the west end, its path from l2_fill_id to
# the east banks' fill_valid registers became the worst (top_route_50). Each fill data bit goes to
# all eight banks, so the data's place along the span matters little.
set fill_data [port_names l2_fill_data]
set l2_ports [concat [lrange $fill_data 0 127] \
    [port_names {l2_fill_valid l2_fill_id l2_fill_beat l2_req_valid l2_req_addr l2_req_id l2_req_ready
        l2_cmd_valid l2_cmd_data l2_cmd_ready l2_cmd_ack l2_fill_credit}] \
    [lrange $fill_data 128 end]]
set l2_step [expr {floor($die_width / 2 / [llength $l2_ports] / 0.048) * 0.048}]
place_on_edge $l2_ports north [expr {floor($die_width / 4 / 0.048) * 0.048 + 0.012}] $l2_step

# Clocks and resets on the west edge just north of the keep-out, then test control and scan inputs
set west_first [expr {floor(($ky1 + 2.0) / 0.048) * 0.048 + 0.012}]
place_on_edge {ref_clk test_clk cg_rst_n rst_n test_mode scan_en} west $west_first 0.960
set scan_first [expr {$west_first + 8.0}]
set scan_step [expr {floor(($die_height - $margin - $scan_first) / 40 / 0.048) * 0.048}]
place_on_edge [port_names scan_in] west $scan_first $scan_step
place_on_edge [port_names scan_out] east $scan_first $scan_step

write_db $::env(TOP_RESULTS)/floorplan.odb
