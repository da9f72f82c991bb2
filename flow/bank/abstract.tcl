# l15_bank abstract for the top: the LEF (BANK_VIEW=lef) or the Liberty of one corner (BANK_VIEW=lib, BANK_CORNER)

source flow/bank/settings.tcl
file mkdir $build/abstract
read_db $build/place.odb

if {$::env(BANK_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/l15_bank.lef
  exit
}

# One corner in this session, so that no other corner's clock-to-output leaks into the view.
# BANK_ABSTRACT leaves the driving cell out of the SDC, since write_timing_model would count it into every arc.
source flow/bank/libs.tcl
read_sdc constraints/l15_bank_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name l15_bank_$corner -cell_name l15_bank $build/abstract/l15_bank_$corner.lib
