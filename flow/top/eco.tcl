# l15_top ECO on the routed database: timing on extracted parasitics, and with TOP_ECO=repair a repair
# round whose changed nets are routed again

source flow/top/corners.tcl
read_db $::env(TOP_RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]
set block [ord::get_db_block]
set results $::env(TOP_RESULTS)
set_thread_count $::env(TOP_THREADS)

# Extraction drops the router's patches from the database in memory, so without a repair the routed
# database is written as it was read.
set repair [expr {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "repair"}]
if {!$repair} { write_db $results/eco.odb }

# Extracted parasitics
# The kit has one set of extraction rules, so the same SPEF is read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

if {$repair} {

    # Cells before the repair
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Repair
    # scan_en is freed so that shift paths get hold repair, as in the tree and route stages.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 0 -repair_tns 100
    repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2
    detailed_placement -max_displacement {200 100}

    # Nets to route again
    # Every net on a new, resized or moved cell loses its wires, so the router connects its pins afresh.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} { lappend changed $net }
        }
    }
    puts "ECO: [llength $changed] nets to route again"
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
    if {[llength $changed]} {
        detailed_route -output_drc $results/eco_drc.rpt \
            -droute_end_iter 64 -verbose 1
    }
    global_connect
    write_db $results/eco.odb
}
