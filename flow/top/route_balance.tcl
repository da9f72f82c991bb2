# Clock balance on the global route
# The tree stage balances the top's register trees on the placement estimate, with the clock wires
# at M6 and M7's resistance. On the global route the leaf and gate nets lie on M4 to M7, and every
# tree came 114 to 217 ps later than on that estimate, unevenly, so that the trees' means spread by
# about 175 ps (top_route_20). This stage therefore balances the leaves once more on the route's own
# estimate, before the repair: every net that drives core_clk's register clock pins is a leaf, and a leaf whose
# registers' mean arrival lies more than route_balance_tolerance before the target gets delay
# buffers ahead of its driver. The target is the mean arrival of every such clock pin on the
# first round's route, since the port budgets count from the register nearest that mean. Arrivals
# are read without the SDC's derates, as insertion and skew are judged; the caller reads the SDC
# again afterwards. A leaf gets at most route_balance_limit buffers. A leaf whose driver hangs on a
# trunk net is only reported: the trunk's guides
# come from its own route and would not reach a new load. A late leaf cannot be made earlier by a
# delay; where the registers below a root are late on the mean, one of the tree stage's delay
# buffers ahead of that root is taken out in each round, unless it hangs on a trunk net.

set route_balance_tolerance 10.0
set route_balance_step 22.0
set route_balance_rounds 3
set route_balance_limit 6
set route_balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc rb_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc rb_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# A register clock pin that no clock reaches stops the stage: its leaf would take delay buffers
# without end, and its registers would go untimed.
proc rb_arrival {iterm} {
    set arrival [get_property [get_pins [rb_pin_name $iterm]] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0} {
        error "route balance: no clock arrives at [rb_pin_name $iterm]"
    }
    return $arrival
}
proc rb_mean {values} {
    if {[llength $values] == 0} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc rb_trunk_net {net} {
    regexp {^(trunk_|register_feed_|register_branch_)} [$net getName]
}

# Every leaf: its driver, the driver's clock input and the register clock pins it drives
proc rb_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set driver_master [$driver_inst getMaster]
        if {[$driver_master isBlock]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} { lappend pins $iterm }
        }
        if {[llength $pins] == 0} continue
        # Only core_clk's leaves are balanced. The generator reset synchronizer's leaf on ref_clk drew six
        # delay buffers (38.6 to 165.1 ps) toward core_clk's mean when it was counted.
        set clocks [lmap clock [get_property [get_pins [rb_pin_name [lindex $pins 0]]] clocks] { get_name $clock }]
        if {"core_clk" ni $clocks} continue
        set entry [$driver_inst findITerm [expr {[string match ICG* [$driver_master getName]] ? "CLK" : "A"}]]
        if {$entry eq "NULL" || [$entry getNet] eq "NULL"} continue
        lappend leaves [list [$driver_inst getName] $entry $pins]
    }
    return $leaves
}

proc rb_insert_delay {entry count} {
    global route_balance_master
    set block [ord::get_db_block]
    lassign [rb_center $entry] x y
    for {set index 0} {$index < $count} {incr index} {
        set name route_delay_[incr ::route_balance_buffers]
        set upper [$entry getNet]
        set inst [odb::dbInst_create $block $route_balance_master $name]
        $inst setLocation [expr {$x - [$route_balance_master getWidth] / 2}] [expr {$y - [$route_balance_master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $upper
        set output [odb::dbNet_create $block ${name}_clk]
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        $entry disconnect
        $entry connect $output
    }
}

# Takes out the route balance's delay buffer just ahead of an entry pin, if there is one
proc rb_remove_delay {entry} {
    set driver [[$entry getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match route_delay_* [[$driver getInst] getName]]} { return 0 }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    set lower [$entry getNet]
    foreach iterm [$lower getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upper
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
    return 1
}

# The root of a leaf: the register tree's root or gate root buffer up its clock path
proc rb_root {entry} {
    set net [$entry getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[regexp {^register_(root|gates)_} [$inst getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Takes out the tree stage's delay buffer just ahead of a root, unless its input is a trunk net,
# whose guides come from the trunk's own route
proc rb_remove_tree_delay {root} {
    set entry [$root findITerm A]
    set driver [[$entry getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match register_delay_* [[$driver getInst] getName]]} { return 0 }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    if {[rb_trunk_net $upper]} { return 0 }
    set lower [$entry getNet]
    foreach iterm [$lower getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upper
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
    return 1
}

proc rb_report {label leaves arrivals} {
    set all [concat {*}[dict values $arrivals]]
    set means [lmap leaf $leaves { rb_mean [dict get $arrivals [lindex $leaf 0]] }]
    puts [format "%s: %d leaves, %d register clock pins, %.1f to %.1f ps, mean %.1f ps, leaf means %.1f to %.1f ps" \
        $label [llength $leaves] [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [rb_mean $all] \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

proc balance_on_route {} {
    global route_balance_tolerance route_balance_step route_balance_rounds route_balance_limit
    set ::route_balance_buffers 0
    set ::route_balance_counts {}
    unset_timing_derate
    set target ""
    for {set round 0} {$round <= $route_balance_rounds} {incr round} {
        estimate_parasitics -global_routing
        set leaves [rb_leaves]
        set arrivals {}
        foreach leaf $leaves {
            lassign $leaf name entry pins
            dict set arrivals $name [lmap iterm $pins { rb_arrival $iterm }]
        }
        if {$target eq ""} {
            set target [rb_mean [concat {*}[dict values $arrivals]]]
            puts [format "route balance target: %.1f ps" $target]
        }
        rb_report "route balance round $round" $leaves $arrivals
        if {$round == $route_balance_rounds} break
        set changes 0
        set trunk_fed {}
        global_route -start_incremental
        foreach leaf $leaves {
            lassign $leaf name entry pins
            set early [expr {$target - [rb_mean [dict get $arrivals $name]]}]
            if {$early > $route_balance_tolerance} {
                if {[rb_trunk_net [$entry getNet]]} {
                    lappend trunk_fed $name
                    continue
                }
                set count [expr {max(1, int(round($early / $route_balance_step)))}]
                # At most route_balance_limit buffers a leaf
                set before [expr {[dict exists $::route_balance_counts $name] ? [dict get $::route_balance_counts $name] : 0}]
                set count [expr {min($count, $route_balance_limit - $before)}]
                if {$count <= 0} continue
                dict set ::route_balance_counts $name [expr {$before + $count}]
                rb_insert_delay $entry $count
                incr changes
            } elseif {$early < -$route_balance_tolerance} {
                if {[rb_remove_delay $entry]} {
                    dict incr ::route_balance_counts $name -1
                    incr changes
                }
            }
        }
        # A root whose leaves are late on the mean loses one of the tree stage's delay buffers.
        set root_arrivals {}
        foreach leaf $leaves {
            lassign $leaf name entry pins
            set root [rb_root $entry]
            if {$root ne ""} { dict lappend root_arrivals [$root getName] {*}[dict get $arrivals $name] }
        }
        dict for {root_name values} $root_arrivals {
            set late [expr {[rb_mean $values] - $target}]
            if {$late > $route_balance_tolerance && [rb_remove_tree_delay [[ord::get_db_block] findInst $root_name]]} {
                puts [format "  %s: %.1f ps late on the mean, one tree-stage delay buffer taken out" $root_name $late]
                incr changes
            }
        }
        legalize_off_banks
        global_route -end_incremental
        puts "route balance round $round: $changes leaves changed, $::route_balance_buffers delay buffers so far, early leaves on the trunk left: [llength $trunk_fed] $trunk_fed"
        if {$changes == 0} break
    }
    # The latest leaves, for the record
    set order [lsort -real -decreasing -index 1 [lmap leaf $leaves { list [lindex $leaf 0] [rb_mean [dict get $arrivals [lindex $leaf 0]]] [llength [lindex $leaf 2]] }]]
    foreach item [lrange $order 0 19] {
        lassign $item name leaf_mean count
        puts [format "  late leaf %-70s %3d pins, mean %.1f ps, %+.1f ps from the target" $name $count $leaf_mean [expr {$leaf_mean - $target}]]
    }
}
