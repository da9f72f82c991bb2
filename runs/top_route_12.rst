====================================================
top_route_12 and 13: reset and broadcast trees
====================================================

top_route_11 routed without overflow but missed setup by 213.2 ps on its estimate. Its ten worst
paths ran from the top's reset register ``u_clock.core_reset_q`` to ``u_invalidate.ack_q``. These runs
give such nets a tree before the placement stage's repair. Each started from top_place_17's global
placement (``build/l15_top_r8``) in a folder of its own with four threads, with bank_route_8's views.

Cause
=====

The reset register drives 344 gates directly, and one of them, an inverter, drives 436 more. The
placement stage's repair buffered each net along its Steiner tree, so the reset passed about 35
buffers of 16 to 27 ps each, some 40 um apart with a branch at each, and reached the acknowledge's AND
gates at 1,550 ps (top_route_11):

.. code-block:: text

     2    1.2   37.4   92.5  750.4 v u_clock.core_reset_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     2    3.7   17.0   27.4  777.8 v load_slew57267/Y (BUFx3_ASAP7_75t_SL)
     ...
     2    3.9    9.6   17.1 1549.1 ^ load_slew52249/Y (BUFx16f_ASAP7_75t_SL)
     2    4.6   24.8   26.9 1577.5 ^ _41950_/Y (AND3x4_ASAP7_75t_SL)
                            -213.2   slack (VIOLATED)

A first tree (top_place_20) gave each net one buffer for each group of its loads, in eight bands of
about 100 um across each of the south strip, the banks' rows with their channels, and the north
strip. It showed a second cause: the placer had put the inverter in the north strip at (328, 342)
um, 300 um from the register at (470, 47) um, so the reset went north and back south. top_place_21
moves the reset's inverters and buffers to the register before grouping (16 group buffers).

The next worst paths, on top_route_12, were of the same kind: bit 63 of the L2 command passed about
a dozen repeaters of 18 to 24 ps on its way to the miss buffers' pointers. top_place_22 (a variant
of the placement stage, not kept) therefore grouped the loads of every signal net with at least 8
loads over more than 300 um (735 nets, 1,692 group buffers).

Results
=======

=================================  ================  ================  ================
figure                             top_route_11      top_route_12      top_route_13
=================================  ================  ================  ================
placement                          top_place_17      top_place_21      top_place_22
trees before the repair            none              reset             every spread net
setup WNS at placement             -68.2 ps          -50.5 ps          -56.2 ps
setup and hold after the tree      -52.8, +15.0      -51.8, -62.3      -52.0, -62.5
overflowing edges                  0                 0                 0
route of every net                 4 min 18 s        3 min 53 s        4 min 30 s
setup and hold before repair       -217.7, -115.9    -224.8, -160.5    -203.5, -113.6
setup and hold after repair        -213.2, -7.3      -124.4, -14.4     -129.1, -14.3
hold buffers at global route       2,148             2,187             2,283
=================================  ================  ================  ================

With the reset tree the worst path after repair is the L2 command's bit 63 into miss buffer 1's read
pointer (-124.4 ps), and the reset's own worst path is -90.6 ps, to ``u_invalidate.ack_q[57]``.
At placement the worst path in both runs is miss buffer 2's read pointer into the L2 request address
register (-50.5 and -56.2 ps), through gates of drive 1 with up to 19 fF, which the placement stage's
setup repair had taken to +10.3 ps before the last legalization.

The tree stage's hold repair stopped early in both runs (RSZ-0064, 225 and 222 buffers, -62.3 and
-62.5 ps on the scan inputs of the invalidate entries), where top_cts_11 inserted 4,010 buffers and
met hold. The cause was not found; the global-route stage's hold repair takes those paths up again.

The broadcast trees took the total negative slack from -3.89 to -3.25 ns but left the worst path
where it was (-129.1 ps against -124.4), still the L2 command into the miss buffers' counters and
pointers: the decoded command leaves an OR4 and passes five repeaters with two loads each, a net
of fewer than 8 loads that the grouping does not reach. The flow keeps the reset tree alone
(top_place_21), and the 1,692 extra buffers are not taken. A second variant that grouped every net
with at least 4 loads over more than 250 um (1,083 nets, 2,096 group buffers, top_place_23) was
worse: -66.0 ps at placement and -141.8 ps after the global-route repair, with the same worst paths
(top_route_14).

The L2 command paths run from the command pins on the north edge at x = 575 um to the command
decode at (436, 346) um and on to the miss buffers' counters and read pointers, which the placer
gathered round the die's centre: buffers 0, 2, 3 and 7 in column channel 1 between banks 5 and 6
(x = 388 to 394 um, y = 263 to 322 um), buffer 1 in the centre channel and buffers 4 to 6 in the
north strip. The decoded hold reaches them over repeaters some 25 um apart down the column
channel (top_route_13).

Open
====

Setup is still far from the 20 ps at which a detailed route should start. The map of top_route_12's
route after its repair is ``runs/top_route_12_congestion.png``.
