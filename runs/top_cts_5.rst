========================================================
top_cts_5 to 9: the trunk on M6 and local register trees
========================================================

top_final_3 reached bank 0's clock pin at 499 ps on the route estimate against the plan's 330, and
its flat insertion was 752.0 ps at SS with 200.8 ps of skew (own clock check). Its feed had been
routed on M4 and M5, not M6 and M7, because the global route's clock layers reached down to M4:

.. code-block:: text

   - trunk_feed_1_clk ( trunk_feed_2 A ) ( trunk_feed_1 Y ) + USE CLOCK + NONDEFAULTRULE trunk
     + ROUTED M3 ( 144765 40815 ) ( * 40860 )
     NEW M4 ( 144765 40860 ) ( 258813 * )

Extracted, that wire had 18.8 ohm a micron against M6's 11.9, and each 115 um segment took 54 ps.
All the top's 3,100 clock pins hung on one tree from the common point, so the request crossbar's
registers were the latest sinks of the die. These runs rebuilt ``flow/top/cts.tcl``, top_cts_5 to
8 on top_route_5's placement (``build/l15_top_r4``, ``r4b`` and ``r4c``) and top_cts_9 on
top_place_13's (``build/l15_top_r6``), four threads, bank_route_8's abstract. The figures are the tree stage's own, on the placement estimate with the SDC's derates.

Runs
====

top_cts_5
   Trunk feed in three 153 um stages, the mux swapped to SLVT (27.0 ps against 44.3), twelve
   register trees, one for each band and bank column, with roots on the half-spine nets and delay
   buffers ahead of early roots. Bank pins at 379.1 to 392.8 ps, registers at 524 to 661 ps against
   a target of 577 ps. The delay buffers were sized at 22 ps each and took 27 ps, so every tree came
   out 10 to 40 ps late.
top_cts_6
   Each clock gate's registers measured as a group of their own, moved up a level when late. The
   registers behind a gate sat about 50 ps after the ungated ones of the same tree (south column 1:
   895 gated at 617.6 ps mean, 1,038 ungated at 566.0 ps). The gates then got roots of their own, and
   the tree builder stopped on the dont_touch trunk above them (ODB-0373), so the trunk is now held
   only after the tree builder, with a check that it changed nothing but the clone of a gate root.
top_cts_7
   Branch buffers beside each tap, so that every half spine carries the same four loads, and the
   south strip cut in eight trees. Bank pins at 376.9 to 378.2 ps. The north strip's trees, fed from
   the branch of bank 5 and 6 across to the column channel and up it, came 60 to 90 ps late.
top_cts_8
   The north strip fed from the input of each north half spine's buffer. Bank pins at 377.1 to
   381.6 ps, target 574.4 ps.
top_cts_9
   Every split a pair of buffers with tied inputs, one for each direction (clock plan review, C3),
   the target taken from the bank registers' mean arrival, 175.1 ps at SS, in place of 195 ps, and
   arrivals read without derates. Bank pins at 341.7 to 346.1 ps against 359.1 to 363.5 ps for
   top_cts_8 read the same way; registers at 468.7 to 580.4 ps against the target of 519.0 ps, 53
   of 69 groups within 12 ps.

=========================================  ==============  ===============  ===============
figure (tree stage, SS, derated)            top_route_5     top_cts_5        top_cts_8
=========================================  ==============  ===============  ===============
trunk layers on the global route            M4, M5          M6, M7           M6, M7
bank clock pins                             351 to 358 ps   379.1 to 392.8   377.1 to 381.6
top registers, earliest to latest           n/a             524 to 661 ps    517 to 645 ps
register groups within 12 ps of target      n/a             n/a              41 of 63
=========================================  ==============  ===============  ===============

Read without derates, as insertion and skew are judged, top_cts_8's bank pins are at 359.1 to
363.5 ps. The bank pins read later than top_route_5's tree on this estimate, which assumed M6 and M7 for both;
top_route_5's feed then went to M4 and reached bank 0 at 499 ps after the global route. The
stage-by-stage path of top_cts_8 to bank 7 (capture edge, early derate):

.. code-block:: text

   22.5 1133.5 ^ u_clock.u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
   20.9 1154.3 ^ trunk_feed_0/Y (BUFx12f_ASAP7_75t_SL)
   49.0 1203.4 ^ trunk_feed_1/Y (BUFx12f_ASAP7_75t_SL)
   48.5 1251.9 ^ trunk_feed_2/Y (BUFx12f_ASAP7_75t_SL)
   49.8 1301.7 ^ trunk_feed_3/Y (BUFx16f_ASAP7_75t_SL)
   34.0 1335.6 ^ trunk_north/Y (BUFx16f_ASAP7_75t_SL)
   34.4 1370.0 ^ trunk_north_east_repeater/Y (BUFx12f_ASAP7_75t_SL)
   40.5 1410.5 ^ trunk_north_east/Y (BUFx16f_ASAP7_75t_SL)
   33.8 1444.3 ^ trunk_tap_7/Y (BUFx12f_ASAP7_75t_SL)

Open
====

The latest top registers are behind the invalidate entry gates (``u_invalidate.entry_register[4]``
to ``[7]``), whose 53 registers each spread over the strip and the centre channel and reach 640 to
645 ps, and the earliest are ungated registers of the south strip's column 1 at 517 ps, which a
delay step of 27 ps could not reach from 17 ps early. The delay count is now rounded, not cut. The
figures after the global route are in top_route_7 and top_route_8.
