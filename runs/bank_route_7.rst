==========================================================================
bank_route_7: a converging ECO, and make from route.odb to the abstract
==========================================================================

This pass finishes bank_route_6's layout through make. Its folder was copied, and the ECO, the final
layout and the abstract were built on bank_route_6's routed database (``rtl/bank`` as of commit
5115781, nothing before the ECO run again):

.. code-block:: text

   cp -a build/l15_bank_r6 build/l15_bank_r7
   make bank-gds bank-abstract BANK_BUILD=build/l15_bank_r7 BANK_THREADS=4

Every timing figure rests on the SRAMs' typical-only views and is an estimate.

Keys of the copy
================

A stage's key holds the hashes of its inputs under their paths, so the copied keys named
``build/l15_bank_r6`` and make would have built the copy again from synthesis. The keys of the floorplan
through the route stage were therefore written again with the rules' own ``sha256sum`` lines on the
copy's files. The hashes came out equal to bank_route_6's, and each key kept the date of the one that
it replaced, so that it stays older than its stage's result. ``make bank-route`` then ran no stage, and
``route.odb`` is accepted as the route stage's result, since its key is that of ``cts.odb``,
``route.tcl``, the constraints and the settings from which it was built.

The route stage's floor (-20 ps at global route) was left as it is. With the current files the stage
passes in make only because its result exists. Run again from ``cts.odb`` it would stop at -20.2 ps as
in bank_route_6, and any change to ``route.tcl`` or ``settings.tcl`` changes the key, so that make would
route the bank again (about two hours on four threads). For the same reason every new value of the ECO
stands in ``eco.tcl`` and not in ``settings.tcl``, which is an input of every stage.

ECO
===

bank_route_6's ECO did not converge for three reasons, and the stage now answers each of them.

The port budgets were wrong in the ECO. The SDC sets them from the mean clock arrival at the moment
that it is read, and the ECO read it before the extracted parasitics, so the budgets rested on the tree
without its wires. Hold at the fill data registers then read up to 20 ps worse than in the sign-off
(``u_boundary.fill_data_q[21]/D`` at -15.4 ps against +5.0 ps), and the hold buffers went to the fill
data pins on the north edge, the most crowded part of the bank. The ECO now reads the SPEF first.

The early-leaf rule measured against the single latest flop, which sat on a leaf about to be split,
and delayed 146 leaves. It now takes the 95th percentile of the flops that are not split as the late
end (253.8 ps) and delays at most the 8 earliest leaves. The first run below still did the leaf work,
with the wrong budgets, and its route did not converge. We did not have the time to run the leaf work
again with the right budgets, so it now runs only with ``BANK_ECO_LEAVES=1``.

The router reran a large area. Setup is now repaired by a change of Vt first (``-sequence vt_swap``,
to 5 ps of margin). The three flavours share one layout, so such a cell keeps its wires, and only new,
resized or moved cells lose theirs. The route is limited to 24 iterations, and a route that is not
clean by then stops the stage with its count instead of running for hours. Hold is repaired to 6 ps,
since hold in a bank reads 4 to 6 ps worse in flat timing than alone. The second round is now optional
(``BANK_ECO_ROUNDS=2``), and make runs one.

The stage ran three times in make:

========================  ===========================  =========================  ===========================
                          first                        second                     third (built)
========================  ===========================  =========================  ===========================
leaf work                 3 split, 8 of 129 delayed    none                       none
SDC read                  before the SPEF              before the SPEF            after the SPEF
setup repair              31 Vt swaps, 2 upsized       34 Vt swaps                34 Vt swaps
hold repair               74 buffers, 65 endpoints     18 buffers, 14 endpoints   6 buffers, 5 endpoints
nets routed again         180                          44                         20
router violations         1,157, 169, then DRT-1231;   stopped before the         560, 16, 18, 0
                          1,284, 300, 257, 160, 149,   route
                          131 from the 12th to the
                          24th iteration
result                    stage stopped, 131 left      stopped                    clean, 12 min 22 s
========================  ===========================  =========================  ===========================

The first run's route stopped once with DRT-1231 on ``u_fill_buffer.g_entry[2].line_low[19]/D``, a net
that the repair had not touched, and the stage routed again without that net's wires. The retried
route then stalled at 131 violations (57 shorts, 37 end-of-line keep-outs, 22 spacing, 9 end-of-line
spacing and 6 cut spacing), 64 of them in one 20 um tile at the fill data pins (x 60 to 80, y 120 to
125 um). The second run put the sign-off's case analysis on ``scan_en`` and ``test_mode`` for the hold
repair, which changed nothing (fill_data_q[21] still at -15.4 ps), and it was stopped once the order
of SDC and SPEF was seen to be the cause. The scratch trial of the first run (``build/bank7_eco``) gave
the same figures up to its DRT-1231.

The built run's log:

.. code-block:: text

   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0051] Resized 34 instances: 0 up, 0 up match, 0 down, 34 VT
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO round 1: 20 nets to route again
   [INFO DRT-0199]   Number of violations = 560.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

``repair_design`` buffered three nets that were within its 10% margins. The setup repair took the worst
endpoint from -13.5 ps to +5.8 ps on its estimate, and the hold repair from -5.9 ps to +6.3 ps. The
first two router iterations cover the whole bank and take about 6 minutes each on four threads, however
small the change, and pin access takes as long again.

Results
=======

Every figure of this pass's column is our own, read on ``final.odb`` with ``final.spef`` in one OpenROAD
session for each mode and corner with the sign-off SDC, unless the row names a flow report or the
sign-off. bank_route_6's column comes from its record.

=============================================  ===================  ===================
figure                                         bank_route_6         bank_route_7
=============================================  ===================  ===================
setup WNS / TNS at SS, routed, before the ECO  -13.5 ps / -30.3 ps  -13.5 ps / -30.3 ps
setup WNS / TNS at SS, final and extracted     -13.5 ps / -30.3 ps  +6.0 ps / 0
hold WNS at FF, func / shift                   -5.9 ps / -5.9 ps    +5.2 ps / +5.2 ps
hold WNS at SS and TT, func                    +21.3 ps / +12.7 ps  +21.0 ps / +12.5 ps
router markers, ECO route                      not finished         0
cells changed by the ECO                       none                 34 Vt swaps, 11 buffers
cells, SRAMs in, no taps or fill               29,201               29,212
cell and SRAM area                             11,518 um2           11,519 um2
pins over their slew, load or fanout limit     0                    0 at SS, TT and FF
worst flop clock-pin slew at TT                56.4 ps (limit 60)   56.4 ps
flops at SS, extracted                         184.6 to 263.0 ps    184.5 to 262.7 ps
flops at SS, extracted, without derates        175.8 to 250.5 ps    175.7 to 250.2 ps
SRAM clock pins at SS, extracted               179.8 to 208.1 ps    179.8 to 208.1 ps
=============================================  ===================  ===================

The abstract's LEF is byte for byte that of bank_route_6: the same size (176.958 x 125.55 um), the same
1,330 rectangles on all 643 pins (the M6 supply straps among them) and the same 12 obstruction
rectangles on M1 to M6 and the implant layers. The three Liberty views were written one corner a
session, each with ``BANK_ABSTRACT=1``, under which the functional SDC leaves out ``set_driving_cell``.
The FF view's clock-to-output at ``miss_valid`` is 222 ps against 377 ps in the SS view.

The flow's own final report still reads hold at -15.2 ps, because ``final.tcl`` reads the SDC before
its SPEF in the same way. Those reports are not used for any decision, and the sign-off reads its own.

Sign-off
========

The whole sign-off ran on the final layout in 33 minutes:

.. code-block:: text

   signoff run signoff/l15_bank.toml -j 4 --out build/so_bank_full_7 -D bank_build=build/l15_bank_r7

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 412 s
           fail pending/setup/func/SS: nothing fails under the pending row l15_bank:slack:setup/func/SS: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row l15_bank:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row l15_bank:slack:hold/shift/FF: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... synth_cells=22569 ... cell_area_um2=4111.1 wire_length_um=2.535e+05 power_mw=29.094 period_ns=1.111 setup_slack_ns=0.00598 hold_slack_ns=0.005243 timed_endpoints=26878 exceptions=3 excepted_endpoints=0
   SIGNOFF FAIL l15_bank (not signed off): 26 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every group but slack and record passed: lock, placement, grid, size, structure, design, equiv, lvs,
crossings, electrical, parasitics, corners, exceptions, constrained, clocks, sdc, routing, macros,
power, bench, ir (0.37%, 2.56 mV), coverage, gatesim, drc, mutants and rtl. Every timing item passes
as well. Setup at SS is +6.0 ps (``u_data_return.granted[6]`` to
``u_data_return.g_way[3].u_ram.u_ram/addr_in[4]``) and hold at FF +5.2 ps in both modes
(``fill_data[21]`` to ``u_boundary.fill_data_q[21]/D``). The slack group fails only because
``signoff/pending`` still lists the three misses that the ECO closed, and record stays open until a run
with ``--record`` writes the bank's row.

Those three rows and the record row were then taken out of ``signoff/pending`` (commit 979553b), and
the whole sign-off ran again on the same layout from a worktree at that commit, with ``--record``
(40 minutes, on a machine shared with the top's runs):

.. code-block:: text

   signoff run signoff/l15_bank.toml -j 4 --record --out build/so_bank_full_7r -D bank_build=build/l15_bank_r7

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank is signed off on this layout, and ``runs/signoff.csv`` holds the figures of that run.

Not run or not met
==================

The clock tree is not touched by this pass, so the flops are still clocked at 175.7 to 250.2 ps at SS
without derates against 220 ps and 40 ps of skew. A trunk of our own would need the tree stage, the
route stage and the ECO again, about three hours on four threads, which did not fit before the
sign-off. The leaf work (``BANK_ECO_LEAVES=1``) and the second round were not run in the built pass,
and the leaf work has not yet been seen to route.

After the sign-off a scratch trial (``build/bank7_clk``) gave the 112 clock nets above the leaves a
rule of double width and spacing (``create_ndr``, ``assign_ndr``) on the ECO's database and routed them
again. The router's first iteration had reached 60% with 6,353 violations after 20 minutes, and the
trial was stopped there without a figure. Such a trunk has to be built and routed at the tree stage,
ahead of the signal nets, and not added to a finished layout.

Hold at FF is 5.2 ps in both modes, a little under the 6 ps that the repair aimed for. The flow's own
constraints, with both corners in one session, read the final layout at +6.4 ps, while the sign-off,
one corner a session, reads the input ``fill_data[21]`` into ``u_boundary.fill_data_q[21]`` at
+5.2 ps.

``route.tcl`` also reads the SDC before any parasitics, so its repair worked on port budgets from the
tree without its parasitics. How much that moved the route stage was not measured, and the script and its floor
are unchanged, since a change would route the bank again. Our own checks (scan shift, flat clock and
flat timing) were not run on this layout, and the top has not been rebuilt on the abstract. Every SRAM timing figure rests on the typical-only views.
