===================================================================
top_route_62: the grid's via stacks, and the electrical ECO's route
===================================================================

The electrical ECO (``make top-eco-electrical``, commit 6c8b66d's flow, eight threads) on top_route_60's
database after the Vt ECO, with the grid edit of ``flow/top/eco_grid.tcl`` added, and a probe of that
edit alone under sign-off DRC.

The grid's M5-to-M8 stacks
==========================

The two DRC rules that top_route_60 broke (so_top_drc8: M6.W.2 724 markers, V7.M7.EN.1 231) lie at
the 1,789 via stacks that the grid generator drops from M5 to each 1.6 um M8 strap. Read from the
database and the GDS at the markers' coordinates:

- Each stack is three generated vias, ``VIA56_20_1_78_78``, ``via6_7_120_1600_20_1_78_78`` and
  ``via7_8_120_1600_21_1_78_78``, 20 or 21 rows of cuts along the strap.
- A DRCFILL M6 rectangle 54 nm by 1.536 um sits at each stack. The deck's M6.W.2 takes M6 shrunk by
  320 nm at the top and at the bottom and grown back, which leaves every M6 shape taller than 640 nm:
  the 1.536 um rectangles are the 724 markers.
- The V7 cuts at the ends of the 21-row via lie outside the M7 that the via draws, so the enclosure
  rule fails at those cuts: the 231 markers.

The edit makes a twin of each of the three vias with 8 rows (``<name>_8rows``; a via whose rows are
changed in place keeps its old bounding box), puts the twins in place of the 5,367 vias at the 1,789
stacks, and cuts the 1,789 M6 rectangles to 300 nm on each side of the stack's centre. It stops if it
does not find exactly the three vias, or if any special M6 shape of the grid is still taller than
640 nm afterwards.

That last check was seen to fail on a bad input: the Vt ECO's database with one more DRCFILL M6 box of
54 nm by 1.536 um on VDD at (100, 100) um gave

.. code-block:: text

   Error: ECO grid: an M6 shape of VDD near (100000, 100000) is 1.536 um tall

An earlier try that changed only the vias cleared the V7 markers and not the M6 ones, since the fill
rectangle stayed.

The probe: the Vt ECO's database with the grid edit alone, through the final stage into
``/var/cache/kuchipudi-l15/probe_grid``, and ``signoff run signoff/l15_top.toml --only drc -D
top_build=... -j 3`` (so_grid_drc), stopped after 150 of its 576 windows. Against so_top_drc8's
markers in the same 150 windows:

==================  ============  ==========
rule                top_route_60  the probe
==================  ============  ==========
M6.W.2              419           0
V7.M7.EN.1          139           0
==================  ============  ==========

No other rule class appeared or grew; the counts of V5.M6.AUX.2 and V7.M8.AUX.2 fell.

The static IR drop of the grid with 8-row stacks, on the same probe (``--only ir -j 2``, so_grid_ir):
the group passes, 4 of 4 items, with the worst drop at 1.27% (8.88 mV, on VDD; 1.26% on VSS), the same
as top_route_60's 1.27% with the 20-row stacks (top_full_8), against the limit of 1.5%.

The electrical ECO
==================

On the Vt ECO's database with the route's extraction:

=================================  =====================  =====================
estimate on the route's SPEF, SS   before                 after the repair
=================================  =====================  =====================
setup, worst                       -16.7 ps               +2.2 ps
hold, worst                        +11.0 ps               +5.7 ps
total negative setup               -16.7 ps               0
=================================  =====================  =====================

- ``ref_clk_sync_buffer`` (BUFx4, SLVT) between the ``ref_clk`` port and the synchronizer's two flops.
- ``repair_design`` with a slew margin of 5% in place of top_route_61's 10%: 97 buffers on 112 nets,
  2 cells resized (top_route_61: 197 buffers).
- Late derate of 1.10 on the 4,686 cells and 9,372 nets into the banks' 2,048 ``fill_data`` pins:
  -34.2 ps; the setup repair changed 54 cells (51 Vt changes, 3 sized up), cloned 2 and swapped one
  pin pair, to +2.2 ps with the derate. Hold repair added 3 buffers.
- The grid edit above; legalization moved 107 cells, 26.9 um at most.

The route of the 215 changed nets did not converge. The router's first pass rips up and routes again
every net in each window, not only the changed ones: its first attempt read 5,058 and 378 violations,
then stopped on a pin without an access point (DRT-1231 on ``net50938``); the stage cleared that net's
wires and started again, which read 5,402, 713, 666, 348 and 340, and stayed at 340 to 351 to the 24th
iteration (2 h 54 min of routing in all, 28.2 GB at its peak). The 350 markers left:

.. code-block:: text

   278  Metal Spacing on M1 (74) and M2 (204), each at a clock net: 173 of them against VDD or VSS,
        at the pins of clock buffers and clock gates
    39  Short (M7 13, M2 8, M6 7, M3 5, M4 2, ...)
    23  cut spacing on V6 (13), V3 (7) and V4 (3)
    10  end-of-line rules

The M1 spacing markers were already 75 after the first iteration and never fell; the route stage on
the same guides (top_route_60) had none at any iteration. None of the cells at the markers changed in
either ECO (their masters and places are the same in the route's, the Vt ECO's and this database).
top_route_61's route of 403 nets stopped at the same kind of count (74 on M1, 207 on M2). The
database was not used; the next run (top_route_63) routes every signal net again on the stored
guides.
