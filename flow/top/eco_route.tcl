# l15_top ECO on a routed database: the nets that an edit changed, their legalization and their route
#
# Sourced by the ECO stages. A net keeps its wires only if its pins are the same pins of the same cells, each with
# the same layout at the same place; any other net loses its wires and is routed again. The flavours of a cell share
# one layout, so a change of Vt alone keeps the wires.

# A cell's layout: its master without the Vt suffix, and its location
proc eco_footprint {inst} {
    return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
}

proc eco_footprints {block} {
    set footprints [dict create]
    foreach inst [$block getInsts] {
        dict set footprints [$inst getName] [eco_footprint $inst]
    }
    return $footprints
}

# Every signal net by name, with its ports and its cells' pins, each pin with its cell's layout
proc eco_net_pins {block} {
    set footprints [eco_footprints $block]
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set list [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend list [list $name [[$iterm getMTerm] getName] [dict get $footprints $name]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# The nets whose pins differ from those recorded before the edit, and the new nets, by name, since handles sort by
# address, which changes with the environment
proc eco_changed_nets {block before} {
    set after [eco_net_pins $block]
    set changed {}
    dict for {name list} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $list} { lappend changed $name }
    }
    return [lmap name [lsort $changed] { $block findNet $name }]
}

# Legalization of the cells that the edit added, resized or moved: every other cell is locked meanwhile.
proc eco_legalize {block before_footprints} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_footprints $name]} continue
        if {[dict get $before_footprints $name] ne [eco_footprint $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc eco_clear_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Route of the changed nets, which lose their wires, and the global router's incremental session that the edit
# opened. The detailed router repairs them and any markers left in the database. It can stop with DRT-1231 (a pin
# without an access point) on a net that the edit did not touch: that net loses its wires too, and the route runs
# again. Markers that remain after the last iteration are reported, not repaired.
proc eco_route {block changed results stage iterations} {
    puts "ECO: [llength $changed] nets to route again"
    eco_clear_wires $changed
    global_route -end_incremental -congestion_report_file $results/${stage}_congestion.rpt
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $results/${stage}_drc.rpt -droute_end_iter $iterations \
            -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set stuck {}
        foreach {match inst pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log] {
            set iterm [[$block findInst $inst] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { lappend stuck [$iterm getNet] }
        }
        if {![llength $stuck] || $attempt == 4} { error "detailed_route: $message" }
        puts "ECO: route stopped on [join [lmap net $stuck { $net getName }] {, }], routing again without their wires"
        eco_clear_wires $stuck
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    puts "ECO: [expr {[llength $counts] ? [lindex $counts end] : "no count of"}] router violations left"
    check_antennas -report_file $results/${stage}_antennas.rpt
    global_connect
}
