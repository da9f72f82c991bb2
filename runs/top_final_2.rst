================================================================
top_final_2: the top on the frozen RTL, routed, extracted, to GDS
================================================================

This is top_route_3's global route (frozen RTL, commit 5115781, with the flow of commit 5234b65)
taken through two detailed-route rounds, extraction and GDS with eight threads. Placement, tree
and routing ran on bank_route_4's abstract. The final stage, the GDS merge and the sign-off take
bank_route_6's abstract and GDS, the bank on the frozen RTL. Its LEF is equal to bank_route_4's
byte for byte, so only the timing views differ.

.. code-block:: text

   make top-route TOP_BUILD=build/l15_top_r2 TOP_THREADS=8 TOP_DRT_ITERS=1 TOP_ANTENNA_ROUNDS=0 \
        TOP_BANK_LEF=build/bank_view_r4/l15_bank.lef TOP_BANK_LIB=build/bank_view_r4/l15_bank_SS.lib \
        TOP_BANK_GDS=build/bank_view_r4/final.gds
   make -o build/l15_top_r2/route.odb top-final TOP_BUILD=build/l15_top_r2 TOP_THREADS=8 \
        TOP_BANK_LEF=build/bank_view_r6/l15_bank.lef TOP_BANK_LIB=build/bank_view_r6/l15_bank_SS.lib \
        TOP_BANK_GDS=build/bank_view_r6/final.gds

No antenna round was asked for, since each would have cost another 90 minutes of detailed
routing, and the check after routing found none. No ECO repair was run (``TOP_ECO`` unset), so
the ECO stage only extracts.

Detailed route
==============

Two rounds took 3 hours 8 minutes (27,860 violations after the first) and left 6,936, against
7,592 on top_final_1:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    119      0     75      0      4      0     14      0
   EOL                  0    492      0    167      0    128      0     12      0      3      0      0
   Metal Spacing        5    199      0    404      0    228      0     16      0     70      0      7
   Recheck              4    141      0    118      0     15      0      0      0      0      0      0
   Short                0    679     33    467      1    277      1     23      0     52      0      7
   eolKeepOut           0   1947      0    546      0    607      0     57      0     18      0      0
   [INFO DRT-0199]   Number of violations = 6936.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1754852 um.

Half of them (3,458) are on M2, and 4,111 lie in the middle of the south strip (x from 300 to
450 um, y under 50 um), the same patch as on top_final_1. top_route_4 takes that patch on.

Extracted timing
================

.. code-block:: text

   worst slack max -173.29
   worst slack min -49.29
   tns max -23755.59

197 pins are over their slew limit at SS. The worst four are the miss buffers' D pins on
``bank_miss_entry[2]`` (up to 1,145 ps). The SDC holds that bank pin at its constant, and the
resizer leaves constant nets alone, so the placement stage now frees those pins for its electrical
repair as it already freed ``scan_en`` and ``test_mode``. That change is for the next layout.

The GDS (157.6 MB) merges bank_route_6's GDS. The layout picture (``make top-layout-image``):

.. image:: top_final_2.png
   :width: 100%

Own checks
==========

On ``final.odb`` with bank_route_6's final layout (``build/checks_top2``, before the final stage was
run again with bank_route_7's views and GDS): the SLVT share is 1.7% at the top and 8.6% in the bank,
the bank's utilization 53.8%, the keep-out holds no cell and no shape but the generator's 24 pin
nets, and the generator's rails drop 0.144% and 0.055%. The top's utilization is 74.6% with the
banks, its rows 10.8% full.

The flat clock check reaches all 44,295 sinks. Insertion is now met at FF and missed at SS, and
skew is missed at both corners:

.. code-block:: text

   FAIL clock_insertion_SS: 729.9 ps (at most 595 ps) at port[2].u_port.write_pointer[0]$_SDFF_PN0_/CLK
   FAIL clock_skew_SS: 229.2 ps (at most 100 ps), from 500.7 ps at u_l2.buffer[0].u_buffer.entry[1].data_q[11]$_DFF_P_/CLK to 729.9 ps at port[2].u_port.write_pointer[0]$_SDFF_PN0_/CLK
   PASS clock_insertion_FF: 551.9 ps (at most 595 ps) at u_bank2/u_fill_buffer.g_entry[2].line_low[110]$_DFF_P_/CLK
   FAIL clock_skew_FF: 197.7 ps (at most 100 ps), from 354.1 ps at u_l2.buffer[0].u_buffer.entry[1].data_q[11]$_DFF_P_/CLK to 551.9 ps at u_bank2/u_fill_buffer.g_entry[2].line_low[110]$_DFF_P_/CLK

The latest sinks are the top's own port registers on the register tree, and the earliest the L2
buffers' registers. On top_final_1 the latest sink was at 872.3 ps. Flat timing:

.. code-block:: text

   FAIL flat_setup_func_SS: worst slack -173.3 ps at u_invalidate.bus_address_q[1]$_DFF_P_/D, total -27111.3 ps, 358 endpoints below 0
   FAIL flat_hold_func_FF: worst slack -49.3 ps at u_invalidate.entry_register[5].units_q[3]$_DFF_P_/SI, total -6351.6 ps, 548 endpoints below 0
   PASS flat_setup_shift_SS: worst slack 832.2 ps at u_clkgen/rst_n, total 0.0 ps, 0 endpoints below 0
   FAIL flat_hold_shift_FF: worst slack -37.9 ps at u_request_crossbar.column[1].u_column.address_q[8]$_DFF_P_/SI, total -1573.3 ps, 102 endpoints below 0

Flat setup equals the top's own extracted figure (-173.3 ps), since the worst paths lie in the top.

Sign-off
========

The first run on this layout (``build/so_top_full_2``, with bank_route_6's views, GDS and report,
from a worktree at commit 5234b65) was killed by the kernel's out-of-memory handler after 38 minutes,
when its main process held 23 GB while the bank's sign-off, a global route and the flat checks ran
beside it. By then 17 groups had passed, structure and crossings among them (both failed on
top_final_1), and electrical and slack stood open under their pending rows:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 760 s
         fail slew/func/SS: 197 pins over; worst u_l2.buffer[0].u_buffer.entry[0].data_q[44]$_DFF_P_/D 1.145 ns (at most 0.32)
   OPEN  slack        23 of 30 items passed, 765 s
         fail setup/func/SS: -0.17329 ns (at least 0), port[1].u_port.invalidate_accept_q$_SDFF_PN0_/QN to u_invalidate.bus_address_q[1]$_DFF_P_/D; 293 of 13565 endpoints miss
         fail output_setup/func/SS: -0.074836 ns (at least 0), u_invalidate.bus_address_q[7]$_DFF_P_/QN to tu7_inv_addr[7]; 25 of 1484 endpoints miss
         fail hold/func/FF: -0.049287 ns (at least 0), u_return_crossbar.lane[7].u_arbiter.priority_mask[5]$_SDFFE_PN1P_/QN to u_invalidate.entry_register[5].units_q[3]$_DFF_P_/SI; 558 of 13546 endpoints miss
         fail hold/shift/FF: -0.049286 ns (at least 0), the same path; 583 of 13585 endpoints miss

The worst setup paths run from the texture ports' invalidate accept into the invalidate fan-out's
bus address register, and the worst hold paths are scan-in paths into the invalidate entries. Once
bank_route_7 was signed off, the final stage was run again with its views and GDS (the same command
with ``build/bank_view_r7``), and the whole sign-off was started again on it with fewer jobs
(``-j 6``, ``build/so_top_full_3``).

The second run (``signoff run signoff/l15_top.toml -j 6 --out build/so_top_full_3 -D
top_build=build/l15_top_r2`` with ``bank_abstract``, ``bank_gds`` and ``bank_report`` at bank_route_7's
signed-off run, from the same worktree) gave, for the groups that had reported at this record:

.. code-block:: text

   PASS  lock, size, design, structure, crossings, placement, equiv, rtl, bench, parasitics, grid,
         corners, coverage, macros, gatesim, power, constrained, exceptions, sdc (19 groups)
   OPEN  electrical   7 of 13 items passed, 664 s
   OPEN  slack        23 of 30 items passed, 667 s
   OPEN  clocks       5 of 10 items passed, 1536 s
         fail port_skew/func/SS/core_clk: 0.11754 ns (at most 0.05555), port[1].u_port.invalidate_valid_q$_SDFF_PN0_/CLK at 0.7113, mean 0.5938; 305 of 2452 port registers over
         fail slew/func/TT: 336.42 ps (at most 60), u_invalidate.credit_q[0]$_SDFF_PN0_/CLK; 69 of 5223 pins over
   OPEN  lvs          6 of 7 items passed, 1723 s
         fail shorts: 445 shorts: net19535 to tu6_req_addr[3], VDD to VSS to _00327_ to _00487_, net28506 to tu1_ret_data[52], net21038 to net37058, _01110_ to net32752 and 440 more
   OPEN  ir           2 of 4 items passed, 2248 s
         fail drop/VDD: 14.629 % (at most 1.5), 102 mV at clock_split_11233242 (431.838, 323.19)
         fail drop/VSS: 28.945 % (at most 1.5), 203 mV at wire32545 (296.622, 185.76)

Electrical and slack read as in the first run. Every OPEN item stands under a row of
``signoff/pending``. The VSS drop is seen for the first time, since the corrected bump file gives
its sources. Both worst drops lie on rails just above a row of banks, which the core's M5 straps
miss at the 1 um grid halo. The next layout has the 0.5 um halo, whose drop has not been computed.

The drc group checks the GDS in 532 windows. At this record 90 of them had been checked in 37
minutes, and the run ended with the session before drc, routing and the project groups reported.

The third run (``build/so_top_full_4``) repeated the second with ``-j 10``, from the same worktree
with the pending rows of commit bf96cf4. It ran every group in 79 minutes, and drc's windows took
the last 61 of them (about nine windows a minute):

.. code-block:: text

   OPEN  routing      4 of 35 items passed, 2782 s
         fail rules/Lef58EolKeepOut/M2: 1947 in .../routing/violations.txt: _00444_ and _21523_ at 304.830 49.518 um, ...
         fail rules/Short/M2: 679 in .../routing/violations.txt: _00193_ and ...
   OPEN  drc          3 of 22 items passed, 4767 s
         fail rule/M4.AUX.3: 336 of 'M4 may not bend' at (328.97, 39.96) in l15_top, ...
         fail rule/M6.W.2: 564 of 'Max. vertical width of M6 : 640nm' at (329.22, 40.24) in l15_top, ...
         note: the deck ran on 532 of the die's 2660 windows; --seed draws others
         note: 341728 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for l15_top: run once with --record, and commit it
   SIGNOFF FAIL l15_top (not signed off): 22 passed; failed: record; open: routing, ir, drc, lvs,
         slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every other group read as in the second run. The routing group counts 6,590 markers and 1,292
shorts, and the drc group 1,753 markers in 19 rules, most of them between x = 318 and 350 um and
y = 39 and 48 um, the patch in the middle of the south strip where the router left most of its
markers. So every group of the top has now run once on one layout, and each of its misses stands
under a row of ``signoff/pending``. The record item fails because the run was not made with
``--record``, which writes the top's row into ``runs/signoff.csv``.

A fourth run with ``--record`` (``build/so_top_full_5``, ``-j 12``) was started to write that row.
It was killed by the kernel's out-of-memory handler 32 minutes in, with 25.3 GB resident, when our
own flat clock, utilization and SLVT checks and the bank's sign-off ran beside it. So the top still
has no row in ``runs/signoff.csv``.

Not run or not met
==================

No ECO repair was run on this layout, so its setup, hold and slew misses are those of the routed
database. Our own flat checks were run on bank_route_6's final layout first and again with
bank_route_7's (``build/checks_top2b``), with the same top figures (flat setup -173.3 ps, hold
-49.3 ps, insertion 729.9 ps and skew 229.2 ps at SS). The scan shift through the final netlists
(``build/checks_top2s``) passed on the bank's four chains alone and on all 40 chains of the top,
44,239 flops in all.
