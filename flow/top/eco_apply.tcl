# l15_top ECO, Vt mode: the changes of master that the repair chose, applied to the routed database
#
# In the repair's session every net on a cell whose master changed lost its wires (681 nets on top_route_5), with
# the timer and the global router loaded; which of them removes the wires was not traced. Applied here by the
# database alone, each cell keeps its nets' wires, which this script checks cell by cell by the number of entries
# in each wire.

set results $::env(TOP_RESULTS)
read_db $results/route.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc wiring {inst} {
    return [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        list [$net getName] [expr {$wire eq "NULL" ? "none" : [$wire count]}]
    }]
}

set file [open $results/eco_vt_swaps.txt]
set swaps [split [string trim [read $file]] "\n"]
close $file
set applied 0
foreach line $swaps {
    lassign $line name from to
    set inst [$block findInst $name]
    set master [$db findMaster $to]
    if {$inst eq "NULL" || $master eq "NULL"} { error "ECO apply: no instance $name or no master $to" }
    set old [$inst getMaster]
    if {[$old getName] ne $from} { error "ECO apply: $name is [$old getName], not $from" }
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "ECO apply: $from and $to differ in size"
    }
    set before [wiring $inst]
    if {![$inst swapMaster $master]} { error "ECO apply: $name could not take $to" }
    if {[wiring $inst] ne $before} { error "ECO apply: the wires on $name changed" }
    incr applied
}
puts "ECO apply: $applied of [llength $swaps] changes of master applied, every wire kept"
write_db $results/eco.odb
