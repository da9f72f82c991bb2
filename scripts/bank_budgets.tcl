# Port budgets of l15_bank as closed in the top, at one corner: setup at SS, hold at FF (BUDGET_CORNER)
# sta -exit scripts/bank_budgets.tcl, with the inputs that flow/handoff.mk passes

set corner $::env(BUDGET_CORNER)
if {$corner ni {SS FF}} {
    puts "FAIL bank_budgets: corner $corner, not SS or FF"
    exit 1
}
set side [expr {$corner eq "SS" ? "max" : "min"}]

# Liberty at the corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(BUDGET_BANK_LIB)
read_liberty macros/clkgen/clkgen_[string tolower $corner].lib

# Netlist, parasitics and the functional constraints with the built tree
read_verilog $::env(BUDGET_NETLIST)
link_design l15_top
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc

# The bank's own mean clock arrival at its registers, counted from its clock pin
set file [open $::env(BUDGET_BANK_CLOCK)]
set inside [string trim [read $file]]
close $file
if {![string is double -strict $inside]} {
    puts "FAIL bank_budgets: no clock arrival in $::env(BUDGET_BANK_CLOCK)"
    exit 1
}

set banks [lsort [lmap cell [get_cells -filter "ref_name == l15_bank" *] { get_full_name $cell }]]
if {[llength $banks] != 8} {
    puts "FAIL bank_budgets: [llength $banks] l15_bank instances in the netlist, not 8"
    exit 1
}

proc ps {seconds} { sta::time_sta_ui $seconds }

# Arrivals and required times everywhere, before any pin is read
set top_worst [ps [sta::worst_slack_cmd $side]]
puts "bank_budgets $corner: worst $side slack of the top [format %.1f $top_worst] ps"

# Every pin of every bank, one instance at a time
# An input's external delay is its arrival at the pin after the bank's registers are clocked in place, as
# set_input_delay counts it in the bank's SDC. An output's is the delay from the pin to the capturing register
# with its setup or hold time, less how much later that register is clocked than the bank's registers, as
# set_output_delay counts it. Every clock counts as the mean of its early and late arrival.
set rows {}
set unconstrained 0
set unresolved 0
set unconnected {}
foreach bank $banks {
    set clock_pin [get_pins $bank/clk]
    set clock [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
    set registers [expr {$clock + $inside}]
    foreach pin [get_pins $bank/*] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {$port eq "clk"} continue

        # The supply pins of the view are connected in the layout and not in the netlist.
        if {[$pin net] eq "NULL"} {
            dict set unconnected $port 1
            continue
        }

        # A pin with no constrained path has no path end. An input's ends at the pin, on the check of the bank's
        # view. An output's worst end is looked for through each edge at the pin, so that the bank's arrival of
        # that edge is the one on its path. Each search frees the path ends of the one before, so their figures
        # are read at once.
        if {$direction eq "input"} {
            set end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -sort_by_slack] 0]
            if {$end eq ""} {
                lappend rows [list $port $direction $bank none none none none]
                incr unconstrained
                continue
            }
            set arrival [ps [$end data_arrival_time]]
            lappend rows [list $port $direction $bank $arrival [ps [$end data_required_time]] [ps [$end slack]] \
                [expr {$arrival - $registers}]]
            continue
        }
        set worst_end {}
        foreach edge {rise fall} {
            set end [lindex [find_timing_paths -${edge}_through $pin -path_delay $side -group_path_count 1 -sort_by_slack] 0]
            if {$end eq ""} continue
            set slack [ps [$end slack]]
            if {[dict size $worst_end] && $slack >= [dict get $worst_end slack]} continue
            set capture [$end target_clk_path]
            set worst_end [dict create slack $slack edge $edge end_arrival [ps [$end data_arrival_time]] \
                margin [ps [$end margin]] capture [expr {$capture eq "NULL" ? "" : [$capture pin]}]]
        }
        if {![dict size $worst_end]} {
            lappend rows [list $port $direction $bank none none none none]
            incr unconstrained
            continue
        }
        if {[dict get $worst_end capture] eq ""} {
            incr unresolved
            continue
        }

        # The top's required time at an output pin is the bank's arrival there with the path's slack. The
        # capturing register's clock is taken as the mean of early and late, as the bank's is.
        set slack [dict get $worst_end slack]
        set arrival [get_property $pin arrival_${side}_[dict get $worst_end edge]]
        set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        set capture_pin [dict get $worst_end capture]
        set capture_clock [expr {([get_property $capture_pin arrival_min_rise] + [get_property $capture_pin arrival_max_rise]) / 2}]
        set after [expr {[dict get $worst_end end_arrival] - $arrival}]
        set check [expr {$side eq "max" ? [dict get $worst_end margin] : -[dict get $worst_end margin]}]
        lappend rows [list $port $direction $bank $required $arrival $slack [expr {$after + $check + $registers - $capture_clock}]]
    }
}

# Worst instance of each port by slack, and the number of instances where the port is timed at all
set worst {}
set timed {}
foreach row $rows {
    set port [lindex $row 0]
    dict incr timed $port [expr {[lindex $row 5] ne "none"}]
    if {![dict exists $worst $port]} {
        dict set worst $port $row
        continue
    }
    set kept [dict get $worst $port]
    if {[lindex $row 5] ne "none" && ([lindex $kept 5] eq "none" || [lindex $row 5] < [lindex $kept 5])} {
        dict set worst $port $row
    }
}

set file [open $::env(BUDGET_OUT) w]
puts $file "port,direction,timed,instance,top_ps,bank_ps,slack_ps,external_ps"
foreach port [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $port] name direction instance
    set figures [lrange [dict get $worst $port] 3 end]
    if {![dict get $timed $port]} { set instance none }
    set figures [lmap value $figures { expr {$value eq "none" ? $value : [format %.1f $value]} }]
    puts $file [join [concat $port $direction [dict get $timed $port] $instance $figures] ,]
}
close $file

puts "bank_budgets $corner: [llength $rows] pins of [llength $banks] banks, [dict size $worst] ports,\
    $unconstrained pins without a path, not connected in the netlist: [join [lsort [dict keys $unconnected]] {, }]"
if {$unresolved} {
    puts "FAIL bank_budgets: $unresolved output pins whose worst path has no capturing clock"
    exit 1
}
puts "PASS bank_budgets: $corner written to $::env(BUDGET_OUT)"
