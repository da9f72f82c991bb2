==========================================================================
bank_route_8: a clock tree that the router follows
==========================================================================

This pass takes on the bank's own clock target (220 ps of insertion and 40 ps of skew at SS), which
bank_route_7 missed with flops clocked at 175.7 to 250.2 ps. Nothing ahead of the tree changed.
bank_route_7's folder was copied, the paths in its keys were changed to the copy with their dates
kept, and make ran from the tree stage with the placed database held:

.. code-block:: text

   cp -a build/l15_bank_r7 build/l15_bank_r8
   make -o build/l15_bank_r8/place.odb bank-cts BANK_BUILD=build/l15_bank_r8 BANK_THREADS=2
   make -o build/l15_bank_r8/place.odb bank-gds BANK_BUILD=build/l15_bank_r8 BANK_THREADS=2
   BANK_ECO_LEAVES=1 make -o build/l15_bank_r8/place.odb -o build/l15_bank_r8/cts.odb bank-gds \
     BANK_BUILD=build/l15_bank_r8 BANK_THREADS=2

The second command was stopped in the ECO, which then ran again with its leaf work, as described under
ECO. Three comments of ``cts.tcl`` were corrected after its run, so the last command holds ``cts.odb``.

Every timing figure rests on the SRAMs' typical-only views and is an estimate. Clock figures are
arrivals of the rising edge at SS without derates, as the bank's share is judged, unless a row says
otherwise.

Cause
=====

We compared every clock net of bank_route_7's tree on the tree stage's estimate (``cts.odb``) with
the same net on the extracted layout (``final.odb`` and ``final.spef``). All but one agree within a
few picoseconds. The leaf nets come out 2 ps slower at the median, and the leaf buffers 6 ps. The one
that does not agree is ``clknet_1_1__leaf_clk``, the net from ``clkbuf_1_1__f_clk`` in the centre
channel (91.7, 81.8 um) to the three buffers in the west channel (67 to 69 um, 101 to 108 um) that
drive the fill buffer's nine high and low gates and the fill data gate. Its sinks were estimated at
80.9 ps and came out at 107.0 ps, and the gates behind them 33 ps late (123.7 against 157.2 ps):

.. code-block:: text

   net                    driver output   sinks, estimate   sinks, extracted
   clknet_1_1__leaf_clk   71.0 ps         73.7 to 80.9 ps   80.5 to 107.0 ps
   clknet_leaf_0_clk      104.1 ps        104.8 ps          136.7 ps
   u_fill_buffer.g_entry[0].high_clk      123.7 ps          157.2 ps

Way 1's data SRAM lies between the driver and those buffers. An SRAM blocks M1 to M4, so a wire
across it has only M6 for its horizontal run. The router did not cross at the height of the buffers.
It took the net down the centre channel on M5 to y = 42 um, across the SRAM's south end on M6 and
back up the west channel on M5 to y = 101 um, about 150 um of wire where the estimate had about 70
(from ``final.def``):

.. code-block:: text

   NEW M5 ( 89196 42128 ) ( * 62800 )
   NEW M6 ( 68652 42128 ) ( 89196 * )
   NEW M5 ( 68652 42128 ) ( * 101100 )

On the path to the latest flop, the buffer at the end of that wire took 66.8 ps where the estimate had
it at 34 ps. The early end of the tree was the ungated flops beside the root (175.7 ps at
``u_command_control.hold_addr[27]``), which the estimate had placed well. The gated and ungated
branches were therefore balanced on the estimate, and one long route put the whole fill buffer
out of the bank's share.

Fix
===

The tree stage (``flow/bank/cts.tcl``) now changes the built tree in four places before the SRAMs are
hung on it. Each was tried on bank_route_7's placement with a copy of the stage that stops before
timing repair (``build/l15_bank_r8/trial8``), and the table below gives the late arrivals of the flops
on the estimate at SS without derates.

The gates' feed goes round the data SRAMs. Gates, and buffers that drive gates, that lie across a data
SRAM from their driver get a driver of their own, the same cell on the same input, below the SRAM's
south end on their side. In this bank that is the one net above: its three buffers are now driven
from ``clkbuf_feed_0`` at (69.5, 39.1) um, fed from the root's output, and their wire runs up the west
channel on the route that the router chose anyway, so that the estimate sees its length. The first
version of the rule took every clock net across an SRAM, the gated trees' own nets included. Those
had been routed straight in bank_route_7, and moving them made the latest flop 35 ps later, so the
rule was narrowed to the gates' feed.

The tree builder puts one buffer after each gate, which then drives only that buffer. Where that
buffer has at most four loads (26 of the 27 gates, all but the return data's), the gate drives them
itself. The gated flops then came 8 ps earlier on the estimate, and the ungated branch became the
late end, so the last buffer of the delay chain between the port and the register tree
(``clkbuf_regs_0_core_clk``) is taken out as well.

Early leaves are delayed against a window of 30 ps instead of the 40 ps share, since the routed
leaves spread a few picoseconds more than their estimate, and the rule runs again on leaves that one
``BUFx4f_ASAP7_75t_SL`` left early (30 leaves in the first pass and 18 in the second).

============================================================  ==================  ========
tree on bank_route_7's placement, before repair               flops               spread
============================================================  ==================  ========
bank_route_7's tree (its own ``cts.odb``, after repair)       177.6 to 210.7 ps   33.1 ps
every clock net across an SRAM moved                          182.5 to 252.1 ps   69.6 ps
the gates' feed moved                                         177.7 to 216.6 ps   38.9 ps
and gate buffers and one delay buffer taken out               167.7 to 209.0 ps   41.3 ps
and early leaves in two passes, 30 ps window (built)          180.5 to 209.0 ps   28.5 ps
============================================================  ==================  ========

bank_route_7's estimate of 210.7 ps became 250.2 ps routed, while this tree's estimate should hold
once routed. The route stage (``flow/bank/route.tcl``) now also writes the flops' and SRAM clock pins'
arrivals on the global route to ``reports/global_route_clock.rpt``, so that a trunk that the router
takes the long way round shows before the detailed route.

Tree stage and global route
===========================

The built tree stage moved the three buffers onto ``clkbuf_feed_0``, took out 26 gate buffers and
``clkbuf_regs_0_core_clk``, and delayed 48 early leaves. With derates, before repair, its own report
read:

.. code-block:: text

   clknet_1_1__leaf_clk: 3 sinks across u_data_return.g_way\[1\].u_ram.u_ram moved to clkbuf_feed_0 at 69.5, 39.1 um
   buffers after gates taken out: 26
   delay chain of 4 buffers, clkbuf_regs_0_core_clk taken out
   early leaves, pass 1: 30 delayed, latest flop at 219.4 ps
   early leaves, pass 2: 18 delayed, latest flop at 219.4 ps
   ungated flops: mean 197.1 ps, 189.5 to 206.6 ps, 1421 flops
   gated flops: mean 208.0 ps, 190.7 to 219.4 ps, 3456 flops

After repair (3,787 hold buffers, setup +7.4 ps and hold +5.1 ps on the flow's constraints) the
flops were at 180.4 to 207.3 ps and the SRAM clock pins at 180.8 to 200.2 ps, against 177.6 to
210.7 ps and 176.8 to 200.7 ps for bank_route_7's tree read the same way.

At global route the new report read:

.. code-block:: text

   flops at SS: 183.9 ps at u_data_return.u_entry_age.older[52]$_SDFFE_PP0P_/CLK to 222.3 ps at u_boundary.fill_data_q[110]$_DFF_P_/CLK, 4877 pins
   srams at SS: 182.9 ps at u_data_return.g_way[2].u_ram.u_ram/clk to 208.4 ps at u_sharer_tracker.u_ram.u_ram/rclk, 7 pins

The latest flop was 2.3 ps over the 220 ps, on a fill data leaf. Setup was +6.0 ps (bank_route_6's
route had -20.2 ps) and hold -2.2 ps on the flow's constraints, and the repair at global route added
372 hold buffers against 704. The detailed route went on: six iterations (10,982, 2,263, 1,627, 170,
72, 0) in 1 h 24 min on two threads, against 33 iterations in bank_route_6. Its peak memory was
8.09 GB.

Extracted, before the ECO, the flops were at 175.3 to 219.5 ps at SS, with the SRAM clock pins at
180.8 to 197.2 ps. The trunk to the gates now matched its estimate. The late end was three gated
leaves whose routed wires came out slow, with 88.1 ps of clock-pin slew at the worst
(``clknet_leaf_5_u_boundary.fill_data_clk``, 30 flops, 194.9 to 219.5 ps).

ECO
===

Without its leaf work the ECO does not touch clock nets, and 88 ps at SS would also have broken the
sign-off's 60 ps clock-pin slew at TT. The first ECO run, without it, was therefore stopped in its
route, and the stage ran again with ``BANK_ECO_LEAVES=1``. That work split the three leaves over
50 ps. No leaf was more than 40 ps ahead of the late flops, so none was delayed:

.. code-block:: text

   ECO round 1: 3 clock leaves split: clknet_leaf_0_u_fill_buffer.g_entry\[0\].low_clk (53.7 ps), clknet_leaf_3_u_fill_buffer.g_entry\[0\].low_clk (63.0 ps), clknet_leaf_5_u_boundary.fill_data_clk (88.1 ps)
   ECO round 1: 0 of 0 early leaves delayed, late flops at 218.7 ps (95%)
   ECO round 1: 4 nets over the slew limit buffered
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 39 hold buffers.
   ECO round 1: 104 nets to route again
   [INFO DRT-0199]   Number of violations = 427.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

This is the first time the leaf work has routed clean in a built pass (27 minutes on two threads).
The 39 hold buffers went mostly to the flops of the split leaves, which have no parasitics until they
are routed and so look early in the repair.

Results
=======

The clock rows of both columns are our own, read in one OpenROAD session for each corner on
``final.odb`` with ``final.spef`` and the functional sign-off SDC, derates removed
(``build/l15_bank_r8/trial8/measure.tcl``). "Spread" is the latest less the earliest of the late
arrivals, as in earlier records. The project's flat clock check takes the earliest of the early
arrivals instead, which at SS reads about 12 ps lower at the same pin, mostly from the Liberty's
smaller minimum pin capacitance, and that figure is given as "skew, early to late".

=============================================  ===================  ===================
figure                                         bank_route_7         bank_route_8
=============================================  ===================  ===================
flops at SS, tree stage's estimate             177.6 to 210.7 ps    180.4 to 207.3 ps
flops at SS, global route                      not reported         183.9 to 222.3 ps
flops at SS, extracted, before the ECO         175.8 to 250.5 ps    175.3 to 219.5 ps
flops at SS, extracted, final                  175.7 to 250.2 ps    175.3 to 214.6 ps
SRAM clock pins at SS, final                   171.2 to 198.2 ps    180.8 to 197.2 ps
insertion at SS, final (limit 220 ps)          250.2 ps             214.6 ps
spread at SS, final (limit 40 ps)              79.0 ps              39.3 ps
skew at SS, early to late                      86.9 ps              51.0 ps
insertion and skew at FF, early to late        185.0 ps, 80.2 ps    151.5 ps, 44.7 ps
worst flop clock-pin slew at SS, final         59.1 ps              43.0 ps
setup WNS at SS, global route (flow)           -20.2 ps             +6.0 ps
setup WNS at SS, routed, before the ECO        -13.5 ps             -0.5 ps
hold buffers (tree, global route, ECO)         3,810, 704, 6        3,787, 372, 39
router iterations, detailed route / ECO        33 / 4               6 / 4
cells, SRAMs in, no taps or fill               29,212               28,160
design area (final report)                     11,610 um2           11,529 um2
=============================================  ===================  ===================

bank_route_7's routed database is bank_route_6's, so its figure before the ECO is that record's.

Every flop and SRAM clock pin is now clocked at 175.3 to 214.6 ps at SS on the extracted layout, so
the insertion (214.6 ps) and the spread (39.3 ps) are within the bank's share. The latest flop is
``u_fill_buffer.g_entry[3].line_low[39]`` and the earliest ``u_tag_pipeline.s1_addr[21]``, whose
leaf already carries a delay buffer. The spread has 0.7 ps in hand. Taken from early to late, the
skew is 51.0 ps at SS and 44.7 ps at FF, still over 40.

The abstract's LEF is byte for byte that of bank_route_7 (``cmp``), so the top is not placed again
for this pass. The three Liberty views were written as before.

Sign-off
========

The whole sign-off ran on the final layout in 36 minutes:

.. code-block:: text

   signoff run signoff/l15_bank.toml -j 4 --out build/so_bank_r8 -D bank_build=build/l15_bank_r8

.. code-block:: text

   PASS  slack        36 of 36 items passed, 289 s
   PASS  clocks       10 of 10 items passed, 1033 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 2.4771e+05, recorded as 2.535e+05 (within 5.07e+03)
   figures: ... synth_cells=22569 ... cell_area_um2=4030.7 wire_length_um=2.4771e+05 power_mw=29.083 period_ns=1.111 setup_slack_ns=0.007318 hold_slack_ns=0.006382 timed_endpoints=26878 exceptions=3 excepted_endpoints=0
   SIGNOFF FAIL l15_bank (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every group that judges the layout passed: lock, placement, grid, size, structure, design, equiv,
lvs, electrical, parasitics, corners, slack, crossings, exceptions, constrained, clocks, sdc, routing,
power, bench, macros, coverage, ir, gatesim, drc, mutants and rtl. Setup is +7.3 ps at SS and hold
+6.4 ps at FF (bank_route_7: +6.0 ps and +5.2 ps). The verdict is FAIL only because this layout's
wire length is 2.3% below the figure that ``runs/signoff.csv`` holds from bank_route_7, against 2%.
The run with ``--record`` (``signoff run signoff/l15_bank.toml -j 4 --record --out
build/so_bank_full_8r -D bank_build=build/l15_bank_r8``, commit 0449927) wrote this layout's figures
to ``runs/signoff.csv`` and gave:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not run or not met
==================

The skew taken from the earliest early arrival to the latest late one is 51.0 ps at SS and 44.7 ps
at FF, over the 40 ps share, although the late arrivals are within it. The early arrivals at SS sit
about 12 ps below the late ones at every sink, so that measure needs the late spread near 28 ps.
The tree stage's window of 30 ps gave 28.5 ps on the estimate, and the routed leaves widened it again.
``signoff/pending`` keeps the row with both figures.

Only the tree stage was tried on a copy before the build. The routed result rests on one detailed
route, and the global route's trial in a scratch session (``trial8/gr_analyze.tcl``, global route
run again without pin access) detoured a gated leaf of the west channel to 43.5 fF, so the routed
leaves there can still vary from one route to the next. The ECO's early-leaf rule found nothing to
delay, since it measures against the late flops less the whole 40 ps share.

The top has not been placed on this abstract. Our own flat clock check on top_final_2 with this
bank inside (``build/checks_top2r8``) gave the same top-bound figures as with bank_route_7
(insertion 729.9 ps and skew 229.2 ps at SS), and the bank's utilization is 53.5% and its SLVT
share 9.2% there. The scan shift and flat timing were not run on it. Every SRAM timing figure rests on the typical-only views.
