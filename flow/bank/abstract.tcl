# l15_bank abstract for the top: the LEF (BANK_VIEW=lef) or the Liberty of one corner (BANK_VIEW=lib, BANK_CORNER),
# from the routed bank, or from the placed bank with ideal clocks when BANK_ABSTRACT_SOURCE is place (for CI)

source flow/bank/settings.tcl
set source [expr {[info exists ::env(BANK_ABSTRACT_SOURCE)] ? $::env(BANK_ABSTRACT_SOURCE) : "final"}]
set views [expr {$source eq "final" ? "$build/abstract" : "$build/abstract_placed"}]
file mkdir $views
read_db $build/$source.odb

if {$::env(BANK_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/l15_bank.lef
  exit
}

# One corner in this session, so that no other corner's clock-to-output leaks into the view.
# BANK_ABSTRACT leaves the driving cell out of the SDC, since write_timing_model would count it into every arc.
source flow/bank/libs.tcl
if {$source eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/l15_bank_func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/l15_bank_func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name l15_bank_$corner -cell_name l15_bank $views/l15_bank_$corner.lib
