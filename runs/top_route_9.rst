=======================================================================
top_route_9 to 11: the centre channel's overflow and a route without it
=======================================================================

top_route_8 left 259 overflowing edges, 201 of them on M6 in the centre channel between x = 300 and
400 um. These runs found the cause in the placement, not in the trunk, and ended with a global route
without overflow (top_route_11). Each ran in its own folder under ``build/`` with four threads, from
top_place_13's power grid and synthesis, with bank_route_8's views.

Cause
=====

The congestion report of top_route_8 and of the first rerun (top_route_9) puts the overflow in a
stripe 5 um wide at x = 305 to 310 um, from y = 192 to 222 um, across the centre channel at bank 1's
and bank 5's pins. Tracing bank 5's return data from its pins showed why. Its pins drove buffers
named ``place*`` at (305 to 314, 208) um, which drove repeaters along the bottom of the centre channel
at x = 310 to 355 um and on down column channel 1 to the return crossbar's column multiplexers at
x = 405 to 448 um in the south strip. No pin or crossing buffer was on those nets:

.. code-block:: text

   place30572(313,208) <- u_bank5(208,211) ->  wire37609(355,200)
   place30671(308,208) <- u_bank5(208,211) ->  place30670(380,72)
   place30792(302,208) -> wire37515(345,200) -> place30791(386,133) -> _33798_(412,48) ...

The ``place*`` buffers come from the global placer's timing-driven rounds, which keep the buffers
they insert (``keep resizer changes at: 1``, 18,671 cells created in top_place_13). They sat beside
the bank pins before the placement stage ran, so its pin and crossing buffers saw those nets as
local and left them alone. The resizer's later repeaters then followed the straight line from the
pin to the multiplexers, and those that fell over bank 1 were legalized sideways into column channel
1 (about 610 repair cells there in the south row's height and 280 in the north row's).

Changes
=======

=====================  ===================================================================
run                    change against the one before
=====================  ===================================================================
top_place_14           a repair cell over a bank is moved to the bank's nearer long edge
                       before legalization
top_place_15, 16       outer edge for cells whose nets reach past it; 15 also closes the
                       column channels to placement until the tree; both stopped after
                       placement when the cause above was found
top_place_17           the placer's timing-driven rounds keep no buffers
                       (``-keep_resize_below_overflow 0``), outer-edge rule
top_place_18           top_place_17 with the column channels closed until the tree
top_route_11           top_cts_11 (from top_place_17) with the register and gate trees'
                       upper nets free to use M4 and M5 in the route of every net, and
                       30 congestion rounds
=====================  ===================================================================

The global-route stage's repair also sets the parasitics estimator back to placement before it reads
the route's SPEF. In top_route_9 the repair still sat in the router, as a stack sample showed:

.. code-block:: text

   #4  grt::GlobalRouter::updateDirtyRoutes(bool) ()
   #5  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*) ()
   #6  rsz::Resizer::resizeToTargetSlew(sta::Pin const*) ()
   #7  rsz::RepairDesign::makeRepeater(...)

With the estimator on placement, slew repair took under a minute (412 buffers on 246 nets,
top_route_10) and the stage ran to its end in 25 minutes (top_route_11).

Results
=======

=================================  ================  ================  ================  ================
figure                             top_route_9       top_route_10      top_route_10b     top_route_11
=================================  ================  ================  ================  ================
placement                          top_place_14      top_place_17      top_place_18      top_place_17
setup WNS at placement             +13.4 ps          -68.2 ps          -70.8 ps          -68.2 ps
bank pin and crossing buffers      4,104, 1,150      4,516, 1,791      4,383, 1,845      4,516, 1,791
setup and hold after the tree      +5.1, -8.8        -52.8, +15.0      -100.7, +14.9     -52.8, +15.0
route of every net                 40 min 48 s       7 min 55 s        15 min 11 s       4 min 18 s
overflowing edges                  246               47                62                0
of them on M2, M4, M6, M7          17, 25, 191,      0, 0, 38, 9       0, 0, 53, 9       none
                                   13
setup and hold before repair       -227.2, -67.0     -207.6, -55.1     -323.7, -53.0     -217.7, -115.9
setup and hold after repair        stopped           -201.7, no hold   stopped           -213.2, -7.3
=================================  ================  ================  ================  ================

top_route_10's repair ran, but the incremental route at its end found congestion (GRT-0116) and the
stage stopped, as it must. top_route_9 and top_route_10b were stopped in their repairs. Closing the
column channels (top_route_10b) moved their logic into the centre channel at bank 1's pins (cell area
38% against 27% in x = 300 to 316 um) and was dropped.

top_route_10's 47 edges lay beside bank 1's miss pins, where miss buffer 1's logic
sits in the centre channel and its gated entries' clock nets, held to M6 and M7, crossed it. With
the upper clock nets free to use M4, the route of every net left no overflow, and the repair's
incremental route none either. The trunk's own guides, restored for the detailed router, keep at
most 4% of each trunk net on M4 and M5. The north strip's two register feeds, which carry no rule,
lie 93% and 94% on M4 and are reported only. The congestion map after the repair (every tile of 20
um, from the stage's own route):

.. code-block:: text

   congestion: south strip            M2 mean  23.0%, worst tile  55.7% at (340, 40) um
   congestion: south strip            M4 mean  32.0%, worst tile  78.4% at (340, 40) um
   congestion: bank rows and channels M4 mean  15.9%, worst tile  87.2% at (300, 180) um
   congestion: bank rows and channels M6 mean  10.0%, worst tile  81.2% at (300, 180) um
   congestion: north strip            M4 mean  39.2%, worst tile  80.2% at (300, 340) um

Open
====

Setup is 213.2 ps short on top_route_11's estimate, far from the 20 ps at which a detailed route
should start. The worst ten paths run from the top's reset register ``u_clock.core_reset_q`` to
``u_invalidate.ack_q``: its clock arrives at 657.9 ps, and the reset then passes some 35 buffers of
16 to 27 ps each, strung along the repair's Steiner tree at about 40 um apart, before the
acknowledge's AND gates, from which six more repeaters and a 31.5 fF wire reach the register. With
the placement estimate on the same database the worst 100 endpoints start at the reset register
(29), the invalidate entries' ``units_q[1]`` (40) and ``l2_cmd_valid`` (24). top_place_17's -68.2 ps
against top_place_13's +15.2 ps shows that the placement stage's own buffering is not yet as good as
the placer's kept buffers were.

A detailed route of top_route_11 was started at eight threads as a probe of the rebuilt tree and
placement on routed wires, with the setup miss known (``build/l15_top_r8c``). Its first iteration
took 1 h 29 min and left 21,339 violations; the second had 15,040 at 30% after 27 minutes, and the
run was stopped there to free the machine for the setup runs, so it gave no routed database:

.. code-block:: text

       Completing 100% with 17034 violations.
       elapsed time = 01:29:27, memory = 19843.75 (MB).
   [INFO DRT-0199]   Number of violations = 21339.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 15040 violations.
