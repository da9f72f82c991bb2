# l15_top electrical ECO on the routed database after the Vt ECO: a clock buffer for the generator reset
# synchronizer, slew and capacitance repair, setup and hold repair on what is left, the grid's M5-to-M8 via
# stacks cut down to the deck's M6 width, and a new detailed route of every signal net on the stored guides
#
# Outside the default chain (TOP_ECO_ELECTRICAL = 1): it runs on a database of the flow at commit 533d2a8. The tree
# stage now makes the clock buffer and the grid stage the via-stack cut, so on a later database it stops at the
# buffer's check.
#
# The Vt ECO keeps every wire, so the extraction of the routed database still holds for every net here, up to
# the new route.

source flow/top/corners.tcl
set results $::env(TOP_RESULTS)
set threads $::env(TOP_THREADS)
set route_iterations [expr {[info exists ::env(TOP_ECO_ROUTE_ITERS)] ? $::env(TOP_ECO_ROUTE_ITERS) : 24}]

read_db $results/eco.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $threads

source flow/top/eco_route.tcl
set before_footprints [eco_footprints $block]
set before_pins [eco_net_pins $block]
global_route -start_incremental

# Clock buffer of the generator reset synchronizer
# The reference clock's port drives the generator's ref_clk pin and the synchronizer's two flops. The flops get
# a clock buffer of their own beside them, so that the port meets a buffer, not a register, and the flops hang on
# a clock net of one buffer. Its delay, about 20 ps, comes on the launch of the release into u_clkgen/rst_n, which
# has over 9 ns of setup and 166 ps of hold on top_route_60.
set ref_net [[$block findBTerm ref_clk] getNet]
set flops {}
foreach iterm [$ref_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {![$master isSequential]} { error "ECO electrical: ref_clk drives [[$iterm getInst] getName], not a register" }
    lappend flops $iterm
}
if {[llength $flops] != 2} { error "ECO electrical: ref_clk drives [llength $flops] registers, not the synchronizer's 2" }
set sum_x 0
set sum_y 0
foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] ref_clk_sync_buffer]
$buffer setLocation [expr {$sum_x / 2}] [expr {$sum_y / 2}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $ref_net
set sync_clock [odb::dbNet_create $block ref_clk_sync_clk]
$sync_clock setSigType CLOCK
[$buffer findITerm Y] connect $sync_clock
foreach iterm $flops {
    $iterm disconnect
    $iterm connect $sync_clock
}
puts "ECO electrical: ref_clk_sync_buffer drives [join [lmap iterm $flops { [$iterm getInst] getName }] {, }]"

# Parasitics
# Every net first gets the placement estimate, then the route's extraction in its place. The repair estimates
# each net it adds or changes from its placement, and every other net keeps its extraction. With the extraction
# alone, the nets that the repair added had no wire at all: on top_route_63 its buffers sat beside their drivers
# and drove the whole wire, and the route's extraction read 138 pins over the slew limit at SS, up to 1.18 ns.
# The clock buffer above is made first, since the estimate must see every net that the database holds when
# the repair starts (EST-0104 otherwise). The extraction's ref_clk still reaches the two flops.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $results/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

puts "ECO electrical: before the repair, with the clock buffer"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $results/eco_electrical_before.rpt

# Slew and capacitance
# The nets that the repair adds are timed on their placement estimate, which leaves out the detours of their
# route, so the repair keeps a margin of 15% on slew. The output net of each buffer it adds must carry a wire.
repair_design -slew_margin 15 -cap_margin 5
set added 0
set bare {}
foreach inst [$block getInsts] {
    if {[dict exists $before_footprints [$inst getName]] || [$inst getName] eq "ref_clk_sync_buffer"} continue
    incr added
    set net [get_nets [[[$inst findITerm Y] getNet] getName]]
    if {[$net wire_capacitance [sta::find_scene SS] max] <= 0} { lappend bare [$inst getName] }
}
puts "ECO electrical: $added cells added by the slew repair"
if {[llength $bare]} { error "ECO electrical: [llength $bare] added cells drive a net without a wire, [lindex $bare 0] first" }
# The slew repair's cells are legalized and their nets routed by the global router before the setup repair
# starts: with them still open in its session, the setup repair stopped on GRT-0703 (a pin without a segment
# of its route), and with the cells not yet legal the router's session did not end within 20 minutes.
eco_legalize $block $before_footprints
global_route -end_incremental
global_route -start_incremental

# Setup and hold
# scan_en is freed so that shift paths get hold repair, as in the tree and route stages.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# The banks' timing view reads their fill_data inputs 22 ps better at SS than flat timing of the same layout
# (top_route_60: u_bank3/fill_data[30] +2.2 ps on the view, -20.2 ps flat into its boundary register behind four
# hold buffers; every flat miss was a fill_data bit of bank 0 or 3). For this session only, the top's cells and
# nets on the paths into those pins are made 5% slower, 40 to 45 ps on their 800 to 900 ps, so that the setup
# repair leaves them that margin on the view. A derate on an instance or a net replaces the SDC's global late
# derate of 1.05 there, so they take 1.10, and 1.05 again after the repair.
set fill_pins [get_pins u_bank*/fill_data*]
# Registers and anything on a clock net are left out, so that no clock path changes.
set fill_cells {}
foreach cell [get_fanin -to $fill_pins -flat -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {!$on_clock} { lappend fill_cells $cell }
}
set fill_nets [get_nets -of_objects [get_pins -of_objects $fill_cells]]
set_timing_derate -late -cell_delay 1.10 $fill_cells
set_timing_derate -late -net_delay 1.10 $fill_nets
if {![llength $fill_cells]} { error "ECO electrical: no cell found on the paths into the fill_data pins" }
puts "ECO electrical: [llength $fill_cells] cells and [llength $fill_nets] nets into [llength $fill_pins] fill_data pins derated"
report_worst_slack -max
# Setup is repaired by changes of Vt alone, which keep every pin in its place: with sizing, cloning and pin
# swaps allowed, the repair stopped on GRT-0703 at its first move.
repair_timing -setup -setup_margin 10 -sequence vt_swap -repair_tns 100 -skip_pin_swap -skip_last_gasp \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 0.2
puts "ECO electrical: after the repair, with the derate"
report_worst_slack -max
set_timing_derate -late -cell_delay 1.05 $fill_cells
set_timing_derate -late -net_delay 1.05 $fill_nets

puts "ECO electrical: after the repair, before the route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $results/eco_electrical_after.rpt

# Power grid
source flow/top/eco_grid.tcl
eco_grid_stacks $block

eco_legalize $block $before_footprints

# Route
# The changed nets get a global route of their own; every signal net then loses its wires and takes a new
# detailed route on the stored guides, as in the route stage. A detailed route of the changed nets alone starts
# from the old wires, which the router rips up and routes again all the same, and it stayed at 340 markers,
# most of them M1 and M2 spacing at clock pins, from its fifth round on (top_route_62).
set changed [eco_changed_nets $block $before_pins]
puts "ECO electrical: [llength $changed] nets changed"
set signal_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend signal_nets $net }
}
eco_route $block $signal_nets $results eco_electrical $route_iterations

utl::redirectFileBegin $results/eco_electrical_area.rpt
report_design_area
utl::redirectFileEnd
write_db $results/eco_electrical.odb
