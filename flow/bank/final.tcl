# l15_bank final layout: decap and fill, the database, netlist, SPEF and GDS, and the sign-off reports

source flow/bank/settings.tcl
set corners {SS TT FF}
source flow/bank/libs.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
source flow/bank/flow_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
file mkdir $build/reports

# Decap and fill
# The widest cells go in first, so decaps take most of the room and fillers close the gaps. A gap takes the
# flavour of its neighbours' implant, so every flavour's cells are offered.
set tags [lmap vt $vt_flavours { string map {VT {}} $vt }]
filler_placement [concat {*}[lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lmap tag $tags { string cat $name _ASAP7_75t_ $tag }
}]]
check_placement -verbose

# Supplies of every cell
global_connect

# Database, netlist and DEF
write_db $build/final.odb
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]] ? [$master getName] : [continue]}
}]]
write_verilog -remove_cells $physical $build/final.v
write_def $build/final.def

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach name $corners {
  read_spef -corner $name $build/final.spef
}

# Reports
report_worst_slack -max > $build/reports/final_wns.rpt
report_worst_slack -min >> $build/reports/final_wns.rpt
report_tns -max > $build/reports/final_tns.rpt
report_tns -min >> $build/reports/final_tns.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/reports/final_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
utl::redirectFileBegin $build/reports/final_area.rpt
report_design_area
utl::redirectFileEnd
utl::redirectFileBegin $build/reports/final_clock.rpt
foreach name $corners {
  report_clock_latency -scenes $name
}
utl::redirectFileEnd
utl::redirectFileBegin $build/reports/final_cells.rpt
report_cell_usage
utl::redirectFileEnd

# GDS
# The platform's layer file names its LEFs relative to the DEF, which is read from the build folder here, so a
# run-time copy names them by full path. Without them the DEF's vias come out empty, with only a warning. The
# SRAMs' GDS is empty in the kit, which the merge is told to allow.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach sram [list $data_sram $tag_sram $sharer_sram] {
  lappend lefs $platform/lef/$sram.lef
}
set file [open $platform/KLayout/asap7.lyt]
set layers [read $file]
close $file
regsub {<lef-files>.*?</lef-files>} $layers [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""] layers
set file [open $build/klayout.lyt w]
puts -nonewline $file $layers
close $file
set cells [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_ [string map {VT {}} $vt] _220121a.gds }]
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=l15_bank -rd in_def=$build/final.def -rd in_files=$cells \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/gds.log
