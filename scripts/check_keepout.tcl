# Generator keep-out at the top: no cell, and no signal shape on M1 to M7 but those of the generator's nets
# openroad -exit scripts/check_keepout.tcl, with CHECK_TOP_ODB

set path $::env(CHECK_TOP_ODB)
set margin [expr {[info exists ::env(CHECK_KEEPOUT_UM)] ? $::env(CHECK_KEEPOUT_UM) : 5.0}]
set failures 0
proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}
if {![file exists $path]} {
    verdict 0 keepout "database $path is missing"
    exit 1
}
read_db $path
set block [ord::get_db_block]
set generator [$block findInst u_clkgen]
if {$generator eq "NULL"} {
    verdict 0 keepout "no u_clkgen in $path"
    exit 1
}

# Keep-out box: the generator and 5 um around it. A shape that only touches its edge is outside.
set box [$generator getBBox]
set distance [ord::microns_to_dbu $margin]
set x0 [expr {[$box xMin] - $distance}]
set y0 [expr {[$box yMin] - $distance}]
set x1 [expr {[$box xMax] + $distance}]
set y1 [expr {[$box yMax] + $distance}]
set area [format "(%.3f, %.3f) to (%.3f, %.3f) um" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
set layers {M1 M2 M3 M4 M5 M6 M7}

# Cells
set intruders {}
foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {$inst eq $generator || [$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
    lappend intruders [$inst getName]
}
verdict [expr {![llength $intruders]}] keepout_cells [expr {[llength $intruders] \
    ? "[llength $intruders] cells in $area, first [lindex $intruders 0]" : "no cell in $area"}]

# Signal shapes
# Each shape is a box with the metal layers that it covers: a via covers both of its own.
set own {}
foreach iterm [$generator getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend own [[$iterm getNet] getName] }
}
proc via_shape {via x y} {
    set box [$via getBBox]
    list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] \
        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}

# The wire is read shape by shape, as the database gives its segments, patches and vias, each
# with its own box. A via covers both of its layers.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set centre [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                lappend shapes [lreplace [via_shape $via {*}$centre] 1 end [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}
proc box_shape {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        return [lreplace [via_shape $via {*}$centre] 1 end [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set routed 0
set strangers {}
set own_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set shapes {}
    if {[$net getWire] ne "NULL"} {
        incr routed
        set shapes [wire_shapes [$net getWire]]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] { lappend shapes [box_shape $box] }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend shapes [box_shape $box] }
        }
    }
    foreach shape $shapes {
        lassign $shape on sx0 sy0 sx1 sy1
        if {![llength [lmap layer $on { expr {$layer in $layers ? $layer : [continue]} }]]} continue
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
        if {[$net getName] in $own} {
            incr own_shapes
            continue
        }
        lappend strangers "[$net getName] on [join $on /]"
        break
    }
}
if {!$routed} {
    verdict 0 keepout_shapes "no routed signal net in $path, so the shapes can't be judged"
} else {
    verdict [expr {![llength $strangers]}] keepout_shapes [expr {[llength $strangers] \
        ? "[llength $strangers] other nets with a shape in $area on M1 to M7, first [lindex $strangers 0]" \
        : "$routed routed signal nets, and in $area only the nets of the generator's pins have shapes on M1 to M7 ($own_shapes)"}]
}

if {$failures} { exit 1 }
