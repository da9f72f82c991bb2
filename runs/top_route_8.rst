===============================================================
top_route_8: global route of the rebuilt tree on top_place_13
===============================================================

This is the new layout's global route: top_place_13's placement (target density 0.35), top_cts_9's
tree (a pair of buffers at every split, sixteen register trees) and the new global-route stage, in
``build/l15_top_r6`` with four threads. The figures here are those of the route of every net, before
its repair, which was stopped after 25 minutes without progress.

The trunk alone routed in 8 s on M6 and M7, at most 4% of each trunk net's guides on M4 and M5.
The east feed of the north strip's register trees, which carries no rule and is only reported, took
M4 for 220 um of its run along the strip, and is to be checked on the routed layout. The
route of every net took 1 h 23 min, three times top_route_7's on the denser placement, and ended
with more overflow, most of it on M6:

.. code-block:: text

   M2             1851844        678557           36.64%             2 /  0 / 16
   M4             3017357        983520           32.60%             3 /  0 / 33
   M6             2382015        335567           14.09%             4 /  0 / 201
   M7             5436668        459505            8.45%             0 /  1 /  9
   [INFO GRT-0303] Global routing runtime = 01:22:41
   wns max -180.17
   worst slack min -58.78

Its congestion rounds took the rule off 20 nets one after another, seven trunk nets and thirteen root
nets of the register and gate trees, which carry the tree builder's own rule. The congestion report
puts 87 of the 165 units of overflow in the centre channel between x = 300 and 400 um, where bank 5's
pins face the channel and the north spine runs west from the common point, and 69 more in the same
columns just south of it, at the edge of bank 1 and column channel 1.

=================================  ==============  ==============  ==============
figure, every net routed           top_route_5     top_route_7     top_route_8
=================================  ==============  ==============  ==============
placement                          density 0.55    density 0.55    density 0.35
overflowing edges                  44              83              259
of them on M2, M4, M6              7, 13, 24       2, 6, 66        16, 33, 201
setup WNS at SS, before repair     -135.6 ps       -324.6 ps       -180.2 ps
hold WNS at FF, before repair      -34.6 ps        -33.4 ps        -58.8 ps
route time                         about 50 min    34 min          1 h 23 min
=================================  ==============  ==============  ==============

top_route_5's figures are after its repair-free stage, the others before the stage's repair. The
trunk's own rule and guides are restored after the route for the detailed router either way. A
second run routed the trunk's nets at the default rule in the route of every net
(``build/l15_top_r6b``): it took 1 h 14 min and left 557 overflowing edges (M2 331, M6 185, M4 30,
M7 11), with -415.9 ps of setup and -111.2 ps of hold on the estimate, so the trunk keeps its rule
there. Detailed routing waits for a global route without overflow.

Repair
======

The repair's first step, slew repair on the route estimate, printed no progress line in 25 minutes.
A stack sample of the running tool showed why: every repeater that the resizer adds has its wire
parasitics brought up to date by routing the changed nets again, and each such route rebuilds the
whole grid's usage:

.. code-block:: text

   #4  grt::Graph2D::rebuildUsedGrids()
   #5  grt::FastRouteCore::run()
   #7  grt::GlobalRouter::updateDirtyRoutes(bool)
   #8  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   #9  rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   #10 rsz::RepairDesign::makeRepeater(...)

The run was stopped. The stage now writes the route's parasitics to a SPEF and reads it back for
the repair, as the ECO reads the extracted ones, inside one incremental route that takes every net
the repair and the legalizer changed. That version has not run on a global route yet. On top_cts_9's
database with the placement estimate, the same steps kept the slacks exactly (setup +5.60 ps, hold
-13.66 ps before and after reading the SPEF back), and hold repair then took 21 s for 303 buffers,
leaving +15.01 ps. The estimate writes one SPEF a corner, ``NAME_SS.spef`` and ``NAME_FF.spef``.

