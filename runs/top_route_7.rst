=========================================================
top_route_7: the trunk routed first, and repair at route
=========================================================

This run took top_cts_8's tree (top_route_5's placement, ``build/l15_top_r4c``) through the new
``flow/top/global_route.tcl`` with four threads. The stage first routes the trunk alone, with every
other net held back as special, keeps its guides and rule for the detailed router, then routes every
net, repairs on the global-route estimate and routes again what changed.

The trunk alone routed in 9 s. Its 26 nets lay on M6 and M7 but for their pin stacks, and every
trunk net kept its rule:

.. code-block:: text

   trunk net trunk_feed_1_clk     rule trunk guides M1 1.1, M2 1.1, M3 1.1, M4 1.1, M5 1.1, M6 154.5, M7 1.1
   trunk net trunk_feed_3_clk     rule trunk guides M6 2.9, M7 139.1, M5 1.7, M4 1.7, M3 1.7, M2 1.7, M1 1.7
   trunk net trunk_north_clk      rule trunk guides M1 1.7, M2 1.7, M3 1.7, M4 1.7, M5 1.7, M6 191.5, M7 1.1

The check was seen to fail on top_route_5's global route, whose feed lay 97% on M4 and M5. The
route of every net then took 34 min and ended with overflow, and in its congestion rounds it took
the rule off the north spine again, which the restored guides and rule undo for the detailed router:

.. code-block:: text

   M2             1851578        709617           38.32%             1 /  0 /  2
   M4             3017357        945417           31.33%             1 /  0 /  6
   M6             2382015        307158           12.89%             4 /  0 / 66
   M7             5436668        440802            8.11%             0 /  1 /  9
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_north_clk
   wns max -324.58
   worst slack min -33.36

The repair then made no progress in 17 minutes on its first step, slew repair, with the incremental
route open over it, and the run was stopped. The stage now follows the platform flow's order, in
which the resizer routes the nets it changes itself and the incremental route is opened only around
each legalization; on top_route_8 the slew repair again showed no progress in its first minutes, so
the time lies in the repair on the route estimate itself, and that is open. The path behind the -324.6 ps of setup on the estimate was not reported before the
stop; top_route_8 reports it on top_place_13's placement.
