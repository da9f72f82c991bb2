==========================================================
top_final_1: the first routed top, extracted, to GDS
==========================================================

This is top_route_1's global route (RTL before the freeze, commit 1e3f131, on bank_route_4's
abstract) taken through detailed route, extraction and GDS with eight threads:

.. code-block:: text

   make -o build/l15_top/global_route.odb top-final TOP_THREADS=8 TOP_DRT_ITERS=1 TOP_ANTENNA_ROUNDS=0 \
        TOP_BANK_LEF=build/bank_view_r4/l15_bank.lef TOP_BANK_LIB=build/bank_view_r4/l15_bank_SS.lib \
        TOP_BANK_GDS=build/bank_view_r4/final.gds

``-o`` keeps make from synthesizing the top again on the frozen RTL, which this layout does not
carry. The route's rounds count from 0, so ``TOP_DRT_ITERS=1`` gives two. A first start with five
rounds and one antenna round was stopped after its round 0, which took 91 minutes with 29,556
violations, because it could not end in the time left. No ECO repair was run (``TOP_ECO`` unset), so
the ECO stage only extracts.

Detailed route
==============

Two rounds took 3 hours 12 minutes and left 7,592 violations, most of them on M2 to M4 where the
global route overflowed:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    133      0     49      0     11      0     27      0
   EOL                  0    543      0    164      0    144      0      8      0      4      0      3
   Metal Spacing       41    230      0    391      0    241      0     19      0     91      0      4
   Short                0    736     32    480      1    282      0      9      0    258      0     16
   eolKeepOut           0   2109      0    539      0    618      0     39      0     30      0      9
   [INFO DRT-0199]   Number of violations = 7592.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1778348 um.

Extracted timing
================

On the extracted route at SS and FF (``eco.log``), against -394 ps and -148.5 ps on top_route_1's
global-route estimate:

.. code-block:: text

   worst slack max -411.54
   worst slack min -126.55
   tns max -57409.40

The worst setup paths are still the return grant's one-cycle loop, which the frozen RTL registers.
Of the 468 pins over their slew limit, the worst are the miss buffers' D pins on
``bank_miss_entry[2]`` (917 ps), a bank output that is constant with ``FILL_ENTRIES`` at 4, so the
resizer never buffers its long wire, and register-tree leaf wires of up to 783 ps, which the split
clock wires of top_cts_4 address.

The GDS (157.8 MB) has no orphan cells. The layout picture (``make top-layout-image``):

.. image:: top_final_1.png
   :width: 100%

Own checks
==========

On ``final.odb`` with bank_route_4 (``build/checks_top1``): the SLVT share is 1.7% at the top and
9.4% in the bank, the generator rail drops 0.144% on VDDCG and 0.055% on VSSCG, and the top is 74.6%
used with its macros. The keep-out check stopped on the first routed wires, since the wire decoder's
patch boxes cannot be read from Tcl. It now reads each wire shape by shape and passes (56,097 routed
signal nets, only the generator's own 27 shapes in the keep-out). Its failing run on a bad input
was made before this change and was not repeated on a routed database.

The flat clock check (both final netlists, each SPEF, one corner a session) reaches all 44,167
clock sinks, 56 of them SRAM clock pins, and misses both limits widely:

.. code-block:: text

   FAIL clock_insertion_SS: 872.3 ps (at most 595 ps) at u_invalidate.credit_q[7]$_SDFF_PN0_/CLK
   FAIL clock_skew_SS: 313.6 ps (at most 100 ps), from 558.7 ps at u_command.bank_command_q[0]$_SDFF_PN0_/CLK to 872.3 ps at u_invalidate.credit_q[7]$_SDFF_PN0_/CLK
   FAIL clock_insertion_FF: 678.1 ps (at most 595 ps) at u_invalidate.credit_q[7]$_SDFF_PN0_/CLK
   FAIL clock_skew_FF: 279.9 ps (at most 100 ps)

The latest sinks hang on the register-tree leaves whose wires top_cts_4 now splits. Flat setup at
SS in the functional mode:

.. code-block:: text

   FAIL flat_setup_func_SS: worst slack -555.7 ps at u_bank4/u_boundary.ret_grant_q[5]$_SDFF_PN0_/D, total -55165.8 ps, 572 endpoints below 0

Flat timing sees the return loop 144 ps worse than the top's run on the bank's Liberty view
(-411.5 ps), since it follows the bank's own clock tree and boundary registers. Flat hold at FF in
the functional mode misses by 126.6 ps at the same scan-in pin as the sign-off's run, and shift
setup at SS passes:

.. code-block:: text

   FAIL flat_hold_func_FF: worst slack -126.6 ps at u_request_crossbar.column[7].u_column.unit_q[0]$_DFF_P_/SI, total -21918.2 ps, 1120 endpoints below 0
   PASS flat_setup_shift_SS: worst slack 832.1 ps at u_clkgen/rst_n, total 0.0 ps, 0 endpoints below 0

Shift hold at FF misses by the same 126.6 ps, at the same pin:

.. code-block:: text

   FAIL flat_hold_shift_FF: worst slack -126.6 ps at u_request_crossbar.column[7].u_column.unit_q[0]$_DFF_P_/SI, total -9909.6 ps, 517 endpoints below 0

Sign-off run
============

``signoff run signoff/l15_top.toml -j 8 --out build/so_top_full_1`` with ``-D bank_abstract``,
``bank_gds`` and ``bank_report`` pointing at bank_route_4, from a worktree at commit 1e3f131 so that
the RTL matches this layout. At this record 14 groups had passed (lock, size, design, placement,
equiv, rtl, grid, bench, parasitics, corners, macros, coverage, power and gatesim), and
four had failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 119 s
   FAIL  crossings    5 of 6 items passed, 394 s
   FAIL  electrical   7 of 13 items passed, 729 s
   FAIL  slack        15 of 30 items passed, 732 s
         fail setup/func/SS: -0.41154 ns (at least 0), u_bank4/ret_slot[5] to u_bank4/ret_grant[5]; 467 of 13563 endpoints miss
         fail hold/func/FF: -0.12655 ns (at least 0), u_request_crossbar.column[3].u_column.unit_q[1]$_DFF_P_/QN to u_request_crossbar.column[7].u_column.unit_q[0]$_DFF_P_/SI; 943 of 13544 endpoints miss

The structure miss is 18 command bits (``l2_cmd_data[59:42]``) that no command reads, and the
crossings miss is scan data into the banks' chains in the functional mode. Both are now listed with
their reasons in ``signoff/l15_top.toml``.

Later in the same run, mutants, exceptions, constrained and sdc passed (23 groups reported in all,
16 passing), and ir, clocks and lvs failed:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 1706 s
         fail drop/VDD: 6.1987 % (at most 1.5), 43.4 mV at wire33781 (3.726, 323.19)
         error drop/VSS: power.sources: ['M9', 755.024, 45.0] lies on no wire of VSS
   FAIL  clocks       5 of 10 items passed, 1894 s
         fail port_skew/func/SS/core_clk: 0.19335 ns (at most 0.05555), u_return_crossbar.lane[2].u_column.data_q[38]$_DFF_P_/CLK at 0.8373, mean 0.644; 875 of 2453 port registers over
         fail slew/func/TT: 656.71 ps (at most 60), u_request_crossbar.column[0].u_column.unit_q[2]$_DFF_P_/CLK; 43 of 5223 pins over
   FAIL  lvs          6 of 7 items passed, 2074 s
         fail shorts: 529 shorts: VDD to VSS to _00408_ to _00798_, net29111 to tu4_inv_valid, _05531_ to net24463, net26392 to net32166, _06136_ to net30409 and 524 more

The run was stopped 47 minutes in, before drc, routing and layout had reported, so this run is
not a complete sign-off of the top. The causes found in what it did report:

- The VSS source off every strap is a stale generated file. ``signoff/l15_top_bumps.toml`` still
  held the stand-in outline's bumps (762 um wide), 36 of whose points lie past this die's east edge
  (750.5 um). It is now written again from the built grid, and ``make signoff`` compares it with
  the grid (``make top-bumps-check``, which fails on the old file).
- The 6.2% drop lies on the first VDD rail above each row of banks (y = 323.19 um in the north
  strip). The core's M5 straps stop at the banks' 1 um power-grid halo, just short of that rail,
  so it is fed only from the column channels, up to 178 um away. With a halo of 0.5 um the straps
  reach the rail and get vias on it (seen on a trial grid, ``build/top_pdn3``). That change is for
  the next top layout.
- The clock-pin slew of 656.7 ps at TT and the pulse-width misses are at one register-tree leaf
  of the request crossbar. This layout predates top_cts_4, which splits register-tree clock wires
  over 100 um. Whether that covers this leaf was not checked on this database.
- Port skew (193 ps against 55.5 ps) is the spread of the port registers' clock arrivals (mean
  0.644 ns at SS, latest 0.837 ns). The tree builder balances the register tree as a whole and
  does nothing to hold the port registers near their mean.
- The 529 shorts come with the 7,592 violations that detailed routing left.
