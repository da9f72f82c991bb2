# Flat timing across both levels: setup at SS, hold at FF, in the mode SIGNOFF_MODE
# sta -exit scripts/check_flat_timing.tcl, one corner a session (CHECK_CORNER)

source scripts/flat_design.tcl
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set margin [expr {[info exists ::env(CHECK_SLACK_MIN_PS)] ? $::env(CHECK_SLACK_MIN_PS) : 0.0}]
set reports [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/checks"}]/flat_timing
file mkdir $reports

# Worst slack, total negative slack and failing endpoints
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set violations [sta::endpoint_violation_count $side]
set name flat_${check}_${mode}_$corner
if {![string is double -strict $worst] || abs($worst) > 1e6} {
    verdict 0 $name "no constrained path, worst slack reads $worst"
    exit 1
}
report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/${mode}_$corner.rpt
set endpoint [get_full_name [[lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0] pin]]
verdict [expr {$worst >= $margin}] $name [format "worst slack %.1f ps at %s, total %.1f ps, %d endpoints below 0 (paths in %s)" \
    $worst $endpoint $total $violations $reports/${mode}_$corner.rpt]

if {$failures} { exit 1 }
