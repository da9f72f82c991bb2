=====================================================================
top_route_63: the electrical ECO with a new route of every signal net
=====================================================================

The electrical ECO of top_route_62 (the same repair, the same grid edit) with a new detailed route of
every signal net on the stored guides in place of the route of the changed nets (``make top-final`` at
commit 501198a, the ECO at 12 threads), the final stage, a sign-off run of slack, clocks and electrical
(so_top_q63) and our own checks (``build/checks_top63``).

The repair gave the same figures as in top_route_62, at 12 threads as at 8: 97 slew buffers on 112
nets, setup +2.2 ps and hold +5.7 ps on the route's extraction, 215 changed nets.

Route
=====

Every signal net lost its wires and was routed again. The router's iterations left 20,951, 2,540,
1,577, 26, 2, 2 and 0 violations, in 1 h 7 min (11 h 54 min of processor time, 28.7 GB at its peak),
and the antenna check found no net and no pin over the rule. The final stage took 4 minutes.

Sign-off of slack, clocks and electrical
========================================

``signoff run signoff/l15_top.toml --only slack,clocks,electrical -j 6`` (so_top_q63):

.. code-block:: text

   FAIL  electrical   7 of 14 items passed  port_buffers passes (its pending row is left with nothing
                                            under it); slew in both modes: 138 pins over at SS, worst
                                            pin_buffer_753/A 1.18 ns; 79 at TT and 77 at FF
   OPEN  slack        35 of 36 items passed setup/func/SS -269.8 ps, u_l2.fill_data_q[22] to
                                            u_bank2/fill_data[22], 69 of 13,584 endpoints, -6.507 ns in all;
                                            hold +7.9 ps
   FAIL  clocks       10 of 12 items passed: tree/func and tree/shift pass, and their pending rows
                                            are left with nothing under them

The clock buffer of the synchronizer closed the tree and port buffer items. The worst slew and setup
misses come from the slew repair's own buffers. The ECO read the route's extraction alone, so the nets that
the repair added had no parasitics and no wire: ``wire55996`` (BUFx2, LVT) sits 2.8 um from
``crossing_buffer_896`` and drives the whole 144 um net to ``pin_buffer_1399``, 61.5 fF with a slew of
380 ps at its output and 572 ps of delay, where the crossing buffer (BUFx4) drove it before. Of the fifty worst
slew pins, 37 are inputs of pin buffers, 12 of crossing buffers and one of a clone; the nets before
them were not traced one by one.

Our own checks
==============

On ``build/l15_top/final.odb`` with its SPEF (``build/checks_top63``): flat clock insertion 546.2 ps at
SS and 386.5 ps at FF, skew 93.1 ps and 58.9 ps (all met); flat timing passes seven of its eight checks
and fails setup in func at SS by 304.5 ps on 68 endpoints, the same ``fill_data`` paths.

The database was not used. The next run (top_route_64) gives every net the placement estimate before
reading the extraction over it, so that the nets the repair adds carry their estimated wire.
