# SLVT share of the standard cells at each level, from each level's database
# openroad -exit scripts/check_slvt.tcl, with CHECK_BANK_ODB and CHECK_TOP_ODB

set limit [expr {[info exists ::env(CHECK_SLVT_MAX)] ? $::env(CHECK_SLVT_MAX) : 35.0}]
set failures 0
proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}

# Taps, fill and decap are no logic and come only in RVT, so they are left out of the count.
foreach level {bank top} {
    set path $::env(CHECK_[string toupper $level]_ODB)
    if {![file exists $path]} {
        verdict 0 slvt_$level "database $path is missing"
        continue
    }
    set block [[[odb::read_db [odb::dbDatabase_create] $path] getChip] getBlock]
    set flavours {R 0 L 0 SL 0}
    set others {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            lappend others [$master getName]
            continue
        }
        dict incr flavours $flavour
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    if {[llength $others] || $cells == 0} {
        verdict 0 slvt_[$block getName] "[llength $others] cells of no known flavour (first [lindex $others 0]) among $cells"
        continue
    }
    set share [expr {100.0 * [dict get $flavours SL] / $cells}]
    verdict [expr {$share <= $limit}] slvt_[$block getName] [format "%.1f%% (at most %.0f%%): %d SLVT, %d LVT, %d RVT of %d cells" \
        $share $limit [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R] $cells]
}

if {$failures} { exit 1 }
