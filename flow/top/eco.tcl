# l15_top ECO on the routed database: slew, setup and hold repair on extracted parasitics, then a route of
# what changed together with the router's remaining markers

source flow/top/corners.tcl
set results $::env(TOP_RESULTS)
set threads $::env(TOP_THREADS)
# The name is not "mode": the SDC sets that variable to the timing mode when it is read.
set eco_mode [expr {[info exists ::env(TOP_ECO)] ? $::env(TOP_ECO) : "repair"}]
set route_iterations [expr {[info exists ::env(TOP_ECO_ROUTE_ITERS)] ? $::env(TOP_ECO_ROUTE_ITERS) : 24}]

# Extracted parasitics
# Extraction drops the router's patches from the database in memory, so it is a stage of its own (extract.tcl) and
# this one reads its SPEF. The SPEF is read ahead of the SDC, since the port budgets count from the register nearest
# the mean clock arrival when the SDC is read.
read_db $results/route.odb
foreach corner {SS FF} {
    read_spef -corner $corner $results/route.spef
}

set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]
set block [ord::get_db_block]
set_thread_count $threads

# Before the repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $results/eco_before_electrical.rpt

# Modes
# "repair" repairs slew, setup and hold and routes what changed. "vt" repairs setup by changes of Vt alone: every
# cell keeps its layout, its place and its wires, so nothing is routed again and the extracted parasitics stay
# exact. On top_route_5 the full repair's 1,276 hold buffers and 88 slew buffers sent 2,636 nets back to the
# router, whose first round over the whole die took 81 minutes and left 12,332 markers against the 2,451 it
# started from. Any other mode writes the routed database unchanged.
if {$eco_mode eq "vt"} {
    # A change of master tells the global router, which must be started, or it crashes (addDirtyNet).
    global_route -start_incremental
    # On top_route_5 the Vt move also sized 4 cells up, one of which overlapped its neighbour, and swapped the
    # pins of one cell, which would leave its wires on the wrong pins. Pin swaps and the other moves are skipped,
    # a cell whose layout changed all the same goes back to its master and is kept from the next pass, until a
    # pass changes only Vt, and the connections of every cell are compared at the end.
    proc connections {inst} {
        return [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }]
    }
    set masters [dict create]
    set wiring [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
        dict set wiring [$inst getName] [connections $inst]
    }
    # The passes keep a margin of 5 ps: with none, top_route_65's ECO ended at +0.03 ps on the flow's extraction
    # and sign-off's read an output port 0.6 ps short.
    for {set pass 1} {$pass <= 4} {incr pass} {
        repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 -skip_pin_swap -skip_last_gasp \
            -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
        set reverted 0
        foreach inst [$block getInsts] {
            set original [dict get $masters [$inst getName]]
            set strip {_ASAP7_75t_(R|L|SL)$}
            if {[regsub $strip [[$inst getMaster] getName] {}] eq [regsub $strip [$original getName] {}]} continue
            $inst swapMaster $original
            set_dont_touch [get_cells [$inst getName]]
            incr reverted
        }
        puts "ECO: Vt pass $pass, $reverted cells that changed their layout set back"
        if {!$reverted} break
    }
    if {$reverted} { error "ECO: the Vt passes still change layouts" }
    set rewired [lmap inst [$block getInsts] {
        expr {[dict exists $wiring [$inst getName]] && [dict get $wiring [$inst getName]] eq [connections $inst] ?
            [continue] : [$inst getName]}
    }]
    if {[llength $rewired]} { error "ECO: the Vt passes changed the connections of [join [lrange $rewired 0 9] {, }]" }
    puts "ECO: after the Vt repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators > $results/eco_after_electrical.rpt
    # In this session every net on a changed cell has lost its wires, so the changes are written out and applied
    # to the routed database in a session of its own.
    set file [open $results/eco_vt_swaps.txt w]
    foreach inst [$block getInsts] {
        set original [dict get $masters [$inst getName]]
        if {[$inst getMaster] ne $original} {
            puts $file "[$inst getName] [$original getName] [[$inst getMaster] getName]"
        }
    }
    close $file
    exec openroad -no_splash -exit flow/top/eco_apply.tcl >& $results/eco_apply.log
    puts [exec grep {^ECO apply} $results/eco_apply.log]
    exit
}
if {$eco_mode ne "repair"} {
    write_db $results/eco.odb
    exit
}

# Cells and nets before the repair
source flow/top/eco_route.tcl
set before_footprints [eco_footprints $block]
set before_pins [eco_net_pins $block]

# Repair
# scan_en is freed so that shift paths get hold repair, as in the tree and route stages. Slews over the limit
# show only on extracted wires, so the repair keeps a margin for the routes of its own buffers.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# Setup, by a change of Vt first, which keeps the wires, then by any move
repair_timing -setup -setup_margin 0 -sequence vt_swap -repair_tns 100
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2

# Legalization of new and resized cells, and the route of every net that changed
eco_legalize $block $before_footprints
eco_route $block [eco_changed_nets $block $before_pins] $results eco $route_iterations

utl::redirectFileBegin $results/eco_area.rpt
report_design_area
utl::redirectFileEnd
write_db $results/eco.odb
