# Utilization of the bank against the plan's 52%, and of the top's strips for the record
# openroad -exit scripts/check_utilization.tcl, with CHECK_BANK_ODB and CHECK_TOP_ODB

set target [expr {[info exists ::env(CHECK_UTILIZATION_TARGET)] ? $::env(CHECK_UTILIZATION_TARGET) : 52.0}]
set band [expr {[info exists ::env(CHECK_UTILIZATION_BAND)] ? $::env(CHECK_UTILIZATION_BAND) : 3.0}]
set failures 0
proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}

# Fill and decap (CORE SPACER) are left out of the cells, taps are counted. The bank's plan counts its
# SRAMs with the cells, as its outline was sized, and the bank must lie within the band around the
# target. The top has no target, so its figures are printed only.
foreach level {bank top} {
    set path $::env(CHECK_[string toupper $level]_ODB)
    if {![file exists $path]} {
        verdict 0 utilization_$level "database $path is missing"
        continue
    }
    set block [[[odb::read_db [odb::dbDatabase_create] $path] getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$cells == 0 || $core_area <= $macro_area} {
        verdict 0 utilization_[$block getName] "no cells or no free core area in $path"
        continue
    }
    set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
    set with_macros [expr {100 * ($cell_area + $macro_area) / $core_area}]
    set detail [format "%.1f%% with the macros (%.0f%% +/- %.0f): %d cells of %.0f um2 and %.0f um2 of macros over %.0f um2 of core; rows %.1f%% full" \
        $with_macros $target $band $cells $cell_area $macro_area $core_area $utilization]
    if {$level eq "bank"} {
        verdict [expr {abs($with_macros - $target) <= $band}] utilization_[$block getName] $detail
    } else {
        puts "INFO utilization_[$block getName]: [string map [list [format " (%.0f%% +/- %.0f)" $target $band] ""] $detail]"
    }
}

if {$failures} { exit 1 }
