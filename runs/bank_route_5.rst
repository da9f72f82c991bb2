===================================================================
bank_route_5: straps over the sharer SRAM, faster gates, ECO repair
===================================================================

This pass takes on the four open items of bank_route_4 in one rebuild on the same netlist. The
synthesized netlist of bank_route_4 was copied into ``build/l15_bank_r5``, and the flow ran from the
floorplan on, since ``settings.tcl`` is an input of every stage:

.. code-block:: text

   make bank-gds bank-abstract BANK_BUILD=build/l15_bank_r5 BANK_THREADS=4

The floorplan came out as before (176.96 x 125.55 um). The die, the shapes of all 643 pins (the M6
supply pins among them) and the M6 straps of ``pdn.odb`` were compared with bank_route_4's and are equal,
so the abstract that the top is built on keeps its outline, pins and supply pins. Every timing figure
rests on the SRAMs' typical-only views and is an estimate.

Power grid
==========

The sign-off's power puts 5.68 mW on the sharer SRAM (its 1 mW and what its Liberty gives), in
8.36 x 28 um. Its supply pins are 18 M4 bars on each net, and only two M5 straps of each net crossed
it, so its current went up through 36 vias onto the bars and 12 into M6 on each net. The core's M5
straps stood 5.4 um apart, at the pitch of the M6 pins, so a cell could sit 2.7 um along its M1 and
M2 rails from a strap, and cells beside the clock buffers placed so dropped up to 0.49% on VSS, close to
the limit themselves.

``pdn.tcl`` now gives the sharer SRAM a grid of its own with M5 straps every 1.08 um, starting 1 um
in from its pin edge, joined to its bars and to M6, and the core's M5 straps run every 2.7 um. Over
the SRAM that makes 7 straps on each net, 138 and 145 vias onto the bars and 42 into M6 on each net.
M6 is unchanged. Before the run, the grid of bank_route_4's final layout was rebuilt both ways and
solved with the resistances and the power of its sign-off (OpenROAD's ``analyze_power_grid``, static,
fed over the M6 pins). The old grid gave the sign-off's figures again, so the comparison holds:

=================================  ===========  ===========
grid on bank_route_4's layout      VDD          VSS
=================================  ===========  ===========
as built (M5 every 5.4 um)         0.89%        0.85%
M5 every 2.7 um                    0.43%        0.42%
and the sharer SRAM's own grid     0.34%        0.30%
=================================  ===========  ===========

The global route used 19.11% of its resources against 18.52%, and M5 8.65% against 7.93%.

Clock tree
==========

Three things set the insertion of bank_route_4. Every clock gate was the RTL's ``ICGx1`` in RVT,
which took 37 ps at SS ahead of its whole tree. The big gates (the fill buffer's line halves, the
fill input data and the S2 row, about 260 flops each) had trees of four levels, and their flops
spread 50 ps within one gate. The builder then padded the ungated branch with four delay buffers to
match them. Trials of the tree alone, on bank_route_4's placement without the SRAMs and without
repair, gave these late arrivals at the flops at SS:

==============================================  ==================  ========
tree                                            flops               skew
==============================================  ==================  ========
as in bank_route_4                              235.2 to 271.6 ps   36.4 ps
gates as SLVT ``ICGx4``                         205.8 to 249.7 ps   43.9 ps
and ``-balance_levels``                         205.8 to 249.7 ps   43.9 ps
and leaves of up to 30 flops in 80 um           206.3 to 247.3 ps   41.1 ps
and leaves of up to 40 flops in 60 um           204.9 to 235.1 ps   30.2 ps
and leaves of up to 50 flops in 100 um          205.1 to 250.4 ps   45.3 ps
and each gate moved to the middle of its flops  205.5 to 235.5 ps   30.1 ps
``BUFx24`` root and trunk                       238.0 to 277.0 ps   39.0 ps
a ``BUFx16f`` of our own at the clock pin       234.2 to 267.7 ps   33.5 ps
==============================================  ==================  ========

``cts.tcl`` now swaps each gate for ``ICGx4_ASAP7_75t_SL`` and builds leaves of up to 40 flops within
60 um. With 40 flops a leaf, the worst clock pin's slew at TT rose from 25 to 45 ps (estimated,
against the sign-off's 60). Moving the gates gained nothing and was left out.

On the new placement the SRAM clock pins then broke the tree. Hung as before, from the net two levels
above the nearest ungated leaf, all six landed on the ungated root, and their wires of up to 100 um
delayed the ungated flops by up to 40 ps:

.. code-block:: text

   ungated flops: mean 261.1 ps, 245.4 to 280.1 ps, 1405 flops
   gated flops: mean 225.6 ps, 199.0 to 238.1 ps, 3456 flops

Without the SRAMs the flops were at 199.0 to 240.4 ps. Each SRAM is now fed through a small tap
buffer beside the driver of its feed net and a buffer beside its clock pin, so its long wire loads
neither the tree nor the pin, and the feed is the net from the nearest ungated leaf up whose arrival,
with the two buffers and 0.3 ps per um of wire, comes nearest to the flops' mean. The tree stage's own
report:

.. code-block:: text

   u_data_return.g_way[0].u_ram.u_ram/clk at 227.4 ps, slew 27.6 ps
   u_sharer_tracker.u_ram.u_ram/wclk at 211.5 ps, slew 43.2 ps
   u_tag_pipeline.u_tag_ram.u_ram/clk at 220.1 ps, slew 23.7 ps
   ungated flops: mean 230.9 ps, 220.4 to 247.3 ps, 1405 flops
   gated flops: mean 225.6 ps, 199.0 to 238.1 ps, 3456 flops

The SRAMs' clock pins are at 209.2 to 227.4 ps, inside the flops' range. The latest flop gained
29.6 ps and the skew 5.1 ps, and neither meets the bank's share yet (220 ps and 40 ps). What is left
is the spread between gates (the S2 row's flops at 199 ps, the fill buffer's at 238) and the 7 ps that
the taps still add to the ungated branch.

Hold in shift
=============

The flow cut every path from ``scan_en`` (``set_false_path -from``), so no stage saw its hold to the
flops' SE pins, which the shift mode times against an input delay of 0 from the mean arrival. That
hold does not depend on the clock's period, so ``flow_constraints.tcl`` now gives ``scan_en`` that
input delay at ``core_clk`` and cuts only its setup. The tree stage's hold repair then covered it with
the rest (3,943 hold buffers against 4,551).

Slew, load and the ECO
======================

Seven of the eleven pins over their slew limit are the SRAM enables' gating, and the load over its
limit is the driver of that gating. One ``NAND2x1`` beside the south pins
(``_24509_``, on ``test_mode`` and ``scan_en``) drives the enable gates of all six SRAMs, up to
110 um away. Global-route repair passed it on its estimate, and only the extracted wires show the
slew (705 ps at ``_24513_/B`` on this layout's routed database).

``route.tcl`` now writes ``route.odb`` and then extracts ``route.spef``. ``eco.tcl`` reads the two,
repairs slew and load with a 10% margin, then setup, then hold with half the flow's margin. Cells that
the repair left alone are locked for legalization, the nets of new, resized or moved cells lose their
wires, and the incremental ``detailed_route`` connects them. The repair runs by default now, and
``BANK_ECO`` is gone. bank_route_1's trial extracted in the repair's own session, which drops the
router's patches, and its route then found about 1,000 untouched nets broken. Reading the SPEF
instead, a trial on bank_route_4's routed database found none and went on routing until it was
stopped for time.

In this pass the repair added 5 slew buffers on 8 nets and resized one cell, resized 3 cells for the
2 setup misses that extraction showed, and added 6 hold buffers, so 34 nets lost their wires. The
router then stopped on a scan flop's SE pin whose net the repair had not touched, as the closing notes
describe. The stage reads the pins that DRT-1231 names from the router's log, clears their nets and
routes again in the same session, which passed:

.. code-block:: text

   [INFO RSZ-0038] Inserted 5 buffers in 8 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: 34 nets to route again
   [ERROR DRT-1231] Pin u_fill_buffer.g_entry\[2\].line_low\[116\]$_DFF_P_/SE does not have access point
   ECO: route stopped on net1219, routing again without their wires
   [INFO DRT-0199]   Number of violations = 0.

The repair did not mend the enable net, though. ``_24509_`` takes ``test_mode``, which the functional
SDC holds at 0, and ``repair_design`` leaves a net alone whose driver is constant under case analysis,
while the slew check still reports it. In the shift mode the net is live. A scratch session on this
pass's ``route.odb`` and ``route.spef`` with that case analysis removed put 10 buffers on 9 nets, the
enable net among them (``_24513_/B`` then hangs on a buffer of its own), but it was not routed. The net was passed on unchanged (716 ps at ``_24513_/B`` in the
final layout). ``net1219``, the ``scan_en`` branch that the retry rerouted, came back longer, and 26
SE pins of the fill buffer's line halves and of ``u_boundary.fill_data_q`` and two of its buffers are
over the limit now (432 ps at SE at FF).

Results
=======

All figures of this pass are our own, read on ``final.odb`` with ``final.spef`` in one OpenROAD
session for each mode and corner with the sign-off SDC, except where a row names the flow's own report.
The IR figures are our own solve, as above, with bank_route_4's power by instance (cells that are new
take the mean of their master) and the SRAMs' as before, 28.4 mW in all. bank_route_4's column comes
from its sign-off unless a row says otherwise.

==============================================  ==================  ==================
figure                                          bank_route_4        bank_route_5
==============================================  ==================  ==================
setup WNS / TNS at SS, global route (flow)      +3.4 ps / 0         +7.4 ps / 0
setup WNS / TNS at SS, routed, before the ECO   +3.2 ps / 0         -5.3 ps / -7.1 ps
setup WNS / TNS at SS, final and extracted      +3.2 ps / 0         +0.5 ps / 0
hold WNS at FF, func / shift                    met / -3.5 ps       +5.1 ps / +5.1 ps
global route overflow                           0                   0
router markers, detailed route / ECO route      0 / none run        0 / 0
hold buffers (tree, global route, ECO)          4,551 at the tree   3,943, 760, 6
cells, SRAMs in, no taps or fill                29,250              28,369
cell and SRAM area                              11,539 um2          11,430 um2
flops at SS, tree stage's report                223.5 to 276.9 ps   199.0 to 247.3 ps
SRAM clock pins at SS, tree stage's report      222.0 to 262.3 ps   209.2 to 227.4 ps
flops at SS, extracted (own, both runs)         220.0 to 287.8 ps   192.9 to 299.9 ps
SRAM clock pins at SS, extracted (own)          216.1 to 251.0 ps   196.6 to 222.6 ps
worst flop clock-pin slew at TT, extracted      40.3 ps             86.6 ps (limit 60)
pins over their slew limit at SS                11                  35 (own)
loads over their limit                          1 (58 fF, shift)    0 (own)
static IR drop, VDD / VSS                       0.89% / 0.85%       0.29% / 0.26% (own)
==============================================  ==================  ==================

In the extracted layout 4,781 of the 4,861 flops are clocked at 190 to 250 ps. The other 80 are on three
leaves of 40 flops (two of ``u_fill_buffer.g_entry[2].high_clk`` and one of the ungated branch), whose
routed wires are far slower than the placement estimate, and one of them gives the clock-pin slew of
86.6 ps at ``u_data_return.u_entry_age.older[24]``. bank_route_4 had 40 ps there, so leaves of 40 flops
break the sign-off's clock-pin slew limit after routing even though the tree stage estimated 45 ps.

Not run or not met
==================

The sign-off was not run on this pass, because ``signoff/l15_bank.toml`` names ``build/l15_bank`` in
``[files]`` and has no ``[vars]`` entry that ``-D`` could set (``SIGNOFF ERROR: -D odb: [vars] has no
such entry``). Every figure of this pass is therefore our own: the sign-off's DRC deck, LVS, power
with the bench's activity, its IR check, clocks, port skew, equivalence and the bench on the new
netlist were not run. The IR solve reuses bank_route_4's activity, not this layout's.

Of the four items, the IR drop (0.29% and 0.26% by our solve) and the shift-mode hold (+5.1 ps at FF)
are met by our own figures. The slews are not: the enable net needs its repair with ``test_mode`` free,
and the ``scan_en`` branch that the router's retry rerouted needs a second round. The clock tree is not
met either: the bulk of the flops moved earlier by 30 ps at the tree stage, but three routed leaves came
out at 280 to 300 ps with 87 ps of slew at TT, which the sign-off's clock check would fail. Leaves of 30
flops, or a repair of the clock nets on extracted parasitics, are the next things to try. Setup at SS
is +0.5 ps, so any further ECO needs its own setup repair. ``report_design_area`` does not take a
redirection, so ``eco_area.rpt`` (like ``route_area.rpt``) is not written.
