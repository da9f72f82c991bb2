=================================================================
top_route_65: the top from an empty folder, with the clock buffer
=================================================================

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

Sign-off runs before the full one
=================================

``signoff run signoff/l15_top.toml --only slack,clocks,electrical -j 6 --out build/so_top_q65`` on the
final database of the Vt ECO without a margin (commit 280fb46):

- clocks: every item passes; the rows of ``tree/func`` and ``tree/shift`` failed only because nothing
  failed under them.
- electrical: ``port_buffers`` passes; slew fails on 53 pins at SS (worst ``pin_buffer_1358/A``,
  389.1 ps), 5 at TT (340.0 ps) and 1 at FF (``wire40386/A``, 325.3 ps) in each mode, against 65,
  9 and 3 pins up to 477.0 ps on top_route_60.
- slack: ``setup/func/SS`` passes; ``output_setup/func/SS`` fails by 0.6 ps, from
  ``u_invalidate.bus_address_q[29]`` to ``tu7_inv_addr[29]``, 1 of 1,484 endpoints. The flow's own
  extraction had read +0.03 ps after the Vt ECO.

Commit aac6599 gives the Vt passes a setup margin of 5 ps: 123 cells changed, +5.4 ps on the flow's
extraction. ``--only slack -j 4 --out build/so_top_q65b`` then passes every slack item (setup
+5.355 ps, hold +7.872 ps).

The bank
========

bank_route_11 (38 hold buffers in its ECO round). A first sign-off run (``-j 3 --out
build/so_bank_3``), before the hand-off existed, passed 29 groups; rebuilt gave an error for the
missing budget file. After ``make handoff`` on top_route_65 and bank_route_11, the budgets were
committed anew (commit f5fa055) and ``signoff run signoff/l15_bank.toml -j 12`` gives SIGNOFF OPEN:
29 groups pass, setup +6.0 ps and hold +4.2 ps, and rebuilt is open for the three Liberty views only
(929, 838 and 731 entries beyond 1% of bank_route_9's at SS, TT and FF; the LEF and the budgets are
equal).

Our checks
==========

On ``build/l15_top/final.odb`` with its SPEF and ``build/l15_bank`` (``build/checks_top65``), each
target in turn:

=============================  ===============================================================
check                          result
=============================  ===============================================================
clock insertion and skew       547.4 ps and 84.4 ps at SS, 404.0 ps and 75.5 ps at FF, pass
flat timing                    seven of eight pass; setup in func at SS -19.4 ps on 25
                               ``fill_data`` boundary registers (worst
                               ``u_bank3/u_boundary.fill_data_q[46]``), fails
SLVT share                     3.8% top, 9.2% bank, pass
keep-out                       no cell; 27 shapes of the generator's pin nets, pass
generator IR                   0.144% ``VDDCG``, 0.055% ``VSSCG``, pass
bank utilization               53.5%, pass
scan shift                     all 40 chains shift, pass; coverage 44,239 of 44,241 top
                               flops, fails: the generator reset synchronizer's two flops are
                               on no chain
clock-interface report         release into ``u_clkgen/rst_n``: setup 9,424.2, 9,524.0 and
                               9,579.7 ps, hold +161.6, +80.2 and +34.1 ps beyond the view's
                               250 and 80 ps at SS, TT and FF
=============================  ===============================================================

Full sign-off
=============

``signoff run signoff/l15_top.toml -j 14`` (top_full_9, commit f5fa055) after the bank's run:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 53 pins over; worst pin_buffer_1358/A 0.3891 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: 352103 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           4 of 4 items passed   (VDD 1.2691%, VSS 1.2581%, VDDCG 0.759%, VSSCG 0.938%)
   OPEN  levels       0 of 1 items passed
           fail l15_bank: build/signoff/l15_bank/report.json says OPEN
   FAIL  record       14 of 20 items passed
           fail die_area_um2: 2.8393e+05, recorded as 2.7766e+05 (within 5.55e+03), ...
   SIGNOFF FAIL l15_top (not signed off): 28 passed; failed: record; open: electrical, levels

The recorded figures were those of top_final_3. The same run with ``--record`` (top_full_10, commit
a49e786, 42 minutes at 14 cores) wrote this layout's figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l15_top (not signed off): 28 passed; open: electrical, levels; not applicable: frozen, antenna, faults, record
