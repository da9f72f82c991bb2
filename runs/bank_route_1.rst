============================================
bank_route_1: the bank from placement to GDS
============================================

The bank now goes on from placement through its own stages: ``cts.tcl`` (clock tree, then setup and hold
repair at SS and FF together), ``route.tcl`` (global route with repair, then detailed route on M2 to M6),
``eco.tcl`` (extraction and the ECO's slack report, with its repair switched off) and ``final.tcl`` (decap
and fill, ``final.odb``, ``final.v``, ``final.spef``, ``final.def`` and ``final.gds``). The abstract for the
top is now written from ``final.odb`` and ``final.spef``. The tag pipeline's RTL had changed since
bank_place_3, so ``make bank-gds`` synthesized again. It ran on six threads, and detailed routing took
44 min of it. Every timing figure rests on the SRAMs' typical-only views and is an estimate.

Clock tree
==========

The first tree, with LVT buffers and the SRAMs' clock pins taken off the clock, reached the flops at 244 to
348 ps at SS. Most flops sit behind one of the 27 clock gates, and the tree builder puts the gates on a tree
of their own, three buffers deep, with a three-level tree under each gate. It then delays the ungated flops
to match. SLVT buffers brought the flops to 237 to 301 ps, 253 ps on average behind a gate and 270 ps
ungated. That is still over the bank's 220 ps, and the spread is over its 40 ps.

The data SRAMs' clock pins are on the north edge, 50 to 90 um from any ungated flop. Hung straight on the
nearest ungated leaf, as planned, they were clocked at 330 to 384 ps with 170 to 270 ps of slew, and the
leaf's own flops moved 40 ps late. Each SRAM then got a buffer beside its clock pin. Fed from the net
above the nearest ungated leaf, the SRAMs came 30 to 40 ps after the flops (282 to 299 ps) and hold repair
added 6,073 buffers. Fed from the net two levels above, as now, they are at 237 to 286 ps with 25 to 43 ps
of slew, a little ahead of the flops, and hold repair added 5,117.

.. code-block:: text

   u_data_return.g_way\[0\].u_ram.u_ram: buffer beside its clock pin on clknet_1_0_0_clk_regs, leaf clkbuf_leaf_2_clk_regs at 87.2 um
   ungated flops: mean 269.7 ps, 256.4 to 301.1 ps, 1419 flops
   gated flops: mean 253.2 ps, 236.7 to 267.2 ps, 3456 flops
   [INFO RSZ-0032] Inserted 5117 hold buffers.

Routing
=======

Global routing failed at first with three overflows on M6 at the north pins and the mouth of the west
channel, at the platform's 25% layer adjustment:

.. code-block:: text

   M6              360606         72399           20.08%             1 /  0 /  3
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%

At 15% it routed without overflow (19.0% of the resources used, 313,788 um), with setup at +4.9 ps and hold
at +1.2 ps. Detailed routing ended with no violation after 20 iterations. ASAP7's technology LEF has no
antenna rules, so the antenna check found nothing.

On a trial copy, the ECO's repair added 4 hold buffers and 7 slew buffers, and its incremental
``detailed_route`` then found about 1,000 nets that it had not touched broken (``checkConnectivity
break``) and crashed. The ECO's repair and route therefore run only with ``BANK_ECO=repair``, and by
default the stage extracts, reports and passes the routed database on.

Results
=======

================================  ============  ============  ============  ==================
figure                            placed        clock tree    global route  final (extracted)
================================  ============  ============  ============  ==================
setup WNS / TNS at SS             +24.8 / 0     +9.5 / 0      +4.9 / 0      +1.9 / 0
hold WNS / TNS, worst corner                    +6.1 / 0      +1.2 / 0      -0.2 / -0.2 (FF)
cells, SRAMs in, no taps or fill  22,679        28,525                      30,117
cell and SRAM area (um2)          11,026        11,567                      11,701
utilization                       51%           54%                         54%
overflow / router markers                                     0             0 (21,859 at sign-off)
clock insertion at SS (ps)                      200 to 301                  200 to 293
clock skew at SS / FF (ps)                      101 / 81                    94 / 73
================================  ============  ============  ============  ==================

Latency and skew in the table are OpenSTA's ``report_clock_latency`` from the clock port, gated and
ungated flops together. The full sign-off (``signoff run signoff/l15_bank.toml --out build/so_bank_full
-j 6``, 31 min) gave ``SIGNOFF FAIL``, with 19 groups passed:

.. code-block:: text

   FAIL  structure    fail constant_output: ... miss_entry[2]
   FAIL  lvs          fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 84.936 11.223 um, ...
   FAIL  electrical   fail slew/func/SS: 90 pins over; worst u_fill_buffer.g_entry[0].u_low_gate.u_icg/ENA 0.4223 ns (at most 0.32), ...
   FAIL  slack        fail hold/func/FF: -0.000184 ns (at least 0), u_boundary.cmd_addr_q[27]$_DFF_P_/QN to u_fill_buffer.g_entry[2].line_low[1]$_DFF_P_/SI; ...
   FAIL  routing      fail rules/Min_Area/M2: 15428 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  ir           fail drop/VDD: 0.89014 % (at most 0.5), 6.23 mV at u_sharer_tracker.u_ram.u_ram (171.752, 15.024)
   FAIL  drc          fail rule/V1.M2.EN.2: 10363 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  rtl          fail registers: 379 of 4892 registers' next states differ from the RTL: ...
   ERROR record       error run: runs/signoff.csv has no row for l15_bank

Its figures: mean clock arrival 239 ps at SS, 182 at TT and 153 at FF, clock skew 50 ps, port skew
29.9 ps, clock-pin slew 24.7 ps at TT (clocks passed), 30,111 cells placed, 54.2% utilization, 29.5 mW.

Most of the routing and DRC markers come from the ECO stage. It extracted parasitics and then wrote
``eco.odb``, and extraction drops the router's patches, so the final database lost them (21,859 router
markers against none at the end of detailed routing). The lost patches are also the likely cause of the
trial ECO's broken nets. ``eco.tcl`` now writes the routed database before it extracts. The slews over the
limit (up to 422 ps against 320) appear only with extracted parasitics, on nets that global-route repair
had passed on its estimate. The eight missing GDS shapes are M2 stubs of 3 nm that the patches had covered, which KLayout's DEF
reader joins away (``Joining path ... because of short-edged begin or end segments``, eight times in
``gds.log``). The hold miss is one scan path, 0.2 ps short at FF. The drop is at the sharer SRAM in the
south-east corner, fed only from the M6 pins. ``rtl`` was not diagnosed: the final netlist is proved equal
to the synthesized one (``equiv`` passed), so the difference lies between the RTL and its synthesis.

Second pass
===========

From the same clock tree, global-route repair was given a 25% slew and 20% load margin. It added 177
buffers on 82 nets, but setup at global route fell to -64.4 ps (TNS -512 ps), so the stage stopped at
its floor, as intended, and the margins were taken out again:

.. code-block:: text

   Error: route.tcl, 48 setup slack at global route is -64.4 ps, below the floor of -20.0 ps

With the routed database written before extraction, ``eco.tcl`` and ``final.tcl`` were run again on the
same ``route.odb`` (same slack, +1.9 ps and -0.2 ps). KLayout then joined no path, and
``signoff run signoff/l15_bank.toml --only routing,drc,lvs --out build/so_bank_layout -j 6`` gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 119 s
   PASS  routing      6 of 6 items passed, 282 s
   FAIL  drc          3 of 4 items passed, 701 s
           fail rule/M5.S.1: 2 of 'Min. horizontal spacing between M5 : 24nm' at (88.56, 0.04) in l15_bank, (88.55, 0.04) in l15_bank; stock blocks have none

The two markers are at the clock pin, the M5 shape that the floorplan puts at the middle of the south
edge, and were not looked at further. The files in ``build/l15_bank`` are now this run's.

Not met or not checked
======================

Insertion (up to 301 ps at SS against 220) and skew (about 95 ps against 40) miss the bank's share, and
the cell count as placed (30,117) is over the plan's 24,000, mostly hold buffers on the SRAM inputs and
the scan paths. Clock-pin slew at TT was not measured by the flow. The ECO's incremental route does not
work yet. The slew, hold, IR, clock-pin spacing and ``rtl`` failures are open, and only
routing, DRC and LVS were run again after the patch fix. The top has not been run on the new
abstract.

bank_route_4: narrower clock pin, state machines kept
=====================================================

Two causes of the misses above were fixed in the flow and the bank was rebuilt from synthesis with
``make bank-gds bank-abstract BANK_THREADS=6``. The clock pin was 0.048 um wide, twice M5's width, so
on its track it also covered the next one: that gave the two M5.S.1 markers and left the top's router
no access point (top_cts_1). It now has M5's width. The comparison with the RTL had failed because
Yosys recoded state machines (``s2_action`` and ``wr_entry`` had no partner in the RTL), and every
register downstream then differed. Synthesis now runs with ``-nofsm``. The new netlist is a little
smaller, so the outline came out at 176.96 x 125.55 um.

Partial sign-off on the new database (``--only structure,routing,drc,lvs,slack,ir,electrical,clocks``
and ``--only rtl``, each with its own ``--out``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 157 s
   PASS  routing      6 of 6 items passed, 591 s
   PASS  clocks       10 of 10 items passed, 732 s
   FAIL  slack        35 of 37 items passed, 155 s
           fail hold/shift/FF: -0.003479 ns (at least 0), scan_en to u_boundary.reset_n$_DFF_P_/SE; 3 of 15595 endpoints miss
   OPEN  electrical   4 of 13 items passed, 155 s
           fail slew/func/SS: 11 pins over; worst _24513_/B 1.158 ns (at most 0.32)
   rtl: registers and macros now pass; 719 of 15834 compare points rest on 20000 random cycles

================================  ==================  ==================
figure                            bank_route_1        bank_route_4
================================  ==================  ==================
setup WNS at SS, extracted        +1.9 ps             +3.2 ps
hold WNS at FF, flow's report    -0.2 ps             -2.6 ps (TNS -5.9)
hold buffers                      5,117               4,551
cells, SRAMs in, no taps or fill  30,111              29,250
flops' clock arrival at SS        200 to 293 ps       223.5 to 276.9 ps
rtl comparison                    379 registers off   passes
================================  ==================  ==================

The drc group then passed every rule item (the two M5.S.1 markers are gone),
and IR drop was unchanged at 0.89% on VDD and 0.85% on VSS, both worst at the sharer SRAM:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 866 s
           fail pending/rule/M5.S.1: nothing fails under the pending row l15_bank:drc:rule/M5.S.1: remove the row
   OPEN  ir           0 of 2 items passed, 798 s
           fail drop/VDD: 0.89014 % (at most 0.5), 6.23 mV at u_sharer_tracker.u_ram.u_ram (171.698, 15.024)

Only these groups were run on bank_route_4, and the bench, coverage, mutants, gatesim and equivalence
of bank_route_1 were not repeated on the new netlist. The top has not been rebuilt on this abstract,
which is narrower by 0.05 um than the one top_cts_1 used.

Full sign-off of bank_route_4
=============================

The whole of ``signoff run signoff/l15_bank.toml -j 4 --out build/so_bank_full_4`` then ran on the
same database in 35 minutes. Every group that fails stands in ``signoff/pending``, so the verdict is
OPEN, and the bench, coverage, mutants, gatesim, equivalence and rtl groups passed on the new netlist:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 193 s
   OPEN  electrical   4 of 13 items passed, 878 s
           fail slew/func/SS: 11 pins over; worst _24513_/B 1.158 ns (at most 0.32), _24518_/B 1.082 ns (at most 0.32)
           fail capacitance/shift/SS: 1 pins over; worst _24509_/Y 57.96 fF (at most 46.08)
   OPEN  slack        35 of 36 items passed, 879 s
           fail hold/shift/FF: -0.003479 ns (at least 0), scan_en to u_boundary.reset_n$_DFF_P_/SE; 3 of 15595 endpoints miss
   PASS  routing      6 of 6 items passed, 1053 s
   PASS  clocks       10 of 10 items passed, 1290 s
   PASS  bench        14 of 14 items passed, 1324 s
   OPEN  ir           0 of 2 items passed, 1421 s
           fail drop/VDD: 0.89014 % (at most 0.5), 6.23 mV at u_sharer_tracker.u_ram.u_ram (171.698, 15.024)
   PASS  coverage     3 of 3 items passed, 1518 s
   PASS  gatesim      22 of 22 items passed, 1775 s
   PASS  drc          3 of 3 items passed, 1952 s
   PASS  rtl          7 of 7 items passed, 2054 s
   PASS  mutants      2 of 2 items passed, 2091 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... synth_cells=22564 ... cell_area_um2=4131.2 wire_length_um=2.5586e+05 power_mw=29.493 period_ns=1.111 setup_slack_ns=0.003198 hold_slack_ns=-0.003479
   SIGNOFF OPEN l15_bank (not signed off): 24 passed; open: ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The drc group judged 47 of the die's windows, as the tool draws them, and was not run with other seeds.

.. image:: bank_route_4.png
   :width: 100%

bank_route_4's GDS as drawn by ``make bank-layout-image`` (``scripts/layout_image.py``): M1 to M6 from
pale grey through blue, green, amber, red and purple, the six SRAMs as black boxes with their names.
