# Flat timing across both levels at one corner: setup and hold in the mode SIGNOFF_MODE
# sta -exit scripts/check_flat_timing.tcl, one corner a session (CHECK_CORNER)

source scripts/flat_design.tcl
set margin [expr {[info exists ::env(CHECK_SLACK_MIN_PS)] ? $::env(CHECK_SLACK_MIN_PS) : 0.0}]
set reports [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/checks"}]/flat_timing
file mkdir $reports
set ideal [lmap clock [all_clocks] { expr {[get_property $clock is_propagated] ? [continue] : [get_property $clock name]} }]
set clocks [expr {[llength $ideal] ? "ideal clocks ([join $ideal {, }])" : "propagated clocks"}]

# Worst slack, total negative slack and failing endpoints of each check
foreach {check side} {setup max hold min} {
    set name flat_${check}_${mode}_$corner
    set report $reports/${check}_${mode}_$corner.rpt
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        verdict 0 $name "no constrained path, worst slack reads $worst"
        continue
    }

    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $report
    set endpoint [get_full_name [[lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0] pin]]
    verdict [expr {$worst >= $margin}] $name [format "worst slack %.1f ps at %s, total %.1f ps, %d endpoints below 0, %s (paths in %s)" \
        $worst $endpoint $total $violations $clocks $report]
}

if {$failures} { exit 1 }
