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
