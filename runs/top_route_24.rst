==================================================================
top_route_24 to 33: balance on the route, local clock gates, hold
==================================================================

top_route_20 missed setup by 87.2 ps after its global-route stage, and left -68.8 ps of hold. Its clock arrivals by tree (runs/top_route_18.rst) showed every register tree 114 to
217 ps later on the route than on the tree stage's placement estimate. These runs read the clock
paths of the latest trees on a fresh route of top_route_20's database, fix what they show, and are
judged at the global route. Every run started from top_place_28's placement (``build/l15_top_r18``)
or its tree in a folder of its own, with four threads and bank_route_8's views.

Causes
======

Read on a fresh global route of top_route_20's database at SS with the SDC's derates:

- The clock gates sit where the placer put them, by their enable logic. The gate of
  ``u_invalidate.entry_register[6]`` sat in the centre channel at (482, 199) um, with its 50
  registers between the south strip and the centre channel (y = 62 to 208 um); the tree stage's
  buffer beside it had been legalized off the bank into the south strip at (482, 71) um, so the
  gate drove 128 um of wire: 164.5 ps at 353.6 ps of slew, and the registers came at 868.1 ps. The
  gates of ``u_invalidate.entry_register[0]`` and ``[4]`` drove registers from x = 106 to 435 um, and
  the settings registers' gate registers 300 um apart along the north strip.
- The north strip's roots sat at the banks' taps, about 100 um from their half's feed, so each
  feed's BUFx16f drove four roots over about 200 um of wire. On the route the north_2 root's delay
  buffer was reached at 260.9 ps of slew after 86.5 ps of wire, and the gate roots of the north
  strip took 115 to 131 ps, so the L2 miss buffers' gated registers came 120 ps after others of the
  same strip (``u_l2.buffer[6]`` 808.6 ps against ``u_l2.buffer[5]`` 684.8 ps).
- The trunk's feed segments take 73.8 to 78.2 ps on the route of every net against 55 ps on the
  placement estimate, and the bank pins 468.4 to 472.6 ps against 360.5 to 365.0 ps. That route may
  put the trunk on M4 and M5; the detailed router gets the trunk's own guides on M6 and M7
  instead, so for the trunk this estimate is pessimistic. It is common to the banks and the top's
  registers up to the half spines.
- The input budget counts from the register nearest the mean arrival with the late derate, and the
  capture register takes the early one, with no common-path credit on a port path: about 10% of the
  insertion, some 65 ps at SS, is lost on every input path, and as much is needed as hold delay at
  the fast corner, since the inputs' minimum delay is 0.
- On the L2 command's path into the miss buffers' hold copies the tree stage's hold repair had put
  132 ps of hold buffers (top_route_24), on the placement estimate, where that path had room.
- The resizer's hold repair leaves endpoints that a buffer after their driver cannot mend
  (RSZ-0064). On top_route_26 it ended with -96.6 ps at ``u_command.opcode[3]``, whose D pin is
  driven by the same input buffer as the L2 command's long paths into the hold copies, which miss
  setup, so that a buffer after that driver would delay those too.

Changes
=======

=============  ==========================================================================================
change         where
=============  ==========================================================================================
route balance  flow/top/route_balance.tcl, in the global-route stage after the route of every net: every
               net that drives register clock pins is a leaf; a leaf more than 10 ps early on the mean
               arrival of every register clock pin gets BUFx4 SLVT delay buffers ahead of its driver
               (at most six), and a root whose registers are late loses one of the tree stage's delay
               buffers; three rounds, each with an incremental route; a register clock pin that no
               clock reaches stops the stage
local gates    flow/top/cts.tcl: each clock gate's registers are split by the register trees'
               regions; the gate keeps the region with most of them, every other region gets a copy of
               the gate on the same clock, enable and test inputs, and each gate is placed on the
               register clock pin nearest its registers' centroid
hold margin    flow/top/cts.tcl: the tree stage's hold repair keeps 100 ps of setup slack (top_cts_25,
               top_cts_26) or 250 ps (top_cts_27); from top_cts_28 on the tree stage repairs no hold
hold pads      flow/top/hold_pad.tcl, in the global-route stage after the resizer's hold repair: an
               endpoint still short of the hold margin whose own setup slack can take it gets a chain
               of BUFx2 RVT at its pin, up to three a round in three rounds, measured again on the
               timer each round; the resizer cannot run after them (EST-0104)
north roots    flow/top/cts.tcl: the north strip's roots beside their half's feed in the column channel
=============  ==========================================================================================

Runs
====

=============  ===============  =======================================================================
run            tree             flow
=============  ===============  =======================================================================
top_route_24   top_cts_21       route balance
top_route_25   top_cts_24       local gates and route balance; not valid, see below
top_route_26   top_cts_25       local gates (copies fixed), hold margin, route balance
top_route_27   top_cts_25       as top_route_26 with hold pads and the roots' delay removal
top_route_28   top_cts_26       as top_route_27 with the north roots beside their feeds
top_route_29   top_cts_27       as top_route_28 with the tree stage's hold repair held to 250 ps of setup
top_route_30   top_cts_28       as top_route_28 without the tree stage's hold repair
top_route_31   top_cts_29       as top_route_30 with a driver for each root that the builder moved
=============  ===============  =======================================================================

Results
=======

Tree stage, on the placement estimate at SS with derates, after its repair:

=============  ==============  ============  ============  ===================================
tree           setup WNS       hold WNS      hold buffers  clock gates moved, copies
=============  ==============  ============  ============  ===================================
top_cts_21     -13.6 ps        -97.2 ps      105           none (top_place_28's tree)
top_cts_24     -3.9 ps         -40.3 ps      87            44, 20 copies with no clock
top_cts_25     -2.6 ps         -51.3 ps      100           44, 20
top_cts_26     -7.6 ps         -39.0 ps      76            44, 20
top_cts_27     -7.0 ps         -41.1 ps      83            44, 20
top_cts_28     -7.0 ps         -71.6 ps      none          44, 20
top_cts_29     +0.9 ps         -84.3 ps      none          44, 20; 21 root drivers
=============  ==============  ============  ============  ===================================

Global-route stage, on the route's own estimate at SS and FF with derates. The leaf means are the
route balance's, without derates, before its first round and after its last; "before the repair"
is read after the balance, and "after the stage" on a fresh estimate after the incremental route.
Every route of every net had no overflow.

=============  ======================  =============  =================  ==================  ===========  ==================
run            leaf means              delay buffers  before the repair  after the stage     hold after   hold buffers, pads
=============  ======================  =============  =================  ==================  ===========  ==================
top_route_20   (no balance)            -              -165.7, -155.1     -87.2 ps, -2.29 ns  -68.8 ps     none, -
top_route_24   611.3-863.4 to          204            -170.8, -142.9     -81.0 ps, -2.28 ns  +5.3 ps      1,706, -
               635.1-863.4 ps
top_route_25   not valid (copies       3,024          -175.4, -46.1      -67.1 ps, -1.48 ns  -47.7 ps     24, -
               without a clock)
top_route_26   613.2-716.8 to          234            -172.4, -113.9     -75.3 ps, -3.87 ns  -99.8 ps     7, -
               637.0-716.8 ps
top_route_27   613.2-716.8 to          244            -149.8, -114.0     -66.2 ps, -3.21 ns  -14.9 ps     1, 40
               632.4-708.7 ps
top_route_28   613.0-703.1 to          203            -128.8, -69.4      -79.0 ps, -2.37 ns  +14.3 ps     12, 25
               629.6-681.6 ps
top_route_29   to 623.2-684.4 ps       211            -143.0, -80.6      -70.1 ps, -2.63 ns  -8.5 ps      none, 34
top_route_30   to 629.3-685.0 ps       156            -152.7, -123.0     -48.4 ps, -0.83 ns  +5.5 ps      137, 926
top_route_31   610.4-707.8 to          171            -157.3, -96.4      -66.4 ps, -1.92 ns  +0.6 ps      45, 771
               613.1-699.5 ps
=============  ======================  =============  =================  ==================  ===========  ==================

Read by run:

- top_route_24: the route balance alone left setup and hold as before in kind: the latest leaves
  (17 long-wire splits at 857 to 863 ps, the invalidate entries' gates) were late, which a delay
  cannot mend, and the worst path was the L2 command into the hold copies, with the tree stage's
  132 ps of hold buffers on it (-81.0 ps). Its hold repair ran to the end (1,706 buffers).
- top_route_25 is not valid. The gate copies' clock pins had been taken from the mux's net before
  the copies were made, so the copies and their registers had no clock: 36 leaves read 0 ps, the
  balance gave them buffers in every round (3,024), and their paths went untimed. The balance now
  stops when a register clock pin has no arrival; run on top_cts_24's database, the stage stopped
  with "route balance: no clock arrives at port\[4\].u_port.skid_word_q\[1\]$_DFF_P_/CLK". The copies
  now join their region's gate root with the other clock pins (top_cts_25).
- top_route_26: with the gates local, the leaf means spread 80 ps against 252 ps, but the hold
  repair left -99.8 ps at ``u_command.opcode[3]`` (the cause above) and 7 buffers.
- top_route_27: the roots' delay removal took one tree-stage delay buffer from three late roots
  (``register_root_north_2`` 57.6 ps late, ``register_gates_north_0``, ``register_root_south_0e``),
  and setup before the repair came 22.6 ps better. The pads reached 18 endpoints; 17 were left whose
  setup could not take them, -14.9 ps worst.
- top_route_28: the north strip's roots were placed beside their feeds, but the tree builder moved
  them towards their trees (``register_root_north_1`` to (321.7, 346.4) um from (210.2, 340.2)), so
  this change did not hold as written; the leaf means spread 52 ps, and hold was met, but the tree
  stage's hold buffers were still on the L2 command's path (112 ps), worst at -79.0 ps.
- top_route_29: with a setup margin of 250 ps the tree stage's hold repair inserted 83 buffers
  against 76 at 100 ps, and still put 70.5 ps of them on the L2 command's path into the hold copies
  (-68.7 ps there).
- top_route_30: without the tree stage's hold repair, setup after the stage is -48.4 ps (-0.83 ns in
  all) and hold +5.5 ps, the best of these runs. The resizer inserted 137 hold buffers and the pads
  926, in three rounds. Its worst paths: the L2 command (bits 60 to 63 and the valid) into the miss
  buffers' counters, read pointers and hold copies, and the arbiter's priority mask (-48.4 to
  -32.8 ps), where the input budget's reference register is a return crossbar register clocked at
  the mean with the late derate and the capture register at the mean with the early one (76 ps
  between them at SS); bank 4 into a miss buffer's match register (-41.5 ps); a texture
  request address into its skid register (-32.2 ps). Its root ``register_root_north_1`` stood about 120 um
  from its feed after the builder, and that wire took 45.4 ps at 153 ps of slew.
- top_route_31: a driver of its own beside the trunk's driver for each of the 21 roots that the
  builder had moved 21.6 to 141.4 um spread the leaf means over 86 ps against 56 and left setup at
  -66.4 ps; not kept.

top_route_27 to 31 made the pads with the timer's ``make_instance``. Run again in a test session on
top_route_30's database, that command crashed (a segmentation fault in ``dbNetwork::libertyCell``),
so the pads are now made in the database, with the same netlist edits, and named past any pad that
the database holds already; the test session then padded 1,510 endpoints in its first round and
ended normally. top_route_32 ran top_route_30's stage again on top_cts_28 with the committed pads
(commit 0b6b6ef, ``build/l15_top_r33``) and gave the same figures: -48.36 ps and -831.80 ps of
setup, +5.53 ps of hold, 137 hold buffers and 926 pads.

Hold after the stage on top_route_20 was read in the last record as the repair stopping early. The
resizer's tables do not show that plainly: on top_route_27 it counted 904 endpoints and a hold TNS
of -9,173 ps before its first pass and -387 ps after one buffer, and the count read just after it
was 13 endpoints under the margin. What it leaves are endpoints that its buffers after a shared
driver cannot mend; why its first count is that high was not found.

The L2 command ports in the middle of the link
==============================================

On top_route_30 the L2 command's ports lay at the east end of the link (x = 515 to 581 um), and
its worst path, into miss buffer 5's counter at x = 325 um, passed six repeaters after the decode
gate. A floorplan with the command's 67 ports between the two halves of the fill data
(x = 357 to 423 um, about the middle of the miss buffers) was run from synthesis with top_cts_28's
flow (top_place_29, top_cts_30, top_route_33, ``build/l15_top_r32``):

=============================  ===============  =================
figure                         top_route_30     top_route_33
=============================  ===============  =================
setup WNS at placement         -28.4 ps         -20.5 ps
setup WNS after the tree       -7.0 ps          +5.8 ps
setup after the stage          -48.4 ps         -41.6 ps
setup TNS after the stage      -0.83 ns         -2.15 ns
hold after the stage           +5.5 ps          -11.2 ps
hold buffers, pads             137, 926         212, 994
=============================  ===============  =================

The L2 command into the miss buffers left the ten worst paths. The command decoder's argument
registers, which the placer took along with the ports, into bank 3's command pins became worst
(-41.6 ps), then bank 4 into the return crossbar's arbiter and unit 0's port into the invalidate
bus register; the fill ids, moved east, missed hold into the fill valid registers (-11.2 ps, 8
endpoints that the pads could not take). The worst slack gains 6.8 ps and the total loses 1.3 ns,
so the floorplan is not kept.

The trunk on the route of every net
===================================

The stage routes the trunk alone first and gives the detailed router those guides, on M6 and M7,
but estimates every net, the trunk too, on the route of every net, where the trunk may lie on M4
and M5. On top_route_30's database, without derates, the bank pins arrive at 343.8 to 347.6 ps on
the trunk's own route and at 442.7 to 455.7 ps on the route of every net; the north feeds' outputs
at 358.4 to 359.6 ps against 461.2 to 462.9 ps. So the global-route figures above carry about
100 ps of trunk delay that the detailed route will not have, common to the banks and to every
register tree, which hangs on the trunk at its half spines. It cancels between registers, but the
port paths lose 10% of the insertion to the derates and flat insertion counts all of it, so both
read worse here than they will be routed. The repair sees the same estimate.

top_route_20's detailed route
=============================

top_route_20's database was routed in detail at eight threads as a probe (``build/l15_top_r22``),
since no routed layout of the present floorplan exists. The first iteration took 1 h 35 min and
left 22,624 violations (peak 22.5 GB), on every layer from M2 to M7: 7,540 end-of-line keep-outs,
5,279 shorts (1,115 on M2, 1,131 on M4, 1,010 on M6, 1,093 on M7), 4,077 to be checked again, 2,461
metal spacings, 1,899 cut spacings and 1,368 end-of-line spacings. It was stopped at 10% of the second iteration (22,335), since it could not end in this
session, to give the machine to the global-route runs above. top_route_11's first iteration had
left 21,339.
