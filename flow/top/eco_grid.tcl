# l15_top power grid ECO: the M5-to-M8 via stacks under the 1.6 um M8 straps, cut down to 8 rows
#
# Sourced by the power grid stage after pdngen. The grid's M5-to-M8 connection (pdn.tcl) stacks three single-column via arrays
# at each crossing of an M5 strap and an M8 strap. Under the full width of a 1.6 um M8 strap pdngen gives them 20
# or 21 rows, so that the M6 between the V5 and V6 cuts is 1.536 um tall on a horizontal layer, against the
# deck's M6 maximum vertical width of 640 nm (M6.W.2), and the end cuts of V7 get no M7 enclosure beyond the
# array (V7.M7.EN.1). The same stacks with 8 rows, where an M8 strap ends over a bank's halo, stand 600 nm tall
# with the V7 cuts enclosed by the V6 array's M7, and the deck marked none of them in top_route_60.
#
# Each stack's three arrays are block vias shared by every stack of their size. Each of them gets a twin with 8
# rows (a via whose rows change in place keeps its old outline in the database), which takes its place at every
# stack, centred where it stood. pdngen also draws an M6 rectangle of the full stack's height at each stack,
# which is cut to the height of the new arrays. Only metal and cuts inside the old stacks remain, so no new
# shape comes near a signal wire.

proc eco_grid_stacks {block} {
    set rows 8
    # The arrays with more rows, and their twins
    set twins [dict create]
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {"$bottom-$top" ni {M5-M6 M6-M7 M7-M8}} continue
        set params [$via getViaParams]
        if {[$params getNumCutCols] != 1 || [$params getNumCutRows] <= $rows} continue
        $params setNumCutRows $rows
        set twin [odb::dbVia_create $block "[$via getName]_${rows}rows"]
        if {[$via getViaGenerateRule] ne "NULL"} { $twin setViaGenerateRule [$via getViaGenerateRule] }
        $twin setViaParams $params
        dict set twins $via $twin
    }
    if {[dict size $twins] != 3} {
        error "ECO grid: [dict size $twins] via arrays of the M5-to-M8 stacks with more than $rows rows, not 3"
    }
    # Half the height of the twins' metal on M6 and M7
    set half [dict create]
    foreach twin [dict values $twins] {
        foreach box [$twin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M6 M7}} continue
            set extent [expr {max(-[$box yMin], [$box yMax])}]
            if {![dict exists $half $layer] || [dict get $half $layer] < $extent} { dict set half $layer $extent }
        }
    }
    # The twins in place of the arrays, and the stacks' centres
    set centres [dict create]
    set replaced 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || ![dict exists $twins [$box getBlockVia]]} continue
                set twin [dict get $twins [$box getBlockVia]]
                set centre [$box getViaXY]
                set shape [$box getWireShapeType]
                dict set centres $centre 1
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $twin {*}$centre $shape
                incr replaced
            }
        }
    }
    # The M6 and M7 rectangles centred on the stacks that reach beyond the twins
    set rectangles {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {![dict exists $half $layer]} continue
                set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {![dict exists $centres $centre] || [$box getDY] <= 2 * [dict get $half $layer]} continue
                lappend rectangles [list $swire $box $layer $centre]
            }
        }
    }
    foreach entry $rectangles {
        lassign $entry swire box layer centre
        set y [lindex $centre 1]
        set extent [dict get $half $layer]
        set shape [$box getWireShapeType]
        set tech_layer [$box getTechLayer]
        set x1 [$box xMin]
        set x2 [$box xMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $tech_layer $x1 [expr {$y - $extent}] $x2 [expr {$y + $extent}] $shape
    }
    if {![llength $rectangles]} { error "ECO grid: no M6 or M7 rectangle found at the stacks" }
    set names [lmap via [dict keys $twins] { $via getName }]
    puts "ECO grid: [join $names {, }] replaced by twins of $rows rows: $replaced vias at [dict size $centres]\
        stacks, and [llength $rectangles] of their M6 and M7 rectangles cut to the twins' height"
    # Every special M6 shape must now meet the deck's 640 nm
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    set boxes [expr {$via eq "NULL" ? {} : [$via getBoxes]}]
                } else {
                    set boxes [list $box]
                }
                foreach shape $boxes {
                    if {[[$shape getTechLayer] getName] ne "M6"} continue
                    if {[$shape getDY] > [ord::microns_to_dbu 0.640] && [$shape getDY] > [$shape getDX]} {
                        error "ECO grid: an M6 shape of [$net getName] near ([$box xMin], [$box yMin]) is\
                            [ord::dbu_to_microns [$shape getDY]] um tall"
                    }
                }
            }
        }
    }
}
