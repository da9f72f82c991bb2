==================================================================
top_route_2: the top with the grant register, through global route
==================================================================

This pass rebuilds the top from synthesis on the RTL with the return grant's register (commit
e209d7a), on bank_route_4's abstract as before, with timing repair no longer allowed to remove
buffers. It ran in ``build/l15_top_r2`` with four threads:

.. code-block:: text

   make top-place TOP_BUILD=build/l15_top_r2 TOP_THREADS=4 TOP_BANK_LEF=... TOP_BANK_LIB=... TOP_BANK_GDS=...
   make top-global-route TOP_BUILD=build/l15_top_r2 TOP_THREADS=4 ...

It was judged at global route and not taken further in this pass, since the detailed route of the
top takes about 90 minutes a round at eight threads (top_final_1).

Placement and tree
==================

With the grant register the return loop is gone from the worst paths, and placement meets timing
on its estimate with margin. Every bank pin buffer and crossing buffer was kept. Six D pins of the
miss buffers are still over their slew limit after placement, all on ``bank_miss_entry[2]``, which
a pin buffer drives to both entries of buffer 0 and buffer 3 (698 ps at SS), and were not looked
into further.

=============================================  ====================  ====================
figure                                         top_place_9, cts_2    top_place_10, cts_3
=============================================  ====================  ====================
cells synthesized                              27,917                27,955
bank pin buffers / crossing buffers            4,293 / 1,194         4,246 / 1,217
setup WNS / TNS at SS, placed                  -23.8 / -108.5 ps     +23.2 ps / 0
slew pins after placement                      not counted           6
setup WNS at SS after the tree                 -19.5 ps              +4.6 ps
hold WNS at FF after the tree                  +14.6 ps              +14.9 ps
hold buffers                                   7,483                 6,369
bank clock pins at SS                          345 to 351 ps         about 347 ps
design area                                    186,063 um2           185,955 um2 (75%)
=============================================  ====================  ====================

Global route
============

.. code-block:: text

   M2             2574041        918341           35.68%             0 /  0 /  0
   M4             2363825        757652           32.05%             1 /  0 / 373
   M6             1852551        246277           13.29%             1 /  0 /  2
   M7             4905925        439282            8.95%             0 /  0 /  0
   Total         17259117       3033114           17.57%             2 /  0 / 375
   tns max -72882.09
   wns max -275.28
   worst slack min -145.39

Overflow moved from M6 to M4 (375 edges against 349 in top_route_1). The 127 worst setup paths now
run from texture request inputs into the ports' bank hash (``tu0_req_addr[11]`` to
``port[0].u_port.head_bank_q[2]``, -275.3 ps), and the worst hold paths from the return crossbar
to texture outputs (``tu4_ret_data[15]``, -145.4 ps). Neither is a logic path that placement
missed. The port budgets count from the register that the sign-off's ``at_mean_arrival`` picks
when the SDC is read, and at this stage that is ``u_clock.droop_sample``. That register is moved
beside the generator at placement, far from the register tree's clusters, and on the global-route
estimate its leaf wire has 648 ps of slew and 215 ps of delay:

.. code-block:: text

     6   70.0   17.4   21.8  577.0 ^ clkbuf_4_4_0_leaf_root_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
               648.4  215.5  792.5 ^ clkbuf_leaf_168_leaf_root_clk_regs/A (BUFx8_ASAP7_75t_SL)
                62.5    6.8  872.2 ^ u_clock.droop_sample$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      450.0 1322.2 v input external delay
   ...
                13.6    0.8 1683.2 ^ port[0].u_port.head_bank_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

So the reference stands at 872 ps while the port register is clocked at 572 ps, and that 300 ps
difference is the whole miss, at setup on inputs and at hold on outputs. The tree stage already
showed that leaf at 328 ps of slew against 320. The next pass needs a leaf buffer of its own beside
the droop register (and the lock synchronizer), and the flow's stages should read the SDC after the
parasitics, so that the reference is chosen on the same estimate that is timed.

.. image:: top_route_2_congestion.png
   :width: 100%

The congestion map (``make top-congestion-image TOP_BUILD=build/l15_top_r2``). As in top_route_1,
the tiles of the middle column channel on M3 and M5 read high because a tile there also covers the
banks' obstructed edges, while the router's report has no overflow on those layers.

Second try: split clock wires, the SDC read on the estimate (top_route_3)
=========================================================================

``cts.tcl`` now puts a ``BUFx12f`` midway on every clock wire of the register tree that runs
further than 100 um (117 of them; ``repair_clock_nets`` cannot do it, since it stops on the
trunk's dont_touch nets), and ``global_route.tcl`` reads the SDC again after the global-route
estimate, so that the port budgets count from a register chosen on that estimate. The tree stage
and the global route ran again on top_place_10 (``top_cts_4``, ``top_route_3``):

.. code-block:: text

   M4             2363825        754744           31.93%             1 /  0 / 32
   M6             1852551        251226           13.56%             2 /  0 / 95
   tns max -24729.21
   wns max -167.01
   worst slack min -62.66

==========================================  ==================  ==================
figure                                      top_route_2         top_route_3
==========================================  ==================  ==================
setup WNS / TNS at SS, global route         -275.3 / -72,882    -167.0 / -24,729
hold WNS at FF, global route                -145.4 ps           -62.7 ps
overflowing edges                           375 (M4 373)        127 (M4 32, M6 95)
setup WNS after the tree                    +4.6 ps             +4.3 ps
hold buffers                                6,369               6,448
==========================================  ==================  ==================

The port paths are gone from the worst list. The worst are now the slot requests of bank 4 (the
north-west corner) into the return arbiters, half of the old loop in one cycle:

.. code-block:: text

                22.4    2.4  508.9 ^ u_bank4/clk (l15_bank)
     1    1.8   17.0  404.8  913.6 v u_bank4/ret_unit[0] (l15_bank)
               301.9  100.4 1241.4 v wire29748/A (BUFx16f_ASAP7_75t_SL)

The north spine reaches bank 4 at 509 ps on this estimate, against about 347 ps at the tree
stage, and the bank's own clock-to-output is 405 ps, so the path has spent 914 ps before it
leaves the bank. A faster north spine (the router again took its double-width rule off) and a
shorter clock-to-output in the bank are the next things to look at, together with the hold misses
from the arbiters into the invalidate fan-out (-62.7 ps), which were not read further.

Not run
=======

Detailed route, extraction, the ECO and the sign-off were not run on this pass. The hold misses
were read only as far as the worst path above.
