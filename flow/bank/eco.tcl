# l15_bank ECO on the routed database: repair on extracted parasitics, then route what changed (with BANK_ECO=repair)

source flow/bank/settings.tcl
set corners {SS FF}
source flow/bank/libs.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source flow/bank/flow_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# Extraction drops the router's patches, so the routed database is written before it unless the repair runs.
# The repair and its incremental route run only with BANK_ECO=repair. On the first routed bank the incremental
# detailed_route found about 1,000 nets that it had not touched broken, most likely by the lost patches, and
# then crashed.
set repair [expr {[info exists ::env(BANK_ECO)] && $::env(BANK_ECO) eq "repair"}]
if {!$repair} { write_db $build/eco.odb }

# Extracted parasitics
# The kit has one set of extraction rules, so the same SPEF is read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco.spef
foreach name $corners {
  read_spef -corner $name $build/reports/eco.spef
}
report_worst_slack -max > $build/reports/eco_before.rpt
report_worst_slack -min >> $build/reports/eco_before.rpt

# Repair
if {$repair} {

  # Cells before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] -setup_margin 0 -max_buffer_percent 5
  detailed_placement

  # Nets to route again
  # Every net on a cell that is new, resized or moved loses its wires, so the router connects its pins afresh.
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
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  # Incremental route
  if {[llength $changed]} {
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  global_connect
  write_db $build/eco.odb
}
