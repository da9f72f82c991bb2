# Bank view for the global router
# The global router also takes away the layer above a macro's top obstruction, so with the bank's
# M6 obstruction it saw no M7 over the banks and took every crossing wire to M3 and M5 there, which
# overflowed by 280,000 (top_place_9). While the global router runs, the banks therefore use a copy of
# their abstract without that obstruction, and a region adjustment takes M6 away over them instead.
# The detailed router and every later stage see the bank's own abstract. The corners are those whose
# Liberty the session has read, SS alone or SS and FF.

proc use_bank_routing_view {corners} {
    set block [ord::get_db_block]
    set file [open $::env(TOP_BANK_LEF)]
    set lef [read $file]
    close $file
    regsub {(\n  OBS\n.*?)    LAYER M6 ;\n[^\n]*\n} $lef {\1} lef
    regsub -all {\ml15_bank\M} $lef l15_bank_routing lef
    set copy $::env(TOP_RESULTS)/l15_bank_routing.lef
    set file [open $copy w]
    puts -nonewline $file $lef
    close $file
    read_lef -library $copy

    # Timing views under the copy's name, since the timer swaps a master only for an equivalent cell
    foreach corner $corners {
        set file [open [string map [list _SS.lib _$corner.lib] $::env(TOP_BANK_LIB)]]
        set liberty [read $file]
        close $file
        regsub -all {\ml15_bank\M} $liberty l15_bank_routing liberty
        regsub {library\s*\(\s*l15_bank_} $liberty {library (l15_bank_routing_} liberty
        set copy $::env(TOP_RESULTS)/l15_bank_routing_$corner.lib
        set file [open $copy w]
        puts -nonewline $file $liberty
        close $file
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $copy
        } else {
            read_liberty $copy
        }
    }
    set view [[ord::get_db] findMaster l15_bank_routing]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "l15_bank"} continue
        $inst swapMaster $view
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M6 -adjustment 1.0
    }
}

proc use_bank_abstract {} {
    set db [ord::get_db]
    set abstract [$db findMaster l15_bank]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "l15_bank_routing"} { $inst swapMaster $abstract }
    }
    odb::dbLib_destroy [[$db findMaster l15_bank_routing] getLib]
}
