==================================================================
top_final_3: the next layout to GDS, and its full sign-off
==================================================================

This is top_route_5's detailed route (``build/l15_top_r3d``, frozen RTL) taken to its final
database and GDS with bank_route_8's views and GDS, and signed off in full with ``--record``.
Placement, tree and routing ran on bank_route_4's abstract, whose LEF bank_route_8's equals byte
for byte.

ECO
===

The first ECO run on this database (started at commit 7131fa2) wrote the routed database back
unchanged: the SDC sets a Tcl variable ``mode`` when it is read, and that overwrote the ECO's own
variable of the same name, so the script took its copy branch. The final stage then ran on that
copy. Its output was kept aside in ``build/l15_top_r3d_noeco``, and that is the layout signed off
below: the routed database with fill and extraction, and no ECO repair.

With the variable renamed (commit 2b61daf, which also makes extraction a stage of its own), the
repair ran on the extracted layout:

.. code-block:: text

   worst slack max -112.36
   worst slack min -32.68
   [INFO RSZ-0038] Inserted 88 buffers in 89 nets.
   [INFO RSZ-0051] Resized 281 instances: 4 up, 0 up match, 0 down, 277 VT
       final |       0 |     281 |        0 |      0 |     1 |    +0.0% |    0.005 | ...
   [INFO RSZ-0032] Inserted 1276 hold buffers.
   ECO: 2636 nets to route again

Setup was repaired almost wholly by changes of Vt, which keep every wire. The new buffers' nets had
no parasitics in that session (``EST-0027``, wire-load models), so their figures are estimates.
The 2,636 nets on new or moved cells went to the router with the 2,451 markers that the route
stage left. Its first round works over the whole die, took 81 minutes at eight threads (peak
26.2 GB), and left 12,332 markers:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    221      0    268      0     38      0     58      0
   EOL                  0      0    444      0    318      0    156      0     24      0     36      0      1
   Metal Spacing       54      0    644      0    490      0    186      0     45      0    111      0      3
   Recheck              0      0    263      0    167      0    110      0     35      0      3      0      2
   Short                0      1   1607     94   1257      8    825     26    217      2    171      1     49
   eolKeepOut           0      0   2190      0   1300      0    712      0     87      0    105      0      3
   [INFO DRT-0199]   Number of violations = 12332.

The run was stopped in the router's second round, since it could not have finished with time left
for a sign-off; its log is not kept in the repository. The hold buffers are the bulk of the change:
hold at global route was already -34.6 ps, and repairing it there, before detailed routing, would
leave the ECO with Vt changes and a few buffers. The ECO now has a mode ``TOP_ECO=vt`` that repairs setup by Vt changes alone and
routes nothing.

The Vt mode
-----------

In its session every net on a cell whose master changed lost its wires (681 nets, counted against
the routed database), so the mode writes its changes to ``eco_vt_swaps.txt`` and applies them to the
routed database in a session of its own (``flow/top/eco_apply.tcl``), which checks that each cell
keeps its layout size and that the wires on its nets keep their entries. Pin swaps, resizes,
buffering and cloning are skipped; a first try without those switches sized 4 cells up, one of
which overlapped its neighbour, and swapped the pins of one cell. The run (commit 131195a's flow,
``TOP_ECO=vt``, eight threads):

.. code-block:: text

   make -o build/l15_top_r3d/cts.odb -o build/l15_top_r3d/global_route.odb -o build/l15_top_r3d/route.odb \
     top-final TOP_BUILD=build/l15_top_r3d TOP_THREADS=8 TOP_ECO=vt TOP_BANK_LEF=build/bank_view_r8/l15_bank.lef \
     TOP_BANK_LIB=build/bank_view_r8/l15_bank_SS.lib TOP_BANK_GDS=build/bank_view_r8/final.gds

.. code-block:: text

   [INFO RSZ-0051] Resized 289 instances: 0 up, 0 up match, 0 down, 289 VT
   ECO: Vt pass 1, 0 cells that changed their layout set back
   ECO: after the Vt repair
   worst slack max -3.93
   worst slack min -32.68
   ECO apply: 289 of 289 changes of master applied, every wire kept

A count of the wire entries of every net in both final databases (a script outside the repository)
found the 53,800 nets equal to the layout without the ECO. The apply script was seen to fail on two
bad inputs, a change whose old master is not the cell's and a change to a cell of another size. Its
wire check was not seen to fail.

A sign-off run limited to ``slack``, ``electrical``, ``lvs`` and ``clocks`` on this final database
(``build/so_top_vt_1``, ``--only``, so no sign-off and no record) gives:

.. code-block:: text

   fail setup/func/SS: -0.003799 ns (at least 0), l2_cmd_data[60] to u_l2.buffer[1].u_buffer.count[1]$_SDFF_PN0_/D; 1 of 13565 endpoints miss
   fail hold/func/FF: -0.032678 ns (at least 0), ... 500 of 13546 endpoints miss
   fail slew/func/SS: 171 pins over; worst _38176_/A 0.4988 ns (at most 0.32)
   fail shorts: 114 shorts: VDD to VSS to _00475_ to _01023_, ...
   fail port_skew/func/SS/core_clk: 0.086 ns (at most 0.05555), ... 228 of 2452 port registers over
   SIGNOFF PARTIAL l15_top (not signed off): 0 passed; open: lvs, slack, clocks, electrical; ...

Output setup passes on this layout. Hold, slew and the router's faults are as without the ECO, and
are the next layout's work: hold repair at global route, before detailed routing.

Sign-off
========

``signoff run`` ran every group with ``--record`` on the layout without an ECO repair, alone on the
machine, in 1 h 56 min at ``-j 10``, from commit 2b61daf's tree (``build/so_top_full_6``):

.. code-block:: text

   signoff run signoff/l15_top.toml -j 10 --record --out build/so_top_full_6 \
     -D top_build=build/l15_top_r3d_noeco -D bank_abstract=build/bank_view_r8 \
     -D bank_gds=build/bank_view_r8/final.gds -D bank_report=build/so_bank_full_8r/report.json

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 693 s
   OPEN  slack        22 of 30 items passed, 697 s
   OPEN  clocks       5 of 10 items passed, 1753 s
   OPEN  lvs          6 of 7 items passed, 1813 s
   OPEN  ir           2 of 4 items passed, 1849 s
   OPEN  routing      4 of 33 items passed, 3903 s
   OPEN  drc          3 of 22 items passed, 6426 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l15_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed (lock, size, structure, crossings, design, placement, equiv, bench, rtl,
grid, parasitics, gatesim, corners, macros, coverage, power, mutants, exceptions, constrained, sdc,
levels, goals). Each open group stands under its row in ``signoff/pending`` with these figures, and
runs/signoff.csv holds the run's 18 figures for ``l15_top``. Against top_final_2 (top_full_4):

===========================  ==========================  ==========================
figure                       top_final_2 (top_full_4)    top_final_3 (top_full_6)
===========================  ==========================  ==========================
setup at SS                  -173.3 ps                   -97.0 ps
output setup at SS           -74.8 ps                    -112.5 ps
hold at FF                   -49.3 ps                    -32.7 ps
pins over the slew limit     197 at SS                   175 at SS
port skew at SS              117.5 ps                    86.0 ps
clock-pin slew at TT         336.4 ps                    227.0 ps
router markers               6,590                       2,087 and 319 shorts
DRC markers                  1,753 in 532 windows        1,324 in 569 windows
LVS shorts                   445                         114
IR drop, VDD and VSS         14.6% and 28.9%             1.794% and 1.706%
===========================  ==========================  ==========================

The IR drop fell with the banks' grid halo of 0.5 um, which lets the core's straps reach the rails
beside the banks; its worst points are now leaf clock buffers in the centre channel. One of the
114 LVS shorts joins VDD and VSS through two signal nets. The router's markers and the DRC
markers still gather in the middle of both strips: the south strip at x = 370 to 435 um and
y = 20 to 60 um, the north strip at x = 390 to 415 um and y = 338 to 350 um.

The worst setup path runs from the texture ports' invalidate accept into the invalidate fan-out's
bus address register, and the worst output path from that register to ``tu7_inv_addr[32]``, as on
top_final_2. The worst hold paths at FF are scan-in paths between the return crossbar's columns
(500 endpoints), and at SS and TT input paths from ``tu6_req_addr[1]`` and bank 6's ``inv_addr``.

The layout picture (``make top-layout-image`` on ``build/l15_top_r3d_noeco``):

.. image:: top_final_3.png
   :width: 100%

Own checks
==========

On ``build/l15_top_r3d_noeco`` (the signed-off layout) with bank_route_8's final layout, outside the
sign-off's run and after it, two threads (``build/checks_top3``):

.. code-block:: text

   make -k -o <the final files of both levels> check-clock check-flat-timing check-utilization check-slvt \
     check-keepout check-ir check-scan-shift BANK_BUILD=build/l15_bank_r8 TOP_BUILD=build/l15_top_r3d_noeco \
     CHECK_BUILD=build/checks_top3 CHECK_THREADS=2

.. code-block:: text

   FAIL clock_insertion_SS: 752.0 ps (at most 595 ps) at u_request_crossbar.column[7].u_column.unit_q[1]$_DFF_P_/CLK
   FAIL clock_skew_SS: 200.8 ps (at most 100 ps), from 551.2 ps at u_clock.relay[4].u_reset_relay.u_register/CLK to 752.0 ps at u_request_crossbar.column[7].u_column.unit_q[1]$_DFF_P_/CLK
   PASS clock_insertion_FF: 555.3 ps (at most 595 ps) at u_request_crossbar.column[7].u_column.unit_q[1]$_DFF_P_/CLK
   FAIL clock_skew_FF: 149.5 ps (at most 100 ps), from 405.7 ps at u_l2.buffer[0].u_buffer.entry[0].data_q[26]$_DFF_P_/CLK to 555.3 ps at u_request_crossbar.column[7].u_column.unit_q[1]$_DFF_P_/CLK
   FAIL flat_setup_func_SS: worst slack -97.0 ps at u_invalidate.bus_address_q[14]$_DFF_P_/D, total -9511.5 ps, 271 endpoints below 0
   FAIL flat_hold_func_FF: worst slack -37.4 ps at u_invalidate.entry_register[6].address_q[17]$_DFF_P_/D, total -3172.7 ps, 379 endpoints below 0
   PASS flat_setup_shift_SS: worst slack 832.3 ps at u_clkgen/rst_n, total 0.0 ps, 0 endpoints below 0
   FAIL flat_hold_shift_FF: worst slack -32.7 ps at u_return_crossbar.lane[2].u_column.data_q[7]$_DFF_P_/SI, total -1463.8 ps, 139 endpoints below 0
   PASS utilization_l15_bank: 53.5% with the macros (52% +/- 3)
   INFO utilization_l15_top: 68.8% with the macros: 66653 cells of 7692 um2 and 178353 um2 of macros over 270486 um2 of core; rows 8.3% full
   PASS slvt_l15_bank: 9.2% (at most 35%)
   PASS slvt_l15_top: 1.8% (at most 35%): 922 SLVT, 13070 LVT, 37157 RVT of 51149 cells
   PASS keepout_cells: no cell in (3.064, 3.064) to (41.064, 35.064) um
   PASS keepout_shapes: 53782 routed signal nets, and in (3.064, 3.064) to (41.064, 35.064) um only the nets of the generator's pins have shapes on M1 to M7 (27)
   PASS ir_VDDCG: 0.144% (at most 1.50%), 1.010 mV at 3.0 mA from 3 source points
   PASS ir_VSSCG: 0.055% (at most 1.50%), 0.385 mV at 3.0 mA from 3 source points
   PASS scan_chain_0 ... scan_chain_3 (the bank alone): 1219, 1219, 1219 and 1220 flops shifted through
   PASS scan_chain_0 ... scan_chain_39 (the top with the banks): 40 of 40 chains
   PASS scan_coverage: 44239 of 44239 flops on the chains, 0 of them without a scan input

Flat setup equals the sign-off's setup at the top (-97.0 ps), since the worst paths lie in the top.
Flat insertion at SS is 22 ps later than on top_final_2 (729.9 ps) and skew 28 ps smaller: the
latest sinks are now the request crossbar's registers, and the earliest the reset relays'. The
trunk, 499 ps to bank 0's clock pin at the route estimate against the plan's 330 ps, is where the
insertion limit is to be met. The flat checks were not run on the Vt ECO's layout.
