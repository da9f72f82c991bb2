# Congestion map from the global route's guides: wire length over track length in 20 um tiles,
# for each routing layer, written to congestion.csv and summed up by floorplan region

set block [ord::get_db_block]
set tile [ord::microns_to_dbu 20.0]
set die [$block getDieArea]
set columns [expr {([$die dx] + $tile - 1) / $tile}]
set rows [expr {([$die dy] + $tile - 1) / $tile}]

# Demand: length of guide along the layer's direction, counted in the tile of its centre line
set demand [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
            set row [expr {(([$box yMin] + [$box yMax]) / 2) / $tile}]
            for {set column [expr {[$box xMin] / $tile}]} {$column <= ([$box xMax] - 1) / $tile} {incr column} {
                set low [expr {max([$box xMin], $column * $tile)}]
                set high [expr {min([$box xMax], ($column + 1) * $tile)}]
                dict incr demand "$layer,$column,$row" [expr {$high - $low}]
            }
        } else {
            set column [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}]
            for {set row [expr {[$box yMin] / $tile}]} {$row <= ([$box yMax] - 1) / $tile} {incr row} {
                set low [expr {max([$box yMin], $row * $tile)}]
                set high [expr {min([$box yMax], ($row + 1) * $tile)}]
                dict incr demand "$layer,$column,$row" [expr {$high - $low}]
            }
        }
    }
}

# Supply: tracks through a tile times its length, less what the macros and the keep-out obstruct
set blockages [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend blockages [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set layers_obstructed {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        lappend layers_obstructed [[$obstruction getTechLayer] getName]
    }
    foreach layer [lsort -unique $layers_obstructed] {
        dict lappend blockages $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc blocked {layer x0 y0 x1 y1} {
    global blockages
    set covered 0.0
    if {![dict exists $blockages $layer]} { return 0.0 }
    foreach box [dict get $blockages $layer] {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$dx > 0 && $dy > 0} { set covered [expr {$covered + double($dx) * $dy}] }
    }
    return [expr {min(1.0, $covered / (double($x1 - $x0) * ($y1 - $y0)))}]
}

# Strip bounds from the bank rows
set south_top 1e9
set north_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l15_bank"} continue
    set south_top [expr {min($south_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    set north_bottom [expr {max($north_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}

set layers {M2 M3 M4 M5 M6 M7}
if {![info exists congestion_csv]} { set congestion_csv congestion.csv }
set csv [open $::env(TOP_RESULTS)/$congestion_csv w]
puts $csv "layer,x_um,y_um,usage_pct"
set region_demand [dict create]
set region_supply [dict create]
set worst [dict create]
foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [$tech_layer getPitch]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x0 [expr {$column * $tile}]
            set y0 [expr {$row * $tile}]
            set x1 [expr {min($x0 + $tile, [$die xMax])}]
            set y1 [expr {min($y0 + $tile, [$die yMax])}]
            set free [expr {1.0 - [blocked $layer $x0 $y0 $x1 $y1]}]
            if {[$tech_layer getDirection] eq "HORIZONTAL"} {
                set supply [expr {$free * double($y1 - $y0) / $pitch * ($x1 - $x0)}]
            } else {
                set supply [expr {$free * double($x1 - $x0) / $pitch * ($y1 - $y0)}]
            }
            set used [expr {[dict exists $demand "$layer,$column,$row"] ? [dict get $demand "$layer,$column,$row"] : 0}]
            if {$supply <= 0} continue
            set usage [expr {100.0 * $used / $supply}]
            puts $csv [format "%s,%.0f,%.0f,%.1f" $layer [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $usage]

            set y_um [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
            set region [expr {$y_um < $::south_top ? "south strip" : ($y_um > $::north_bottom ? "north strip" : "bank rows and channels")}]
            dict set region_demand "$region,$layer" [expr {[dict exists $region_demand "$region,$layer"] ? [dict get $region_demand "$region,$layer"] + $used : $used}]
            dict set region_supply "$region,$layer" [expr {[dict exists $region_supply "$region,$layer"] ? [dict get $region_supply "$region,$layer"] + $supply : $supply}]
            if {![dict exists $worst "$region,$layer"] || $usage > [lindex [dict get $worst "$region,$layer"] 0]} {
                dict set worst "$region,$layer" [list $usage [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
            }
        }
    }
}
close $csv

foreach region {"south strip" "bank rows and channels" "north strip"} {
    foreach layer $layers {
        if {![dict exists $region_supply "$region,$layer"]} continue
        lassign [dict get $worst "$region,$layer"] peak x y
        puts [format "congestion: %-22s %s mean %5.1f%%, worst tile %5.1f%% at (%.0f, %.0f) um" $region $layer \
            [expr {100.0 * [dict get $region_demand "$region,$layer"] / [dict get $region_supply "$region,$layer"]}] $peak $x $y]
    }
}
