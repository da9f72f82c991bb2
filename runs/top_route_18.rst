=====================================================================
top_route_15 to 23: the L2 strip, the reset register and gated trees
=====================================================================

top_route_12 missed setup by 124.4 ps on its estimate, with the L2 command's bit 63 into the miss
buffers' counters and pointers worst. A fresh route of that database (the same placement and tree,
SS only) read the misses by class, 225 endpoints and -6.70 ns in all:

======================================================================  =========  ===========  ==========
class (start to end)                                                    endpoints  worst (ps)   total (ns)
======================================================================  =========  ===========  ==========
bank ``ret_data`` into the return crossbar's ``data_q``                 70         -81.2        -2.08
``u_invalidate`` entry registers into ``bus_address_q``                 33         -67.6        -1.07
``bus_address_q`` to the ``tu*_inv_addr`` outputs                       46         -86.4        -1.06
L2 command into the miss buffers' counters and read pointers            12         -90.5        -0.68
the reset register into ``u_invalidate.ack_q``                          10         -91.7        -0.44
the miss buffers' hold copies into ``u_l2.request_address_q``           9          -84.0        -0.27
======================================================================  =========  ===========  ==========

Every run below started from bank_route_8's views in a folder of its own with four threads, and the
runs' flow copies differ only as the tables say.

Causes
======

The L2 interface. The architecture puts the L2 port registers, the fill broadcast, the miss arbiter
and the command decoder in the north strip. The placer had put the arbiter and four miss buffers'
control in column channel 1 (x = 388 um, y = 284 to 326 um) and one buffer in the centre channel.
Those sites lie at the same wire length from the L2 ports and the banks' miss pins as the strip, at a
lower density, and the hold decoded from the command port then crossed about 200 ps of repeaters.

The reset. The reset register sat beside the generator in the south-west corner, so its nets spanned
the whole die from one end, and the tree's first group buffer fed the inverter that had been moved
back to the register, 78 ps of wire away.

Gated clocks. Two faults showed in the tree stage. The tree builder clones a gate root and a clock
gate whose registers lie far apart: the gate root's clone sat beside the cloned gate, 417 ps of
wire away on the half spine's net (on the placement estimate), which no later repair may touch, and
the cloned gate drove its 42 registers with no tree. And the tree stage's own buffers under clock
gates and its long-wire splits used ``insert_buffer -load_pins``, which finds no pin whose name has
an escaped bracket: for the invalidate entries' and the miss buffers' gated registers it inserted
nothing (RSZ-3015, "no loads specified"), so the 83 splits that top_cts_13 counted included some
that were never made.

Runs
====

=============  =========================================================================================
run            change
=============  =========================================================================================
top_place_24   The L2 interface, the command decoder and every unnamed gate that drives only them (5,453
               cells) fenced into the north strip's upper 10 um under the L2 ports for every stage; the
               reset register at the die's centre, the crossing of the centre channel and column channel
               1; the reset tree's own inverters kept on the register's net, not grouped.
top_cts_15     its tree.
top_cts_16     as top_cts_15 with a buffer beside every clock gate whose loads lie more than 20 um
               away. None was made, for the bracket fault above, and every figure equals top_cts_15's.
top_place_25   as top_place_24 with BUFx12f LVT for the bank output pins' and the crossing buffers, and
               no buffer below BUFx8 for the first electrical repair.
top_place_26   the fence over the strip's full height, for the global placement only: it is released
               before the first repair, so that repair and tree buffers may sit anywhere.
top_place_27   as top_place_26 with the bank pin, crossing and reset buffers set dont_touch and buffer
               removal allowed in every setup repair.
top_cts_20     on top_place_26: the gate root's clones moved beside their originals; a gate that still
               drives more than eight registers gets a BUFx8 for each 40 um square of them; the gate
               buffers and the long-wire splits made by the database instead of ``insert_buffer``.
top_place_28   as top_cts_20's flow on a new outline: the north strip 20 um high, a quarter more than
               its cut count as the south strip has (die 790.080 x 359.370 um, 2.199:1, 283,931 um2).
=============  =========================================================================================

Results
=======

==========================  ============  ============  ============  ============  ============  ============
figure                      top_place_24  top_place_25  top_place_26  top_place_27  top_cts_20    top_place_28
==========================  ============  ============  ============  ============  ============  ============
setup WNS at placement      -29.1 ps      -53.2 ps      -0.9 ps       -0.9 ps       (as 26)       -28.4 ps
setup TNS at placement      -0.78 ns      -1.48 ns      -0.002 ns     -0.002 ns     (as 26)       -0.028 ns
tree run                    top_cts_15    top_cts_17    top_cts_18    top_cts_19    top_cts_20    top_cts_21
setup after the tree's fix  -60.7 ps      -34.4 ps      +5.2 ps       +5.2 ps       +5.2 ps       -13.6 ps
setup at the tree's end     -63.8 ps      -113.9 ps     met           failed        met           -13.6 ps
hold after the tree         +15.0 ps      +15.0 ps      -212.3 ps     failed        -89.3 ps      -97.2 ps
hold buffers, tree stage    3,842         3,356         113           -             88            105
route run                   top_route_15  top_route_17  top_route_18  -             top_route_19  top_route_20
route of every net          stopped       stopped       42 min 17 s   -             40 min 45 s   3 min 4 s
overflowing edges           not 0         not 0         21            -             9             0
setup before the repair     -             -             -212.2 ps     -             -154.4 ps     -165.7 ps
setup at the repair's end   -             -             -13.2 ps      -             -2.3 ps       -51.8 ps
setup after the stage       -             -             stopped       -             stopped       -87.2 ps
hold after the stage        -             -             stopped       -             stopped       -68.8 ps
==========================  ============  ============  ============  ============  ============  ============

"Setup at the repair's end" is the resizer's own last figure; "after the stage" is the stage's report
after the incremental route that follows the repair and the hold repair. top_route_18 and
top_route_19 were stopped in that incremental route, which had not ended after about half an
hour, once top_route_20 had shown that the 20 um strip routes without overflow.

With the fence held through every stage (top_place_24, top_place_25) the route of every net did not
converge: after 30 extra rounds it took the trunk's rule off a north-strip tree net (GRT-0273) and
began 30 more, and both routes were stopped. On the placement's map the strip's worst M2 and M4
tiles rose from 63 and 74% (top_place_21) to 77 and 84%.

The strong buffers of top_place_25 were worse at placement (-53.2 ps against -29.1) and at the tree
stage's end (-113.9 ps against -63.8, after its hold repair), and were not kept.

top_place_27's tree stage stopped in its hold repair (RSZ-3009): a dont_touch pin buffer left a bank
pin's net with a load the resizer may not buffer. Its setup repair removed three buffers only, and
its placement figures equal top_place_26's, so buffer removal was not pursued.

top_route_18, on top_place_26 and its tree, routed every net with 21 overflowing edges, all in the
north strip at x = 286 and 307 um (16 on M6), where the miss buffers' address inputs from the west
banks meet the fill broadcast. Its repair took setup from -166.1 to -13.2 ps (9 endpoints, -23 ps
in all), the miss buffers' counters still worst. The hold repair stopped early there too (RSZ-0064,
71 buffers, -77.4 ps left on an invalidate entry's scan input).

top_route_20, on the 20 um north strip, routed every net without overflow in 3 min 4 s. Its repair
left setup at -51.8 ps, and after the incremental route -87.2 ps (-2.29 ns in all), with the L2
command's bit 62 into the miss buffers' hold copies and counters worst. Two causes show on that path:

- The input budget counts from the mean clock arrival of the registers, which on this estimate is
  686.1 ps at SS (the reference register is a return arbiter's), while the hold copies are clocked
  at 586.5 ps, so the path loses 100 ps to the clock. The tree was balanced on the placement
  estimate, where every group stood within 12 ps of 520.6 ps.
- Two hold buffers of the tree stage (77.2 and 39.0 ps) sit on it: the L2 inputs' minimum delay is
  0, and the tree stage's hold repair, on the placement estimate, padded the path that the global
  route then made critical.

The hold repair of top_route_20 inserted no buffer and stopped (RSZ-0064), with -68.8 ps left at
``u_command.opcode[3]``. top_route_21 repeated top_route_20's stage on the same tree with a setup
margin of 10 ps, every violating endpoint and up to 100 passes: the repair ended at -64.3 ps and the
stage at -92.0 ps (-3.02 ns), so the stock effort is kept; its hold repair inserted 1,298 buffers and
met hold (+3.2 ps). Why the same call inserts none in one run and 1,298 in the next was not found.
Two tree-stage variants on top_place_28 were judged at the global route and not kept:

- Without the tree stage's hold repair (top_cts_22, top_route_22): -79.0 ps and -2.93 ns after the
  stage against -87.2 ps and -2.29 ns, and hold -148.4 ps with 229 hold buffers.
- With the tree's wires estimated on M4 to M7 instead of M6 and M7 (top_cts_23, top_route_23), so
  that the balance sees more of the leaf wires' resistance: -75.8 ps and -3.90 ns, and hold
  -195.4 ps with one hold buffer.

Clock arrivals on the two estimates
===================================

To see how far the tree's balance holds on routed wires, the clock arrival of every one of the top's
5,223 register clock pins of top_route_20's database was read at SS with the SDC's derates, once on
the tree stage's placement estimate (clock wires at M6 and M7's resistance) and once on a fresh
global route of every net, and averaged by tree:

===============================================  =====  ==================  =====================
registers                                        pins   placement estimate  global-route estimate
===============================================  =====  ==================  =====================
all                                              5,223  553.9 ps            689.0 ps
the earliest tree, ``register_root_south_3w``    59     534.4 ps            659.0 ps
the texture ports' registers                     848    552.6 ps            675.7 ps
the L2 interface's gated registers               768    567.3 ps            728.9 ps
the command decoder's gated registers            46     612.6 ps            815.4 ps
the clock interface's gated registers            16     605.1 ps            822.4 ps
===============================================  =====  ==================  =====================

Every tree grows on the route, by 114 to 217 ps, the gated trees of the north strip and the
generator's corner most, so a balance made on the placement estimate leaves about 175 ps between the
trees' means on the route. The next
step is to balance on the global route's estimate.

Repair buffer probe
===================

On top_place_24's global placement, the placement stage's first electrical repair was run alone
three times and its buffers counted by distance from their drivers. With the stock choice 7,064 of
13,703 buffers stood within 40 um of their driver, 5,991 of them BUFx4f LVT; forbidding buffers below
BUFx8 left the spacing as it was (7,258 of 13,563 within 40 um), and forbidding RVT as well, with a
220 um wire limit, gave 22,729 buffers, 19,323 within 40 um. The spacing therefore does not come
from the buffer's size. Setup after that repair alone was -324.2, -287.3 and -279.0 ps on the
placement estimate. None of these settings is taken.

A detailed route of top_route_12 was begun at eight threads as a probe and stopped at 40% of its
first iteration (8,294 violations), once top_route_18 came within reach, to give the machine to
top_place_28.
