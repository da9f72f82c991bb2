================================================================
top_route_65: the top from an empty folder, with the clock buffer
================================================================

The machine's cache folder was empty at the start of this session, so both levels were built again
by make from the committed files, with ``build/`` linked to a new folder under ``/var/cache``.

- The bank: ``make bank-gds bank-abstract`` at two threads (bank_route_11), from 14:57 to 16:38.
- The top: ``make top-gds`` on the bank's committed views, with the flow of commit 280fb46: the
  tree stage makes ``ref_clk_sync_buffer`` (BUFx4, SLVT) between the ``ref_clk`` port and the
  generator reset synchronizer's two flops, the grid stage cuts the M5-to-M8 via stacks to 8 rows
  (``flow/top/eco_grid.tcl``), the route balance leaves the synchronizer's ``ref_clk`` leaf alone,
  the detailed route runs at 12 threads, and the final stage takes the Vt ECO's database.

A first top build at commit a5e99c3 was stopped 25 minutes into its detailed route: its route
balance had counted the synchronizer's leaf among ``core_clk``'s and given it six delay buffers
(38.6 to 165.1 ps). Commit 280fb46 mends that, and the top was built again from its tree stage.

The grid stage
==============

The via-stack cut replaced the three via arrays of 20 or 21 rows (``VIA56_20_1_78_78``,
``via6_7_120_1600_20_1_78_78``, ``via7_8_120_1600_21_1_78_78``) by twins of 8 rows: 5,367 vias at
1,789 stacks, and 1,789 M6 and M7 rectangles cut to the twins' height. ``check_power_grid`` found
every shape of VDD and VSS connected.

Placement, tree and global route
================================

==========================================  ==================================================
stage                                       figure (flow's own estimate, SS)
==========================================  ==================================================
tree, after its repair                      setup +5.2 ps; hold -73.6 ps (repaired later)
route balance                               400 leaves, 5,223 clock pins, 117 delay buffers;
                                            leaf means 622.3 to 691.6 ps
global route, after its repair              setup -41.7 ps, hold +18.5 ps, no overflow
==========================================  ==================================================

The synchronizer's flops read the buffer's output at 38.1 ps after the ``ref_clk`` port at SS on the
placement estimate (tree stage's report).

Detailed route, extraction and the Vt ECO
=========================================

The router's iterations left 20,518, 2,735, 1,852, 115 and 0 violations; the route took 1 h 18 min
at 12 threads (13 h 39 min of processor time, 24.5 GB at its peak). The antenna check found no net
and no pin over the rule.

==============================  =====================  =====================
extracted, SS                   before the ECO         after the Vt ECO
==============================  =====================  =====================
setup, worst and total          -81.6 ps, -1.65 ns     +0.03 ps
hold, worst                     +7.9 ps                +7.9 ps
cells changed                   \                      90, every wire kept
==============================  =====================  =====================
