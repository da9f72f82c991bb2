# l15_top final layout: decap and fill, the database, netlist, SPEF and GDS

source flow/top/corners.tcl
read_db $::env(TOP_FINAL_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set results $::env(TOP_RESULTS)

# Decap and fill, widest first, in every flavour so that a gap can take its neighbours' implant
set fill {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $vts { lappend fill ${name}_ASAP7_75t_$vt }
}
filler_placement $fill
global_connect
check_placement -verbose

# Database, netlist and DEF
write_db $results/final.odb
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(TAPCELL|DECAP|FILLER)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical $results/final.v
write_def $results/final.def

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef

# GDS
# The platform's layer file names its LEFs relative to the DEF, so a run-time copy names them by full
# path, or the DEF's vias come out empty with only a warning. The banks come from their own GDS, and
# the generator, a black box, has none.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $::env(TOP_BANK_LEF) macros/clkgen/clkgen.lef
set file [open $platform/KLayout/asap7.lyt]
set layers [read $file]
close $file
regsub {<lef-files>.*?</lef-files>} $layers [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""] layers
set file [open $results/klayout.lyt w]
puts -nonewline $file $layers
close $file
set bank_gds [expr {[info exists ::env(TOP_BANK_GDS)] ? $::env(TOP_BANK_GDS) : "build/l15_bank/final.gds"}]
set cells [lmap vt $vts { string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
lappend cells [file normalize $bank_gds]
set ::env(GDS_ALLOW_EMPTY) {clkgen|fake.*}
exec klayout -zz -rd design_name=l15_top -rd in_def=$results/final.def -rd in_files=$cells \
    -rd seal_file= -rd out_file=$results/final.gds -rd tech_file=$results/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $results/gds.log
