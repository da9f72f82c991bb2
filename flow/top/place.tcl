# l15_top placement repair: port and bank pin buffers, then design and timing repair

source flow/top/views.tcl
source flow/top/legalize.tcl
read_db $::env(TOP_RESULTS)/global_place.odb
read_sdc constraints/l15_top.sdc
source flow/top/clock_estimate.tcl
source $platform/setRC.tcl

# The platform's signal estimate averages M2 to M7, but every wire that crosses the top is long and
# the router takes it to M4 to M7, whose resistance is less than half of M2's.
set_wire_rc -signal -layers {M4 M5 M6 M7}

set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

set block [ord::get_db_block]

# Port buffers, placed at their pins and legalized with the repair below
buffer_ports

# Bank pin buffers
# The resizer repairs no net that has a bank pin on it, so in top_place_6 the banks' return
# outputs still drove 60 fF of wire at 690 ps slew after every repair. Each bank pin whose net
# leaves the pin's neighbourhood gets a buffer just outside the bank beside it, and the long part
# of the net is then an ordinary net for the repair below.
set pin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set pin_buffers 0
set pin_buffer_edges {}
set reach [ord::microns_to_dbu 30.0]
set gap [ord::microns_to_dbu 1.5]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "l15_bank"} continue
    set bank_box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {$other eq $iterm} continue
            if {[catch {$other getInst}]} {
                set ox [[$other getBBox] xMin]
                set oy [[$other getBBox] yMin]
            } else {
                lassign [[$other getInst] getLocation] ox oy
            }
            if {abs($ox - $x) + abs($oy - $y) > $reach} { set far 1 }
        }
        if {!$far} continue
        if {2 * $y > [$bank_box yMin] + [$bank_box yMax]} {
            set y [expr {[$bank_box yMax] + $gap}]
        } else {
            set y [expr {[$bank_box yMin] - $gap - [$pin_master getHeight]}]
        }
        set buffer [odb::dbInst_create $block $pin_master pin_buffer_$pin_buffers]
        $buffer setLocation [expr {$x - [$pin_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set stub [odb::dbNet_create $block pin_buffer_${pin_buffers}_net]
        $iterm disconnect
        $iterm connect $stub
        if {[$iterm isOutputSignal]} {
            [$buffer findITerm A] connect $stub
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $stub
        }
        lappend pin_buffer_edges $buffer [expr {2 * $y > [$bank_box yMin] + [$bank_box yMax] ? "north" : "south"}]
        incr pin_buffers
    }
}
puts "bank pin buffers: $pin_buffers"

# Crossing buffers
# A bank pin that faces the centre channel and talks to the far strip has its wire cross the other
# row's bank on M7. Without a buffer in the far strip below the pin, the resizer's buffers and the
# router took such nets along the centre channel to column channel 1 and down it, which overflowed
# M3 and M5 there while M7 over the banks stayed under 2% used (top_place_8, top_cts_1). A buffer
# in the far strip at the pin's x makes the crossing a straight vertical wire.
set south_bottom [expr {1 << 40}]
set south_top 0
set north_bottom [expr {1 << 40}]
set north_top 0
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "l15_bank"} continue
    set box [$bank getBBox]
    if {[$box yMin] + [$box yMax] < 2 * $middle} {
        set south_bottom [expr {min($south_bottom, [$box yMin])}]
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        set north_top [expr {max($north_top, [$box yMax])}]
    }
}
proc far_side {object south_bottom north_top} {
    if {[catch {$object getInst} inst]} {
        set y [[$object getBBox] yMin]
    } else {
        set y [lindex [$inst getLocation] 1]
    }
    if {$y < $south_bottom} { return south }
    if {$y > $north_top} { return north }
    return near
}
set crossing_buffers 0
foreach {buffer facing} $pin_buffer_edges {
    set pin_x [lindex [$buffer getLocation] 0]
    set pin_y [lindex [$buffer getLocation] 1]
    if {$facing eq "south" && $pin_y > $south_top && $pin_y < $north_bottom} {
        set far south
        set y [expr {$south_bottom - $gap - [$pin_master getHeight]}]
    } elseif {$facing eq "north" && $pin_y > $south_top && $pin_y < $north_bottom} {
        set far north
        set y [expr {$north_top + $gap}]
    } else {
        continue
    }
    set output [$buffer findITerm Y]
    set input [$buffer findITerm A]
    set outward [expr {[[$output getNet] getName] ne "[$buffer getName]_net"}]
    if {$outward} {
        set net [$output getNet]
        set moved {}
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {$other eq $output} continue
            if {[far_side $other $south_bottom $north_top] eq $far} { lappend moved $other }
        }
        if {$moved eq {}} continue
    } else {
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } }
        }
        if {$driver eq "NULL" || [far_side $driver $south_bottom $north_top] ne $far} continue
        set moved [list $input]
    }
    set crossing [odb::dbInst_create $block $pin_master crossing_buffer_$crossing_buffers]
    $crossing setLocation $pin_x $y
    $crossing setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block crossing_buffer_${crossing_buffers}_net]
    foreach term $moved {
        $term disconnect
        $term connect $far_net
    }
    [$crossing findITerm A] connect $net
    [$crossing findITerm Y] connect $far_net
    incr crossing_buffers
}
global_connect
puts "crossing buffers: $crossing_buffers"

# Generator's first registers
# Whatever the droop and lock pins drive is moved just north of the keep-out, above the pin: the
# warning is valid 150 ps after the edge only up to its rated load, and the lock synchronizer's
# first stage must sit close to its source. Legalization then finds each a free site there.
set generator [$block findInst u_clkgen]
set keepout [ord::microns_to_dbu 5.0]
set row_y [expr {[[$generator getBBox] yMax] + $keepout + [ord::microns_to_dbu 1.0]}]
foreach pin {droop lock} {
    set pin_box [[$generator findITerm $pin] getBBox]
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen/$pin]] -filter "direction == input"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
        $inst setLocation [$pin_box xMin] $row_y
    }
}

# Reset tree
# The top's reset register drives the reset logic of every top register, 344 gates over the whole die,
# through a few inverters. The repair strung those nets' buffers along one Steiner tree, up to 30
# deep, and the reset reached the invalidate acknowledge registers 213 ps late (top_route_11). Each net
# of the reset's inverter and buffer tree with more than 16 loads therefore gets one buffer for each
# group of its loads first, in bands of about 100 um across the south strip, the banks' rows with
# their channels, and the north strip, and the repair buffers the net to those buffers. The placer
# put the inverter that drives 436 of them in the north strip, 300 um from the register, so the reset
# went north and back south (top_place_20); the tree's inverters and buffers are moved to the register.
# The register itself sat beside the generator in the south-west corner, so its nets spanned the die
# from one end, and the tree's first group buffer fed an inverter moved back to the register, 78 ps of
# wire away (top_route_12). The register now sits at the die's centre, where the centre channel
# crosses column channel 1, and its own inverters and buffers stay on its net, out of the groups.
set reset_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set die_box [$block getDieArea]
set band_width [expr {([$die_box xMax] - [$die_box xMin]) / 8}]
set reset_register [$block findInst {u_clock.core_reset_q$_DFF_P_}]
$reset_register setLocation [expr {([$die_box xMin] + [$die_box xMax]) / 2}] [expr {($south_top + $north_bottom) / 2}]
set reset_nets [list [[$reset_register findITerm QN] getNet]]
set reset_tree {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    foreach load [[lindex $reset_nets $index] getITerms] {
        if {![$load isInputSignal] || ![regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} continue
        [$load getInst] setLocation {*}[$reset_register getLocation]
        lappend reset_tree [$load getInst]
        foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend reset_nets [$output getNet] }
        }
    }
}
set reset_fanouts [lmap net $reset_nets { expr {[llength [$net getITerms]] - 1} }]
set reset_buffers 0
foreach reset_net $reset_nets {
    set driver [$reset_net getFirstOutput]
    if {[llength [$reset_net getITerms]] <= 17} continue
    set reset_groups {}
    foreach load [$reset_net getITerms] {
        if {$load eq $driver || [$load getInst] in $reset_tree} continue
        lassign [[$load getInst] getLocation] x y
        set row [expr {$y < $south_bottom ? 0 : ($y > $north_top ? 2 : 1)}]
        dict lappend reset_groups [list [expr {int(($x - [$die_box xMin]) / $band_width)}] $row] [list $load $x $y]
    }
    dict for {group loads} $reset_groups {
        if {[llength $loads] < 2} continue
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set buffer [odb::dbInst_create $block $reset_master reset_buffer_$reset_buffers]
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block reset_buffer_${reset_buffers}_net]
        foreach load $loads {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $group_net
        }
        [$buffer findITerm A] connect $reset_net
        [$buffer findITerm Y] connect $group_net
        incr reset_buffers
    }
}
global_connect
puts "reset tree: [llength $reset_nets] nets with fanouts $reset_fanouts, $reset_buffers group buffers"

# Repair
# Long crossbar and fan-out wires are buffered every 150 um at most before timing repair.
# scan_en, test_mode and the banks' miss_entry[2] are constants under the SDC's case analysis, and
# the resizer leaves such nets alone, so they are freed for the electrical repair only and held again
# for timing. miss_entry[2] reached the miss buffers at 1,145 ps of slew in top_final_2.
set constants [concat [get_ports {scan_en test_mode}] [get_pins {u_bank*/miss_entry[2]}]]
estimate_parasitics -placement
unset_case_analysis $constants
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20
set_case_analysis 0 $constants
# Buffer removal is off, since it took away bank pin and crossing buffers and left their nets unrepairable.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
legalize_off_banks

# Slew left by timing repair and legalization
estimate_parasitics -placement
unset_case_analysis $constants
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $constants
legalize_off_banks
check_placement -verbose
write_db $::env(TOP_RESULTS)/place.odb

# Timing after placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Global route for the congestion map
# Few iterations, since the routing stage repeats the route in full: this one only draws the map.
global_route -congestion_iterations 5 -congestion_report_file $::env(TOP_RESULTS)/congestion.rpt -allow_congestion -verbose
source flow/top/congestion.tcl
