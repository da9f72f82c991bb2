# Static IR drop of the generator's own rails at the top, fed from its two bumps
# openroad -exit scripts/check_ir_generator.tcl, with CHECK_TOP_ODB

set path $::env(CHECK_TOP_ODB)
set bumps signoff/l15_top_bumps.toml
set limits signoff/l15_top.limits.toml
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/checks"}]/ir
file mkdir $build
set failures 0
proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}
foreach file [list $path $bumps $limits] {
    if {![file exists $file]} {
        verdict 0 ir_generator "$file is missing"
        exit 1
    }
}

# Limit: the top's share of the 2% on each rail, unless CHECK_IR_MAX_PCT names another
set channel [open $limits]
set text [read $channel]
close $channel
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
    verdict 0 ir_generator "no ir_drop_pct in $limits"
    exit 1
}
if {[info exists ::env(CHECK_IR_MAX_PCT)]} { set limit $::env(CHECK_IR_MAX_PCT) }

# Sources: the points on the generator's M9 straps under its two bumps, as the sign-off configuration has them
set channel [open $bumps]
set text [read $channel]
close $channel
set sources {}
foreach net {VDDCG VSSCG} {
    set start [string first "sources.$net = \[" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
        verdict 0 ir_$net "no sources.$net in $bumps"
        continue
    }
    set body [string range $text $start $end]
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    if {![llength $points]} {
        verdict 0 ir_$net "sources.$net in $bumps holds no M9 point"
        continue
    }
    dict set sources $net [lmap {all x y} $points { list $x $y }]
}

read_db $path

# The platform gives M8 and M9 no resistance (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load: 3 mA at the typical 0.7 V, all of it in u_clkgen
set supply 0.7
set current 3e-3
set_pdnsim_inst_power -inst u_clkgen -power [expr {$supply * $current}]

# Each point feeds the strap over a 1 um square, as a point source does in the sign-off analysis.
dict for {net points} $sources {
    set vsrc $build/$net.vsrc
    set channel [open $vsrc w]
    foreach point $points { puts $channel [format "%s,%s,1.0,%s" {*}$point [expr {$net eq "VDDCG" ? $supply : 0.0}]] }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDDCG" ? $supply : 0.0}]
    utl::teeStringBegin
    set status [catch {analyze_power_grid -net $net -vsrc $vsrc -voltage_file $build/$net.voltage.csv} message]
    set log [utl::teeStringEnd]
    if {$status} {
        verdict 0 ir_$net "analyze_power_grid failed: $message"
        continue
    }
    if {![regexp {Worstcase IR drop:\s+(\S+) V} $log -> drop] || ![string is double -strict $drop]} {
        verdict 0 ir_$net "no worst-case drop in the report of analyze_power_grid"
        continue
    }
    set percent [expr {100.0 * abs($drop) / $supply}]
    verdict [expr {$percent <= $limit}] ir_$net [format "%.3f%% (at most %.2f%%), %.3f mV at %.1f mA from %d source points" \
        $percent $limit [expr {1000 * abs($drop)}] [expr {1000 * $current}] [llength $points]]
}

if {$failures} { exit 1 }
