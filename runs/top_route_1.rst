=====================================================
top_route_1: the top's global route on the bank view
=====================================================

The tree of top_cts_2 was taken through ``flow/top/global_route.tcl`` with ``make top-global-route
TOP_THREADS=8``, with the banks on their routing view (``flow/top/bank_routing_view.tcl``, see
top_place_9). The route used the platform's 25% layer adjustment and 30 congestion rounds at
first. Each round then took about 2.5 minutes, and after 13 rounds the run was stopped. A trial on
the same tree at 10% and ten rounds ended with 349 overflowing edges, so the stage now runs so:

.. code-block:: text

   M2             2573878        942682           36.62%             1 /  0 /  4
   M4             2363825        755177           31.95%             2 /  0 / 159
   M6             1852551        263446           14.22%             2 /  0 / 186
   M7             4905925        457676            9.33%             0 /  0 /  0
   Total         17258954       3091953           17.92%             5 /  0 / 349
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_north_clk
   [INFO GRT-0303] Global routing runtime = 00:20:43

M7 now carries 9.3% of its resources, against 1.4% in top_place_9, and M3 and M5 are free of
overflow. The router took the double-width rule off the north spine and one clock gate's root net
to reduce congestion, so the north spine is routed at single width.

Timing on the global-route estimate is far from the tree stage's placement estimate (-19.5 ps):

.. code-block:: text

   tns max -42049.37
   wns max -394.16
   worst slack min -148.51
   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% | -301.619 | -41754.9 | -38245.9 | 434 | u_bank4/ret_grant[5]

The worst paths run from a bank's ``ret_slot`` register through the return arbiters in the middle
of the south strip and back to the same bank's ``ret_grant`` in one cycle. For bank 4, in the
north-west corner, that is about 1 mm of wire there and back, which no placement closes at 1.111 ns:
the loop needs a register, which is an RTL change at both levels (``signoff/pending``,
top_return_grant_loop). A first ``repair_timing`` at global route made no progress in 15 minutes on
the 434 failing endpoints, since each move reroutes its nets. With slew and load repair alone, the
incremental route that follows it had not ended after 47 minutes on one thread, and that run was
stopped too. The stage now writes the global route without any repair, and every repair is left to
the ECO on extracted parasitics.

The worst path, on the global-route estimate at SS:

.. code-block:: text

   22.2    2.4  506.5 ^ u_bank4/clk (l15_bank)
   19.9  439.9  946.4 v u_bank4/ret_slot[5] (l15_bank)
  615.8  205.0 1309.4 v place25596/A (BUFx12f_ASAP7_75t_SL)
   42.4   17.0 1600.9 ^ _24463_/Y (INVx4_ASAP7_75t_SL)
 1054.3  350.5 2007.0 ^ u_bank4/ret_grant[5] (l15_bank)

The bank pin is reached at 506 ps, its ``ret_slot`` leaves 440 ps later, and the top's wires and
arbiter take 1,060 ps. The last leg is a repair buffer driving the bank pin over the whole crossing
with 1,054 ps of slew: the timing repair at placement had removed that pin's buffer, as it did 21 of
the 4,293 pin buffers and 2 of the 1,194 crossing buffers. Since the resizer does not repair a net
on a bank pin, those buffers must be kept (``repair_timing -skip_buffer_removal`` or dont_touch) in
the next pass.

.. image:: top_route_1_congestion.png
   :width: 100%

The congestion map after global routing (``make top-congestion-image``). M7 now carries the
crossings over the banks. The tiles of column channel 1 on M3 and M5 read over 100% here because a
20 um tile there also covers the banks' edges, where these layers are obstructed, while the router's
own report above has no overflow on M3 or M5.

Left unchecked
==============

The hold misses (-148.5 ps at FF) were not read before the runs were stopped.
