# Flat clock insertion and skew of core_clk, from u_clkgen/clk_out to every flop and SRAM clock pin
# sta -exit scripts/check_clock.tcl, one corner a session (CHECK_CORNER), functional mode

set ::env(SIGNOFF_MODE) func
source scripts/flat_design.tcl
set insertion_limit [expr {[info exists ::env(CHECK_INSERTION_MAX_PS)] ? $::env(CHECK_INSERTION_MAX_PS) : 595.0}]
set skew_limit [expr {[info exists ::env(CHECK_SKEW_MAX_PS)] ? $::env(CHECK_SKEW_MAX_PS) : 100.0}]
if {[sta::unit_scale time] != 1e-12 && abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    verdict 0 clock_$corner "the Liberty time unit is not 1 ps"
    exit 1
}
if {![get_property [get_clocks core_clk] is_propagated]} {
    verdict 0 clock_$corner "core_clk is not propagated"
    exit 1
}

# The derates belong to the timing checks, so insertion and skew are read on nominal arrivals.
unset_timing_derate

# Sinks
# The sharer SRAM's write clock has no timing check in the kit's view, so the SRAMs' clock pins are added by name.
set sinks [all_registers -clock core_clk -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { lappend sinks $pin }
    }
}
set sinks [lsort -unique $sinks]

# Arrivals of the rising edge, latest and earliest
set latest -1e30
set earliest 1e30
set unclocked {}
set srams 0
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { incr srams }
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
}
set reached [expr {[llength $sinks] - [llength $unclocked]}]
verdict [expr {![llength $unclocked] && $reached > 0}] clock_sinks_$corner [expr {[llength $unclocked] \
    ? "[llength $unclocked] of [llength $sinks] sinks have no core_clk arrival, first [lindex $unclocked 0]" \
    : "$reached sinks reached from u_clkgen/clk_out, $srams of them SRAM clock pins"}]
if {!$reached} { exit 1 }

# Insertion is the latest arrival, and skew is the latest less the earliest.
verdict [expr {$latest <= $insertion_limit}] clock_insertion_$corner \
    [format "%.1f ps (at most %.0f ps) at %s" $latest $insertion_limit $latest_pin]
set skew [expr {$latest - $earliest}]
verdict [expr {$skew <= $skew_limit}] clock_skew_$corner \
    [format "%.1f ps (at most %.0f ps), from %.1f ps at %s to %.1f ps at %s" $skew $skew_limit $earliest $earliest_pin $latest $latest_pin]

if {$failures} { exit 1 }
