=========================================================
top_route_60: the routed top with the reset synchronizer
=========================================================

The detailed route of top_route_59's global route (``make top-eco`` at commit 8ca86aa, eight threads),
its extraction, the ECO's Vt mode and the final stage, then a sign-off run without drc and the long
function groups (top_p1) and our own checks (``build/checks_top60``).

Detailed route
==============

The router's iterations left 21,623, 2,629, 1,814, 90, 9, 8, 6, 6 and 0 violations; the route took
2 h 24 min (16 h 13 min of processor time, 28.1 GB at its peak). The antenna check found no net and
no pin over the rule.

Extraction and the Vt ECO
=========================

==============================  =====================  =====================
extracted, SS                   before the ECO         after the Vt ECO
==============================  =====================  =====================
setup, worst and total          -90.8 ps, -2.59 ns     -16.7 ps
hold, worst                     \                      +11.0 ps
cells changed                   \                      96, every wire kept
==============================  =====================  =====================

The one endpoint left is ``u_l2.buffer[1].u_buffer.entry[1].match_q`` from ``u_bank1/miss_valid``.

Sign-off run top_p1
===================

``signoff run signoff/l15_top.toml --only`` with every group but drc, bench, coverage, mutants,
gatesim, equiv, rtl, frozen, rebuilt, levels, faults and record, at ``-j 6`` (flow of commit 8ca86aa).
Seventeen groups pass: lock, size, structure, crossings (the reset scheme of the generator's
synchronizer among them), placement, design, grid, parasitics, corners, macros, power, lvs,
constrained, exceptions, sdc, ir and routing. Its failing items:

=========================  ============================================================================
item                       figure
=========================  ============================================================================
slack setup/func/SS        -16.7 ps, ``u_bank1/miss_valid`` into ``u_l2.buffer[1].u_buffer.entry[1].match_q``,
                           2 of 13,584 endpoints, -16.9 ps in all
clocks tree/func, /shift   ``ref_clk`` drives the synchronizer's 2 registers with no tree between
electrical ``slew/*/SS``   65 pins over 320 ps in each mode, worst ``pin_buffer_779/A`` 477.0 ps
electrical ``slew/*/TT``   9 pins over, worst the same pin at 429.5 ps
electrical ``slew/*/FF``   3 pins over, worst the same pin at 405.1 ps
electrical port_buffers    the ``ref_clk`` port meets the synchronizer's registers with no buffer between
goals                      the bench's three figures: the bench did not run in this partial run
=========================  ============================================================================

The two clock items and ``port_buffers`` come from the synchronizer: synthesis hung its two flops
straight on the ``ref_clk`` port, beside the generator's pin, and no stage puts a tree on that clock.
The slew misses lie on long signal nets whose first load is a hold pad (``pin_buffer_*``) or a
crossing buffer; the Vt ECO does not buffer.

Our checks
==========

On ``build/l15_top/final.odb`` with its SPEF (``build/checks_top60``):

- flat clock: insertion 547.8 ps at SS and 394.2 ps at FF (at most 595), skew 90.5 ps and 63.2 ps (at
  most 100), 44,295 sinks;
- SLVT 4.9% of the top's cells and 9.2% of the bank's; the generator's keep-out holds only its own
  nets; the generator's supplies drop 0.144% (VDDCG) and 0.055% (VSSCG);
- flat timing: seven of eight checks pass (hold at SS +13.7 ps and at FF +7.1 ps in func, setup at FF
  +99.5 ps); setup in func at SS fails by 471.0 ps into ``u_bank3/u_boundary.cmd_addr_q``, because the
  SDC's two cycles into the banks' ``cmd_addr`` name pins that are hierarchical in the flat netlist,
  so the flat session timed the path in one cycle. ``scripts/flat_design.tcl`` now applies them
  through those pins, and run again on the same layout (``build/checks_top60b``) the check fails by
  20.2 ps on 37 endpoints, every one a ``fill_data`` boundary register of bank 0 or 3, from the L2's
  fill registers over the north strip and four hold buffers inside the bank; the other seven checks
  give the same figures as before, but setup at FF now reads +187.5 ps. The bank's timing view reads
  the same pins better: +2.2 ps at ``u_bank3/fill_data[30]``, where flat timing reads -20.2 ps;
- clock-interface report at SS: the ``cg_rst_n`` wire into the synchronizer 7.1 um with one buffer,
  the first stage's output 6.8 um (25.6 ps); the release into ``u_clkgen/rst_n`` has +166.6 ps of hold
  and 9,421.2 ps of setup against the view; the link clock's phase 39.4 ps, the port spread 34.6 ps,
  the droop sample's setup at 150 MHz 236.4 ps, the settings' bound 160.8 ps of slack.

Electrical ECO: top_route_61, not kept
======================================

A new stage after the Vt ECO (``flow/top/eco_electrical.tcl``, ``make top-eco`` at commit ccd1cf3,
eight threads) read the Vt ECO's database with the route's extraction. It put a clock buffer
(``ref_clk_sync_buffer``, BUFx4 SLVT) between the ``ref_clk`` port and the synchronizer's two flops,
and ``repair_design`` inserted 197 buffers on 193 nets over the slew limit. For the setup repair the
top's 4,712 cells on the paths into the banks' 2,048 ``fill_data`` pins took a late derate of 1.10 in
place of the SDC's 1.05, since flat timing reads those pins about 22 ps worse than the bank's view.
That showed -34.2 ps, and the repair (46 Vt changes, 3 cells sized up) ended at +2.2 ps with the
derate. Hold repair added 3 buffers (+5.7 ps).

=================================  =====================  =====================
estimate on the route's SPEF, SS   before                 after the repair
=================================  =====================  =====================
setup, worst                       -16.7 ps               +2.2 ps
hold, worst                        +11.0 ps               +5.7 ps
nets to route again                \                      403
=================================  =====================  =====================

The route of the 403 nets did not converge. The first attempt reached 8,184 violations after its
first iteration and 450 after the second, then stopped in the third on a pin without an access
point (DRT-1231 at ``u_clock.settings_q[8]/SE``). The stage cleared that net's wires and started
again. The second attempt went from 8,583 to 839, 761 and 407 violations and then stayed between
400 and 414 from the fifth iteration to the twentieth, where the kernel's memory killer ended the
router at 28.7 GB, while the sign-off run top_full_8 was running beside it. Its marker report was
never written, so where the 400 markers lie is not known. The iterations that read 400 took about
two minutes each, which points to a fixed set of markers that no rip-up and reroute can clear, not
to a region that is still converging.

The stage stays in the flow, and its route needs a fix before it is run again. The first
iteration's 8,000 markers on a die that had none show that the router's first pass reopened far
more than the 403 nets. top_route_60 remains the layout that is signed off below, and its clock
tree, port buffer and slew items stay open.

Sign-off run top_full_8
=======================

``signoff run signoff/l15_top.toml -j 6`` at commit e5ae948, whose ``signoff/pending`` keys the top's
rows by item with top_p1's figures. It ran beside the electrical ECO's route and was stopped during
drc (55 of 576 windows drawn in 17 minutes at four klayout sessions) to give drc more threads. The 27
groups that had ended:

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, crossings, placement, equiv, rtl, bench, grid,
         parasitics, corners, macros, coverage, power, gatesim, lvs, exceptions, constrained, sdc, ir
   N/A   frozen, antenna
   OPEN  electrical   6 of 13 items passed   (slew in both modes at SS, TT and FF; port_buffers)
   OPEN  slack        35 of 36 items passed  (setup/func/SS -16.7 ps, 2 endpoints)
   OPEN  clocks       8 of 10 items passed   (tree/func and tree/shift: ref_clk)

Every failing item matched its row and carried the same figure as in top_p1. Every hold item passes,
as do port skew and clock-pin slew. DRC, routing, mutants and the goals then ran on their own at
commit 71e1a21: ``--only drc -j 11`` (so_top_drc8) and ``--only bench,routing,mutants,goals -j 3``
(so_top_rest8).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 352 s
   PASS  routing      6 of 6 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1774 s
   ERROR goals        3 of 4 items passed (die_area_um2 is measured only with the size group)
   FAIL  drc          3 of 6 items passed, 2772 s
           fail rule/M6.W.2: 724 of 'Max. vertical width of M6 : 640nm' at (296.82, 340.24) ...
           fail rule/V7.M7.EN.1: 231 of 'Min. enclosure of V7 by M7 on at least two opposite
             sides : 11nm' at (340.02, 39.46) ...
           fail pending/deck: nothing fails under the pending row l15_top:drc:deck: remove the row
           note: the deck ran on 576 of the die's 2880 windows; --seed draws others

The drc row had been keyed ``deck``, but the check names its items by rule, so it now stands as two
rows, one for each rule with its count. The markers point to the power grid, not to the signal
wires. Every M6 marker is an edge 1.536 um tall, and they repeat every 5 um in y (39.47, 44.47 and
49.47 um at x = 512.8 um, for example), which is where the M8 straps of both nets lie (1.6 um wide,
10 um pitch a net). The V7 markers sit at y = 9.44 + 10k um, under one net's straps. Both fit the
pads and cuts of the grid's M5-to-M8 via stacks, which leave M6 pads taller than the 640 nm that M6
allows. This was read from the markers' coordinates and the grid script, not confirmed on the
layout, and the grid is not yet changed. top_final_3 broke the same two rules among its 19. The
374,849 markers in the 17 rules that stock blocks also break are not judged.

