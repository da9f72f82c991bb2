# Generator pins, resets and link_clk on the final top, for the integration notes
# openroad -exit scripts/clock_interface_report.tcl, one corner a session (CHECK_CORNER SS, TT or FF)

set corner $::env(CHECK_CORNER)
set failures 0
set items 0
proc fail {name detail} {
    global failures
    puts "FAIL $name: $detail"
    incr failures
}
proc item {name args} {
    global corner items
    puts "ITEM $corner $name [join $args { }]"
    incr items
}

# One group of items, run at the top level; an error inside it is the FAIL line of that group
proc measure {name body} {
    if {[catch {uplevel #0 $body} message]} { fail $name $message }
}

set inputs [list $::env(CHECK_TOP_ODB) $::env(CHECK_TOP_SPEF) $::env(CHECK_BANK_LIB) $::env(CHECK_IR_LOG) \
    $::env(CHECK_KEEPOUT_LOG) signoff/l15_top_bumps.toml macros/clkgen/clkgen_[string tolower $corner].lib]
set missing [lmap file $inputs { expr {[file readable $file] ? [continue] : $file} }]
if {[llength $missing] || $corner ni {SS TT FF}} {
    fail clock_interface_$corner [expr {[llength $missing] ? "missing [join $missing {, }]" : "no corner SS, TT or FF"}]
    exit 1
}

# Liberty at the corner; the SRAMs have a typical view only
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(CHECK_BANK_LIB)
read_liberty macros/clkgen/clkgen_[string tolower $corner].lib

# Layout, parasitics and the functional constraints with the built tree
# The SPEF comes before the SDC, because the port budgets count from the register nearest the mean
# clock arrival when the SDC is read.
read_db $::env(CHECK_TOP_ODB)
read_spef $::env(CHECK_TOP_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set block [ord::get_db_block]
set scene [sta::cmd_scene]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    fail clock_interface_$corner "the Liberty units are not 1 ps and 1 fF"
    exit 1
}

proc ps {seconds} { sta::time_sta_ui $seconds }
proc ff {farads} { sta::capacitance_sta_ui $farads }
proc um {dbu} { expr {double($dbu) / [$::block getDbUnitsPerMicron]} }
proc figure {value} { format %.1f $value }
proc name {object} { get_full_name $object }
proc cell_of {pin} { get_property [get_cells -of_objects $pin] ref_name }
proc net_of {pin} {
    if {[$pin is_top_level_port]} { return [get_nets [[[sta::sta_to_db_port [$pin port]] getNet] getName]] }
    $pin net
}
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc latest {pin} { expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }
proc earliest {pin} { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }

# Location of a pin or a port in the layout, in microns
proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "[name $pin] has no shape in the layout" }
    list [um $x] [um $y]
}
proc distance {from to} {
    lassign [location $from] x0 y0
    lassign [location $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Routed wire of the given nets, in microns: each segment's long side less its width, vias left out
proc wire_of {nets} {
    set wire 0
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net $nets {
        set dbnet [sta::sta_to_db_net $net]
        if {$dbnet eq "NULL" || [$dbnet getWire] eq "NULL"} { error "net [name $net] has no routed wire" }
        set paths [odb::dbWirePathItr]
        $paths begin [$dbnet getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} continue
                set wire [expr {$wire + abs([$box getDX] - [$box getDY])}]
            }
        }
    }
    um $wire
}

# Figures of the worst path end of one check, or an empty dict. A search frees the path ends of the one
# before, so everything is read here at once. The wire and the cells are those of the data path.
proc worst {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { return {} }
    set start [[[$worst path] start_path] pin]
    set pins [lreverse [[$worst path] pins]]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    set drivers [lmap pin $pins { expr {[$pin is_driver] ? $pin : [continue]} }]
    dict create slack [ps [$worst slack]] margin [ps [$worst margin]] arrival [ps [$worst data_arrival_time]] \
        start $start end [$worst pin] wire [wire_of [lmap pin $drivers { net_of $pin }]] \
        cells [lmap pin [lrange $drivers 1 end] { cell_of $pin }]
}

# Nets and buffers from an output pin or an input port to the first cell that is not a buffer or an inverter
proc trace {pin} {
    set nets {}
    set cells {}
    while {1} {
        set net [net_of $pin]
        lappend nets $net
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} { error "[name $net] has [llength $loads] loads" }
        set cell [get_cells -of_objects $loads]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} { return [list $nets $cells $cell $loads] }
        lappend cells [get_property $cell ref_name]
        set pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    }
}

# Registers whose data or clock pins are the ends of the given pins' paths
proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $::registers [name $cell]]} { dict set found [name $cell] $cell }
    }
    return $found
}
# Flops of the top: the generator and the banks have timing checks but are no registers here, and
# clock gates are no sinks.
set ::registers {}
foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} continue
    dict set ::registers [name $cell] 1
}
# Registers on the data pins that a register's output reaches, scan inputs left out
proc next_stage {cell} {
    set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
    set found [registers_of [lmap pin $ends { expr {[get_property $pin lib_pin_name] eq "SI" ? [continue] : $pin} }]]
    expr {[dict size $found] ? [join [dict keys $found] ,] : "none"}
}
proc clock_pin {cell} { lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0 }

puts "clock_interface $corner: worst setup slack [figure [ps [sta::worst_slack_cmd max]]] ps,\
    hold [figure [ps [sta::worst_slack_cmd min]]] ps"

# Generator output and what it drives
measure clk_out {
    set clk_out [get_pins u_clkgen/clk_out]
    set clk_net [$clk_out net]
    set loads [get_pins -of_objects $clk_net -filter "direction == input"]
    if {[llength $loads] != 1} { error "[llength $loads] loads on [name $clk_net], not the test clock mux alone" }
    set mux [get_cells -of_objects $loads]
    set mux_out [lindex [get_pins -of_objects $mux -filter "direction == output"] 0]
    set trunk_loads [get_pins -of_objects [$mux_out net] -filter "direction == input"]
    set trunk [lindex $trunk_loads 0]
    item clk_out net=[name $clk_net] \
        pin_cap_ff=[format %.2f [ff [$clk_net pin_capacitance $scene max]]] \
        wire_cap_ff=[format %.2f [ff [$clk_net wire_capacitance $scene max]]] \
        slew_ps=[figure [get_property $clk_out slew_max_rise]] \
        mux_pin=[name $loads] mux_cell=[get_property $mux ref_name] \
        mux_pin_cap_ff=[format %.2f [get_property [$loads liberty_port] capacitance]] \
        mux_pin_slew_ps=[figure [get_property $loads slew_max_rise]] \
        mux_delay_ps=[figure [expr {[get_property $mux_out arrival_max_rise] - [get_property $loads arrival_max_rise]}]] \
        mux_loads=[llength $trunk_loads] trunk_pin=[name $trunk] trunk_cell=[cell_of $trunk] \
        trunk_pin_cap_ff=[format %.2f [get_property [$trunk liberty_port] capacitance]] \
        mux_out_wire_cap_ff=[format %.2f [ff [[$mux_out net] wire_capacitance $scene max]]] \
        trunk_pin_slew_ps=[figure [get_property $trunk slew_max_rise]] \
        mux_to_trunk_um=[figure [distance $mux_out $trunk]]
}

# Droop warning into its register
# Setup is from the launching edge (multicycle 0). The margin at 150 ps moves the view's arc to the
# requirement's 150 ps, and the hold at 0 ps lets the warning change right at the next edge.
measure droop {
    set droop [get_pins u_clkgen/droop]
    set ends [get_fanout -from $droop -endpoints_only -flat]
    if {![llength $ends]} { error "no register behind u_clkgen/droop" }
    foreach data $ends {
        set cell [get_cells -of_objects $data]
        set clock [clock_pin $cell]
        set setup [worst max -through $droop -to $data]
        set hold [worst min -through $droop -to $data]
        if {![dict exists $::registers [name $cell]] || ![dict size $setup] || ![dict size $hold]} {
            error "[name $data] is no register's data pin with a setup and a hold path from u_clkgen/droop"
        }
        set arc_late [latest $droop]
        set arc_early [earliest $droop]
        item droop register=[name $cell] cell=[get_property $cell ref_name] \
            clock_late_ps=[figure [get_property $clock arrival_max_rise]] \
            clock_early_ps=[figure [get_property $clock arrival_min_rise]] \
            arc_late_ps=[figure $arc_late] arc_early_ps=[figure $arc_early] \
            setup_ps=[figure [dict get $setup slack]] setup_at_150_ps=[figure [expr {[dict get $setup slack] + $arc_late - 150.0}]] \
            hold_ps=[figure [dict get $hold slack]] hold_at_0_ps=[figure [expr {[dict get $hold slack] - $arc_early}]] \
            wire_um=[figure [dict get $setup wire]] buffers=[llength [dict get $setup cells]] \
            distance_um=[figure [distance $droop $data]]
    }
}

# Generator settings into u_clkgen/cfg
# The SDC bounds the path to one core cycle and cuts its hold. Against ref_clk the settings have the
# interface's two reference cycles from the write to the release of cg_rst_n, less their latest arrival.
measure cfg {
    set cfg [get_pins u_clkgen/cfg*]
    set bound [worst max -to $cfg]
    set cfg_hold [worst min -to $cfg]
    if {[llength $cfg] != 16 || ![dict size $bound]} { error "[llength $cfg] pins u_clkgen/cfg, or no bounded path into them" }
    set cfg_latest [tcl::mathfunc::max {*}[lmap pin $cfg { latest $pin }]]
    set cfg_earliest [tcl::mathfunc::min {*}[lmap pin $cfg { earliest $pin }]]
    set reference [get_property [get_clocks ref_clk] period]
    set setup_ref [expr {2 * $reference - $cfg_latest - 250.0}]
    item cfg pins=[llength $cfg] registers=[dict size [registers_of [get_fanin -to $cfg -startpoints_only -flat]]] \
        bound_slack_ps=[figure [dict get $bound slack]] bound_end=[name [dict get $bound end]] \
        bound_delay_ps=[figure [dict get $bound arrival]] bound_margin_ps=[figure [dict get $bound margin]] \
        bound_wire_um=[figure [dict get $bound wire]] \
        bound_distance_um=[figure [distance [dict get $bound start] [dict get $bound end]]] \
        latest_ps=[figure $cfg_latest] earliest_ps=[figure $cfg_earliest] reference_ps=[figure $reference] \
        setup_ref_ps=[figure $setup_ref] setup_ref=[expr {$setup_ref >= 0 ? "met" : "missed"}] \
        hold_timed=[expr {[dict size $cfg_hold] ? "yes" : "no"}]
}

# Lock into its synchronizer
measure lock {
    set lock [get_pins u_clkgen/lock]
    lassign [trace $lock] nets cells first data
    set bound [worst max -through $lock]
    if {![dict exists $::registers [name $first]] || ![dict size $bound]} {
        error "u_clkgen/lock reaches [name $first] ([get_property $first ref_name]), or no bounded path starts there"
    }
    item lock first=[name $first] cell=[get_property $first ref_name] second=[next_stage $first] \
        distance_um=[figure [distance $lock $data]] wire_um=[figure [wire_of $nets]] buffers=[llength $cells] \
        delay_ps=[figure [dict get $bound arrival]] bound_slack_ps=[figure [dict get $bound slack]] \
        bound_end=[name [dict get $bound end]]
}

# Core reset: the port's route to its first cell, and the bound that the SDC puts on it
measure rst_n {
    set pin [sta::get_port_pin [get_ports rst_n]]
    lassign [trace $pin] nets cells first data
    set bound [worst max -from [get_ports rst_n]]
    if {![dict size $bound]} { error "no bounded path from rst_n" }
    item rst_n first=[name $data] cell=[get_property $first ref_name] \
        second=[expr {[dict exists $::registers [name $first]] ? [next_stage $first] : "none"}] \
        distance_um=[figure [distance $pin $data]] wire_um=[figure [wire_of $nets]] buffers=[llength $cells] \
        delay_ps=[figure [dict get $bound arrival]] bound_slack_ps=[figure [dict get $bound slack]] \
        bound_end=[name [dict get $bound end]]
}

# Generator reset into its synchronizer
# cg_rst_n clears both stages of u_generator_reset_sync, so its route branches. It is followed through
# every buffer and inverter, and must end on exactly one pin of each stage.
measure cg_rst_n {
    set port [get_ports cg_rst_n]
    set pin [sta::get_port_pin $port]
    set stages {}
    foreach stage {sync_first sync_second} {
        set cell [get_cells -quiet u_generator_reset_sync.$stage*]
        if {[llength $cell] != 1} { error "[llength $cell] cells u_generator_reset_sync.$stage*, not one" }
        dict set stages [name $cell] $stage
    }

    set nets {}
    set buffers 0
    set ends {}
    set drivers [list $pin]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set net [net_of $driver]
        lappend nets $net
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                incr buffers
                lappend drivers [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
            } else {
                dict lappend ends [name $cell] $load
            }
        }
    }
    set reached [lmap load [join [dict values $ends]] { name $load }]
    if {[lsort [dict keys $ends]] ne [lsort [dict keys $stages]] || [llength $reached] != 2} {
        error "cg_rst_n reaches [llength $reached] pins ([join $reached {, }]), not one pin of each stage"
    }

    set figures {}
    dict for {cell stage} $stages {
        set end [dict get $ends $cell]
        set bound [worst max -from $port -to $end]
        if {![dict size $bound]} { error "no bounded path from cg_rst_n to [name $end]" }
        lappend figures $stage=[name $end] ${stage}_cell=[cell_of $end] ${stage}_distance_um=[figure [distance $pin $end]] \
            ${stage}_delay_ps=[figure [dict get $bound arrival]] ${stage}_bound_slack_ps=[figure [dict get $bound slack]]
    }
    item cg_rst_n wire_um=[figure [wire_of $nets]] buffers=$buffers {*}$figures
}

# Generator reset release
# The second stage releases u_clkgen/rst_n on ref_clk, timed against the setup and hold of the
# generator's view at this corner.
measure generator_reset_release {
    set second [get_cells -quiet u_generator_reset_sync.sync_second*]
    set reset [get_pins u_clkgen/rst_n]
    if {[llength $second] != 1} { error "[llength $second] cells u_generator_reset_sync.sync_second*, not one" }
    set setup [worst max -from $second -to $reset]
    set hold [worst min -from $second -to $reset]
    if {![dict size $setup] || ![dict size $hold]} { error "no setup and hold path from [name $second] to u_clkgen/rst_n" }
    set clock [clock_pin $second]
    set reference [get_pins u_clkgen/ref_clk]
    item generator_reset_release from=[name $second] cell=[get_property $second ref_name] \
        setup_ps=[figure [dict get $setup slack]] view_setup_ps=[figure [dict get $setup margin]] \
        hold_ps=[figure [dict get $hold slack]] view_hold_ps=[figure [dict get $hold margin]] \
        arrival_late_ps=[figure [dict get $setup arrival]] arrival_early_ps=[figure [dict get $hold arrival]] \
        clock_late_ps=[figure [get_property $clock arrival_max_rise]] \
        clock_early_ps=[figure [get_property $clock arrival_min_rise]] \
        generator_clock_late_ps=[figure [get_property $reference arrival_max_rise]] \
        generator_clock_early_ps=[figure [get_property $reference arrival_min_rise]] \
        wire_um=[figure [dict get $setup wire]] buffers=[llength [dict get $setup cells]] \
        distance_um=[figure [distance [dict get $setup start] $reset]]
}

# Port registers and link_clk
# The port registers are the registers at the far end of every path from a functional input port and at
# the start of every path to a functional output port. Each clock counts as the mean of its early and
# late arrival, as the port budgets count it.
measure link_clk {
    set functional [get_ports {tu* l2_*}]
    set inputs [lmap port $functional { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
    set outputs [lmap port $functional { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
    set port_registers [dict merge [registers_of [get_fanout -from $inputs -endpoints_only -flat]] \
        [registers_of [get_fanin -to $outputs -startpoints_only -flat]]]
    set arrivals [lmap cell [dict values $port_registers] { midway [clock_pin $cell] }]
    set link_pin [sta::get_port_pin [get_ports link_clk]]
    set link [midway $link_pin]
    if {![llength $arrivals] || ![string is double -strict $link] || abs($link) > 1e6} {
        error "[llength $arrivals] port registers, link_clk arrival $link"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set reference [lindex [at_mean_arrival core_clk] end]
    item link_clk arrival_ps=[figure $link] arrival_late_ps=[figure [get_property $link_pin arrival_max_rise]] \
        arrival_early_ps=[figure [get_property $link_pin arrival_min_rise]] \
        port_registers=[llength $arrivals] port_mean_ps=[figure $mean] port_earliest_ps=[figure $low] \
        port_latest_ps=[figure $high] port_spread_ps=[figure [expr {max($high - $mean, $mean - $low)}]] \
        phase_ps=[figure [expr {$link - $mean}]] \
        budget_reference=[name $reference] budget_reference_ps=[figure [midway $reference]] \
        core_mean_ps=[figure [mean_clock_arrival core_clk]]
}

# Port timing by interface against the SDC's budgets
set groups {
    invalidate {tu*_inv_*} 500
    texture {tu*_req_* tu*_ret_*} 450
    l2 {l2_*} 600
}
foreach {group patterns budget} $groups {
    measure ports_$group {
        set ports [get_ports $patterns]
        set figures {}
        foreach {direction key} {input from output to} {
            set selected [lmap port $ports { expr {[get_property $port direction] eq $direction ? $port : [continue]} }]
            foreach {side check} {max setup min hold} {
                set end [worst $side -$key $selected]
                if {![dict size $end]} { error "no $check path $key its [llength $selected] ${direction}s" }
                lappend figures ${direction}_${check}_ps=[figure [dict get $end slack]] \
                    ${direction}_${check}_path=[name [dict get $end start]]>[name [dict get $end end]]
            }
        }
        item ports_$group budget_ps=$budget ports=[llength $ports] {*}$figures
    }
}

# Generator supply pair and its bumps, with the figures of our own IR check
foreach net {VDDCG VSSCG} {
    measure supply_$net {
        set dbnet [$block findNet $net]
        if {$dbnet eq "NULL"} { error "no net $net in the layout" }
        set pins [lmap iterm [$dbnet getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
        set top_pins {}
        foreach bterm [$dbnet getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend top_pins [format "%s:%s:(%.3f,%.3f)-(%.3f,%.3f)" [$bterm getName] [[$box getTechLayer] getName] \
                        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                }
            }
        }
        if {$pins ne "u_clkgen/$net" || ![llength $top_pins]} { error "pins {$pins} and top pins {$top_pins}, not the generator's alone" }

        set channel [open signoff/l15_top_bumps.toml]
        set bumps [read $channel]
        close $channel
        set start [string first "sources.$net = \[" $bumps]
        if {$start < 0} { error "no sources.$net in signoff/l15_top_bumps.toml" }
        set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $bumps $start [string first "\n\]" $bumps $start]]]
        set xs [lmap {all x y} $points { expr {$x} }]
        set ys [lmap {all x y} $points { expr {$y} }]
        if {![llength $xs]} { error "sources.$net in signoff/l15_top_bumps.toml holds no M9 point" }

        set channel [open $::env(CHECK_IR_LOG)]
        set ir [read $channel]
        close $channel
        if {![regexp -line "^(PASS|FAIL) ir_$net: (\[0-9.\]+)% \\(at most (\[0-9.\]+)%\\), (\[0-9.\]+) mV at (\[0-9.\]+) mA" $ir \
                all verdict percent limit millivolts milliamps]} {
            error "no ir_$net line in $::env(CHECK_IR_LOG)"
        }
        item supply_$net type=[$dbnet getSigType] pins=[join $pins ,] top_pins=[join $top_pins ,] bump_points=[llength $xs] \
            bump_centre_um=([format %.3f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]],[format %.3f \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]) ir=$verdict ir_drop_pct=$percent ir_limit_pct=$limit \
            ir_drop_mv=$millivolts load_ma=$milliamps ir_log=$::env(CHECK_IR_LOG)
    }
}

# Keep-out, as our own check found it
foreach check {keepout_cells keepout_shapes} {
    measure $check {
        set channel [open $::env(CHECK_KEEPOUT_LOG)]
        set keepout [read $channel]
        close $channel
        if {![regexp -line "^(PASS|FAIL) $check: (.*)\$" $keepout all verdict detail]} {
            error "no $check line in $::env(CHECK_KEEPOUT_LOG)"
        }
        item $check result=$verdict log=$::env(CHECK_KEEPOUT_LOG) detail=[string map {" " _} $detail]
    }
}

if {$failures} {
    fail clock_interface_$corner "$failures groups not measured"
    exit 1
}
puts "PASS clock_interface_$corner: $items items measured on $::env(CHECK_TOP_ODB) with $::env(CHECK_TOP_SPEF)"
