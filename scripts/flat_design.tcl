# Flat l15_top in sta at one corner: both netlists, the top's SPEF and each bank copy's SPEF, the top's SDC
# Sourced by check_clock.tcl and check_flat_timing.tcl. CHECK_CORNER is SS or FF, SIGNOFF_MODE func or shift.

set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set failures 0
proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}
set inputs [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_BANK_NETLIST) $::env(CHECK_TOP_SPEF) $::env(CHECK_BANK_SPEF)]
set missing [lmap file $inputs { expr {[file exists $file] ? [continue] : $file} }]
if {[llength $missing] || $corner ni {SS FF}} {
    verdict 0 flat_design_$corner [expr {[llength $missing] ? "missing [join $missing {, }]" : "no corner SS or FF"}]
    exit 1
}

# Liberty at the corner; the SRAMs have a typical view only
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty macros/clkgen/clkgen_[string tolower $corner].lib

# Netlists and parasitics
# Taps, fill and decap have no Liberty and stay black boxes with no pins.
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design l15_top
read_spef $::env(CHECK_TOP_SPEF)
set banks 0
foreach bank [get_cells -filter "ref_name == l15_bank" *] {
    read_spef -path [get_full_name $bank] $::env(CHECK_BANK_SPEF)
    incr banks
}
if {$banks != 8} {
    verdict 0 flat_design_$corner "$banks bank instances in the top's netlist, not 8"
    exit 1
}

# The final databases have their tree, so the SDC propagates every clock. On a placed design,
# CHECK_IDEAL_CLOCKS=1 keeps them ideal.
set ::clock_tree_built [expr {!([info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS))}]
read_sdc constraints/l15_top.sdc

# Bank command address
# The SDC gives the paths into u_bank*/cmd_addr two cycles with the pins as endpoints, which they are
# only while the bank is a macro. Flat, they are hierarchical pins, so the same two cycles go through them.
if {$mode eq "func"} {
    set command_pins [get_pins -quiet {u_bank*/cmd_addr[*]}]
    if {[llength $command_pins] != 8 * 42} {
        verdict 0 flat_design_$corner "[llength $command_pins] bank cmd_addr pins, not 336"
        exit 1
    }
    set_multicycle_path 2 -setup -through $command_pins
    set_multicycle_path 1 -hold -through $command_pins
}
