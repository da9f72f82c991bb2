# Holds a placed l15_top to its floorplan targets; prints PASS or FAIL for each and exits 1 on any FAIL.
# openroad -exit scripts/check_top_floorplan.tcl, with TOP_ODB naming the database

set failures 0
proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_BANK_LEF)
read_lef macros/clkgen/clkgen.lef
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# Outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 2.2) <= 0.03}] outline [format "%.3f x %.3f um, %.3f:1 (2.2 +/- 0.03)" [um [$die dx]] [um [$die dy]] $ratio]

# Banks: eight, R0, banks 0 to 3 in the south row and 4 to 7 in the north row, west to east
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l15_bank"} continue
    regexp {(\d+)$} [$inst getName] -> index
    dict set banks $index $inst
}
verdict [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] bank_count "[dict size $banks] banks"
set bad_orient {}
dict for {index inst} $banks {
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_orient "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
verdict [expr {![llength $bad_orient]}] bank_orientation [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "all R0 and fixed"}]

set order_faults {}
set channels {}
for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $banks $index]} continue
    set box [[dict get $banks $index] getBBox]
    set east [expr {$index + 1}]
    if {$index % 4 != 3 && [dict exists $banks $east]} {
        set next [[dict get $banks $east] getBBox]
        set gap [um [expr {[$next xMin] - [$box xMax]}]]
        lappend channels $gap
        if {$gap <= 0 || [$next yMin] != [$box yMin]} { lappend order_faults "u_bank$east not east of u_bank$index in one row" }
    }
    set north [expr {$index + 4}]
    if {$index < 4 && [dict exists $banks $north]} {
        set above [[dict get $banks $north] getBBox]
        set gap [um [expr {[$above yMin] - [$box yMax]}]]
        lappend channels $gap
        if {$gap <= 0 || [$above xMin] != [$box xMin]} { lappend order_faults "u_bank$north not north of u_bank$index in one column" }
    }
}
verdict [expr {![llength $order_faults]}] bank_order [expr {[llength $order_faults] ? [join $order_faults ", "] : "two rows of four in index order"}]
set widest [tcl::mathfunc::max {*}$channels]
verdict [expr {$widest <= 12.0 && [llength $channels] == 10}] channels [format "%d channels, widest %.3f um (at most 12)" [llength $channels] $widest]

# Generator: south-west corner, pins on its north side, keep-out of 5 um
set generator [$block findInst u_clkgen]
set gbox [$generator getBBox]
set keepout [ord::microns_to_dbu 5.0]
set kx0 [expr {[$gbox xMin] - $keepout}]
set ky0 [expr {[$gbox yMin] - $keepout}]
set kx1 [expr {[$gbox xMax] + $keepout}]
set ky1 [expr {[$gbox yMax] + $keepout}]
set corner_ok [expr {[$generator getOrient] eq "R0" && [um [$gbox xMin]] < 20 && [um [$gbox yMin]] < 20}]
verdict $corner_ok generator_place [format "%s at (%.3f, %.3f) um" [$generator getOrient] [um [$gbox xMin]] [um [$gbox yMin]]]

set inside {}
foreach inst [$block getInsts] {
    if {$inst eq $generator} continue
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        lappend inside [$inst getName]
    }
}
verdict [expr {![llength $inside]}] keepout_cells [expr {[llength $inside] ? "[llength $inside] cells, first [lindex $inside 0]" : "no cell within 5 um of u_clkgen"}]

set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} { set hard 1 }
}
verdict $hard keepout_blockage "hard placement blockage over the keep-out"

# Routing blockages: M1 to M7 covered over the ring, but for the M5 opening above the pins
set layers_covered {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set area 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        set x0 [expr {max([$box xMin], $kx0)}]
        set y0 [expr {max([$box yMin], $ky0)}]
        set x1 [expr {min([$box xMax], $kx1)}]
        set y1 [expr {min([$box yMax], $ky1)}]
        if {$x1 > $x0 && $y1 > $y0} { set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}] }
    }
    set ring [expr {double($kx1 - $kx0) * ($ky1 - $ky0) - double([$gbox getDX]) * [$gbox getDY]}]
    set share [expr {$area / $ring}]
    if {$share < ($layer eq "M5" ? 0.70 : 0.99)} { lappend layers_covered [format "%s %.0f%%" $layer [expr {100 * $share}]] }
}
verdict [expr {![llength $layers_covered]}] keepout_routing [expr {[llength $layers_covered] ? "ring not blocked: [join $layers_covered {, }]" : "M1 to M7 blocked over the ring"}]

set pin_faults {}
foreach mterm [[$generator getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMax] != [[$generator getMaster] getHeight]} { lappend pin_faults [$mterm getName] }
}
verdict [expr {![llength $pin_faults]}] generator_pins [expr {[llength $pin_faults] ? "off the north side: $pin_faults" : "all signal pins on the north side"}]

# Signal wires in the keep-out are checked on the routed database by scripts/check_keepout.tcl.

# Pins: sides, unit order and layers
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return none
}
set side_faults {}
set layer_faults {}
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $bterm]
    set expected ""
    if {[regexp {^tu(\d)_} $name -> unit]} {
        set expected south
        set x [[$bterm getBBox] xMin]
        if {![dict exists $spans $unit]} { dict set spans $unit [list $x $x] }
        lassign [dict get $spans $unit] low high
        dict set spans $unit [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } elseif {[string match l2_* $name]} {
        set expected north
    } elseif {$name in {ref_clk test_clk}} {
        set expected west
        set y [um [[$bterm getBBox] yMin]]
        if {$y > [um $ky1] + 20} { lappend side_faults "$name $y um up the west edge" }
    }
    if {$expected ne "" && $side ne $expected} { lappend side_faults "$name on $side" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend layer_faults "$name on $layer" }
        }
    }
}
verdict [expr {![llength $side_faults]}] pin_sides [expr {[llength $side_faults] ? "[llength $side_faults] faults, first: [lindex $side_faults 0]" : "texture units south, L2 north, ref_clk and test_clk beside the generator"}]

set unit_faults {}
for {set unit 0} {$unit < 7} {incr unit} {
    set next [expr {$unit + 1}]
    if {![dict exists $spans $unit] || ![dict exists $spans $next]} { lappend unit_faults "unit $unit or $next missing"; continue }
    if {[lindex [dict get $spans $unit] 1] >= [lindex [dict get $spans $next] 0]} { lappend unit_faults "unit $unit overlaps unit $next" }
}
verdict [expr {![llength $unit_faults]}] unit_order [expr {[llength $unit_faults] ? [join $unit_faults ", "] : "units 0 to 7 west to east, spans apart"}]
verdict [expr {![llength $layer_faults]}] pin_layers [expr {[llength $layer_faults] ? "[llength $layer_faults] off M2 to M7, first: [lindex $layer_faults 0]" : "every signal pin on M2 to M7"}]

# Routing layers: no signal wire above M7, supply nets up to M9
set high_signals {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
                && [[$decoder getLayer] getName] in {M8 M9 Pad}} {
            lappend high_signals [$net getName]
            break
        }
    }
}
verdict [expr {![llength $high_signals]}] signal_layers [expr {[llength $high_signals] ? "[llength $high_signals] nets above M7" : "no signal wire above M7"}]
set top_supply {}
foreach name {VDD VSS VDDCG VSSCG} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend top_supply "$name missing"; continue }
    set on_m9 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} { set on_m9 1 }
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Pad"} { lappend top_supply "$name on Pad" }
        }
    }
    if {!$on_m9} { lappend top_supply "$name has no M9 strap" }
}
verdict [expr {![llength $top_supply]}] supply_layers [expr {[llength $top_supply] ? [join $top_supply ", "] : "VDD, VSS, VDDCG and VSSCG each reach M9, none above"}]

# Core grid apart from the generator's
set near {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M8 M9}} continue
            if {[$shape xMax] > $kx0 && [$shape xMin] < $kx1 && [$shape yMax] > $ky0 && [$shape yMin] < $ky1} { lappend near $name }
        }
    }
}
verdict [expr {![llength $near]}] generator_supply [expr {[llength $near] ? "[llength $near] core straps over the generator" : "no core M8 or M9 strap over the generator or its keep-out"}]

# Utilization, for the record
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "INFO utilization: macros %.1f%%, cells %.2f%% of the core, cells %.1f%% of the area outside the macros" \
    [expr {100 * $macro_area / $core_area}] [expr {100 * $cell_area / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# Scan chains
# Chains 0 to 31 pass through the top on wires and buffers, from scan_in[c] to a bank's scan_in pin
# and from its scan_out pin to scan_out[c]. Chains 32 to 39 run through the top's own scan flops.
proc follow {net} {
    set nets [list $net]
    set seen {}
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$pin eq "SI" || $master eq "l15_bank"} {
                lappend found [list $inst $pin]
            }
        }
    }
    return $found
}

# The generator's reset synchronizer runs on ref_clk, which shift does not use, and clears its two
# flops at once. ASAP7 has no scan flop with a clear, so those two stay off the chains.
set scan_flops 0
set plain_flops 0
set reset_sync_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFFASRHQN* $master] && [string match u_generator_reset_sync.* [$inst getName]]} {
        incr reset_sync_flops
    } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
        incr plain_flops
    }
}
verdict [expr {$plain_flops == 0 && $scan_flops > 0 && $reset_sync_flops == 2}] scan_flops \
    "$scan_flops scan flops, $plain_flops without scan, $reset_sync_flops in the generator's reset synchronizer"

set through_faults {}
for {set chain 0} {$chain < 32} {incr chain} {
    set bank [expr {$chain / 4}]
    set lane [expr {$chain % 4}]
    set found [follow [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set want [list [$block findInst u_bank$bank] "scan_in\[$lane\]"]
    if {$found ne [list $want]} { lappend through_faults "scan_in\[$chain\] reaches [llength $found] pins, not u_bank$bank/scan_in\[$lane\] alone" }
    set found [follow [[[$block findInst u_bank$bank] findITerm "scan_out\[$lane\]"] getNet]]
    if {$found ne [list "scan_out\[$chain\]"]} { lappend through_faults "u_bank$bank/scan_out\[$lane\] does not reach scan_out\[$chain\] alone" }
}
verdict [expr {![llength $through_faults]}] scan_bank_chains [expr {[llength $through_faults] ? "[llength $through_faults] faults, first: [lindex $through_faults 0]" : "chains 0 to 31 from scan_in to their bank and back to scan_out"}]

set traced 0
set lengths {}
set chain_faults {}
for {set chain 32} {$chain < 40} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set found [lsearch -all -inline -not -regexp [follow $net] {^\S+ (?!SI$)}]
        if {$found eq [list "scan_out\[$chain\]"]} break
        if {[llength $found] != 1 || [llength [lindex $found 0]] != 2 || [lindex $found 0 1] ne "SI"} {
            lappend chain_faults "chain $chain broken after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set last [lindex $found 0 0]
        incr length
        if {$length > $scan_flops} { lappend chain_faults "chain $chain loops"; break }
        set net [[$last findITerm QN] getNet]
    }
    if {$last ne "" && [string match {*sync_first*} [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
    incr traced $length
    lappend lengths $length
}
verdict [expr {![llength $chain_faults] && $traced == $scan_flops}] scan_top_chains \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]" : "chains 32 to 39 of [join $lengths {, }] flops hold all $scan_flops scan flops"}]

if {$failures} {
    puts "check_top_floorplan: $failures failed"
    exit 1
}
puts "check_top_floorplan: all passed"
