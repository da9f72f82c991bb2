=====================================================================
top_route_5: repeated leaf splits and the bank's miss entry repaired
=====================================================================

This pass is top_route_4's r3c flow with the two later changes of the tree and placement stages:
the placement stage repairs the slew of ``bank_miss_entry[2]`` (held constant in the SDC, so the
resizer had left it alone), and the tree stage repeats its split of long leaf clock wires until no
wire of the register tree is longer than 100 um. It is the frozen RTL's netlist, placed from the
floorplan on bank_route_4's abstract in ``build/l15_top_r3d``. The global route ran with four
threads:

.. code-block:: text

   make -o build/l15_top_r3d/cts.odb top-global-route TOP_BUILD=build/l15_top_r3d TOP_THREADS=4 \
     TOP_BANK_LEF=build/bank_view_r4/l15_bank.lef TOP_BANK_LIB=build/bank_view_r4/l15_bank_SS.lib \
     TOP_BANK_GDS=build/bank_view_r4/final.gds

Results
=======

=============================  ================  ================  ================
figure                         top_route_3       top_route_4 (r3c)  top_route_5 (r3d)
=============================  ================  ================  ================
setup WNS at SS, tree stage    n/a               n/a               +5.2 ps
hold WNS at FF, tree stage     n/a               n/a               +14.9 ps
leaf-wire splits               104               104               210
setup WNS at SS, global route  -167.0 ps         -129.5 ps         -135.6 ps
setup TNS at SS, global route  -24.7 ns          -10.6 ns          -9.9 ns
hold WNS at FF, global route   -62.7 ps          -65.5 ps          -34.6 ps
overflowing edges              127               48                44
of them on M2, M4, M6          0, 32, 95         2, 17, 29         7, 13, 24
wire length                    1,852,037 um      1,906,380 um      1,904,770 um
pins over their slew limit     n/a               n/a               121
=============================  ================  ================  ================

The droop register's path is gone from the worst list. The remaining overflow lies on M4 and M6 in the centre
channel west of the middle column channel, and on M4 in the middle of both strips
(``runs/top_route_5_congestion.png``). The global route ran its congestion rounds four times (about
50 minutes), and in them it took the double-width rule off four clock nets to relieve congestion,
among them the north spine:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: leaf_root_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_north_clk

Worst paths
===========

The worst path runs from bank 0's miss valid into the match logic of the first L2 request buffer,
over four wire buffers across the south strip, with 225 ps of slew on the longest wire:

.. code-block:: text

                  22.7    2.6  499.2 ^ u_bank0/clk (l15_bank)
       1    4.1   23.5  444.1  943.3 v u_bank0/miss_valid (l15_bank)
                 225.4   74.8 1243.7 v wire30285/A (BUFx16f_ASAP7_75t_SL)
                              1860.9   data arrival time
                              -135.6   slack (VIOLATED)

The next are the invalidate bus registers into unit 7's output ports (-133.8 ps), which are
clocked behind the bus gate at 704 ps, and the texture ports' request addresses into their bank
hash (-111.3 ps at port 0). Bank 0's clock pin is reached at 499 ps, of which the feed from the
mux to the common point takes 290 ps in five segments of about 54 ps each. The clock plan
(doc/top_floorplan.rst, Clock plan) gives the whole trunk 330 ps, so the feed is the first place
to look for the flat insertion limit of 595 ps. The hold misses at global route are left to the
ECO, as every repair is.

The 121 pins over their slew limit are inputs on nets that the global route's estimate gives long
wires, the worst 547 ps against 320 ps, and one clock gate's scan enable (``SE`` of the invalidate
entry gate clone).

Detailed route
==============

The database went on to detailed route with eight threads (``TOP_DRT_ITERS=1``,
``TOP_ANTENNA_ROUNDS=0``, two router rounds as in top_final_2), at a lower priority beside the top's
sign-off run for its first 40 minutes:

.. code-block:: text

   make -o build/l15_top_r3d/cts.odb -o build/l15_top_r3d/global_route.odb top-route \
     TOP_BUILD=build/l15_top_r3d TOP_THREADS=8 TOP_DRT_ITERS=1 TOP_ANTENNA_ROUNDS=0 ...

It took 3 h 29 min and peaked at 22.9 GB. The first round left 20,970 markers (top_final_2:
27,860), and the second 2,451 (top_final_2: 6,936), with no antenna violation:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     54      0     45      0     17      0      5
   EOL                  0    124      0     33      0     58      0      9      0     12      0
   Metal Spacing        5     41      0    125      0    109      0     31      0     84      0
   Recheck              4    174      0    126      0     16      0      0      0      0      0
   Short                0     80      6    136      1    118      0      4      0     22      0
   eolKeepOut           0    555      0    130      0    270      0     30      0     27      0

M2 holds 974 of them, against 3,458. They still gather in the middle of both strips: 1,309 lie
between x = 300 and 450 um in the south strip below y = 100 um, and 576 between x = 350 and 450 um
in the north strip. Routed wire length is 1,785,277 um, of which 387,440 um on M2 (top_final_2:
509,648 um).

Not run
=======

The ECO stage now repairs on the extracted wires and routes the changed nets together with the
remaining markers. It was started on this database with bank_route_8's views (its LEF is
bank_route_4's byte for byte), holding the earlier stages:

.. code-block:: text

   make -o build/l15_top_r3d/cts.odb -o build/l15_top_r3d/global_route.odb -o build/l15_top_r3d/route.odb \
     top-final TOP_BUILD=build/l15_top_r3d TOP_THREADS=8 TOP_BANK_LEF=build/bank_view_r8/l15_bank.lef ...

Before its repair the extracted layout reads:

.. code-block:: text

   worst slack max -112.36
   worst slack min -32.68
   tns max -10039.00

The repair, its route, the final stage and a sign-off had not finished when this record was
written.

The ECO's outcome, the final stage and the sign-off of this layout are in runs/top_final_3.rst.
