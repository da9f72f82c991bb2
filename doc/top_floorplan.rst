=================
Top floorplan
=================

The top is a 2.2:1 rectangle holding the eight bank partitions in two rows of four, with the top's own
logic in a wide strip along the south edge, a narrow strip along the north edge and the channels
between the banks. Banks 0 to 3 form the south row and banks 4 to 7 the north row, both west to east,
every bank placed R0 from the same abstract. The clock generator ``u_clkgen`` sits in the south-west
corner of the south strip with its pins facing north. The floorplan is built by
``flow/top/floorplan.tcl`` and checked by ``scripts/check_top_floorplan.tcl``.

The top is built on the signed-off bank's abstract (bank_route_8, whose outline is bank_route_4's,
176.958 x 125.55 um). The first floorplans used a stand-in abstract of the bank's planned size
(180 x 128 um), and the outline table keeps that run beside the present one. Every figure below that
depends on the bank marks the run that made it.

Outline
=======

A partition is routed on M1 to M6, so the top can cross a bank only on M7, which is vertical. Every
east-west wire of the top therefore runs in a strip or in the centre channel, on M2, M4 or M6. The
strips are sized from the wires that cross their middle, not from their cells.

=============  ==============================================================  ========
strip          wires across the middle                                         count
=============  ==============================================================  ========
south          return crossbar 8 x 136, request crossbar 8 x 52, invalidates   1,770
north          fill broadcast 264, four banks' miss requests, command fan-out  500
=============  ==============================================================  ========

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks a micron (pitches of 36, 48 and 64 nm). We count half
of them as usable, because cell pins, rails, straps and vias take the rest, which leaves 32 tracks a
micron. The south strip then needs 1,770 / 32 = 56 um and the north strip 500 / 32 = 16 um.

The first routed top showed that the count is short in the south strip. Its middle holds the return
arbiters, both crossbars and the ports' bank hash, whose pins take M2 tracks of their own, and the
detailed router left most of its markers there (top_final_1). The south strip therefore gets a
quarter more than its cut count, 70 um, and the global route keeps half of M2 and 30% of M3 for the
cells (top_route_4).

The north strip holds the L2 interface and the command decoder as well (L2 strip, below). At its cut
count of 16 um the global route left 21 edges overflowing across it, at x = 286 and 307 um, where the
miss buffers' address inputs from the western banks meet the fill broadcast (top_route_18). It
therefore gets a quarter more than its cut count too, 20 um (top_place_28).

The outline follows from the bank's size ``W x H``, 12 um channels and 3 um edge margins::

    width  = 2 x 3 + 4 W + 3 x 12
    height = 2 x 3 + 70 + 20 + 2 H + 12

With the bank of bank_route_4 (176.958 x 125.55 um) the height is 359.4 um and 2.2:1 asks for
790.1 um, so the extra width goes to the east and west margins (about 23 um each). The die is
283,931 um2, within the specification's 285,000. With the 16 um north strip it was 781.4 x 355.3 um.

With the planned 180 x 128 um bank this is 762 x 346 um, or 2.20:1. The script derives the outline
again from whatever abstract it reads. If the result is wider than 2.2:1, the extra height goes to the
south strip, and if it is narrower, the extra width is shared between the east and west margins.
Bank origins sit on a 0.192 um grid (common to the M5 and M7 tracks), and the bank pitch is rounded
down, so that no channel grows past 12 um.

===============  =================  =============================  =============================  =============================
item             target             stand-in abstract (top_fp_1)   bank_route_4's (top_final_3)   north strip 20 um (top_place_28)
===============  =================  =============================  =============================  =============================
die              2.2:1              762.240 x 346.680 um, 2.199:1  781.440 x 355.320 um, 2.199:1  790.080 x 359.370 um, 2.199:1
die area         at most 285,000    264,253 um2                    277,661 um2                    283,931 um2
south strip      56 um, then 70 um  56.52 um                       70.15 um                       70.15 um
north strip      16 um, then 20 um  16.19 um                       16.15 um                       20.20 um
column channels  at most 12 um      12.000 um                      11.97 um                       11.97 um
centre channel   at most 12 um      11.968 um                      11.92 um                       11.922 um
edge margins     3 um               3 um                           3 um north and south,          3 um north and south,
                                                                   18.8 um east and west          about 23 um east and west
===============  =================  =============================  =============================  =============================

Clock generator and keep-out
============================

``u_clkgen`` (28 x 22 um) is placed 5 um inside the core's south-west corner, so that its 5 um keep-out
lies wholly in the core. The keep-out holds a hard placement blockage, and the rows under it are cut
(the generator carries a 5 um instance halo for the tap inserter). Routing obstructions on M1 to M7
cover the ring around the generator, except for an opening on M5 in the north band above the span of
its pins. The generator's signal pins are M5 stubs on its north edge, so their nets enter from the
north on M5 and no other wire can pass through the opening, which leads only into the generator's own
obstruction.

The test clock mux sits just outside the keep-out, above ``clk_out``, which is the eastmost pin.

Pins
====

=====================================  ============  =================================================
ports                                  edge, layer   placement
=====================================  ============  =================================================
``tu0_*`` to ``tu7_*``                 south, M5     one span per unit, west to east in unit order,
                                                     from the keep-out to the east margin
``link_clk``                           south, M5     between the spans of units 3 and 4
``l2_*``                               north, M5     middle half of the edge: fill data 0 to 127, the
                                                     fill's control, the request, the command, the
                                                     fill credit, fill data 128 to 255
``ref_clk``, ``test_clk``              west, M4      just north of the keep-out, 0.96 um apart, with
                                                     ``cg_rst_n``, ``rst_n``, ``test_mode`` and
                                                     ``scan_en``
``scan_in``                            west, M4      spread over the rest of the west edge
``scan_out``                           east, M4      spread over the east edge
=====================================  ============  =================================================

Inside a unit's span the ports follow the interface order (request, return, invalidate) at a whole
number of M5 tracks apart, 0.384 um on the stand-in run. All pins are placed by query from the port
names, so a changed port list moves them without an edit.

Along the L2 span, the fill's control, the miss request and the command stand in the middle, with the
fill data's halves on either side. The miss buffers spread over the middle of the north strip, and the
request registers and the command decode stand beside their pins: with the request at the west end
of the span, the path from the east miss buffers' read pointers into the request registers was the
worst setup path of top_route_45, and with the fill's control at the west end the fill id's path into
the east banks' fill registers became the worst of top_route_50 (runs/top_route_48.rst). Each fill
data bit goes to all eight banks, so the data's place along the span matters little.

Scan chains and bank pins
=========================

The top's flops become scan flops at the floorplan stage (5,223 of 5,225, all but the two of the
generator's reset synchronizer), and after global placement they are cut into eight bands of equal count from south to north. Chain 32 takes the southmost band and chain
39 the northmost, and each runs west to east along its band, from its ``scan_in`` pin on the west edge
to its ``scan_out`` pin on the east edge, so every link but the first and last is short. Chains 0 to
31 pass through the top on wires and buffers alone. In the functional mode ``scan_in`` is cut from
timing, since it reaches only SI pins and ``scan_en`` is held low, but the bank's view keeps its
scan inputs' setup arcs, which otherwise time a 700 um wire against the 450 ps input budget.

The resizer does not repair a net that has a bank pin on it. Each bank pin whose net reaches more
than 30 um away therefore gets a ``BUFx4`` just outside the bank, 1.5 um from the pin, before the
repair, and the long part of the net is then an ordinary net. This takes about 4,200 cells.

A bank pin that faces the centre channel and talks to the far strip (the north row's request, return and
invalidate pins, the south row's fill, miss and command pins) also gets a crossing buffer in that strip, right
below or above the pin. Its wire then crosses the other row's bank in a straight line on M7, the only
layer the top has over a bank. This takes about 1,800 cells.

Both kinds need the bank pins' nets as synthesis left them. The placer's timing-driven rounds would
otherwise keep the buffers they insert, and these sat beside the pins before the placement stage ran,
so that the north row's return data lost its crossing buffers and ran along the centre channel to
column channel 1 and down it (top_route_9). The rounds therefore only weight nets, and the placement
stage buffers every net itself.

A repair buffer whose ideal place lies over a bank is legalized to the nearest free site, which for
one over a bank's east or west part is a column channel. Every such cell is therefore first moved to
the bank's south or north edge at its own x, so that its wire crosses the bank on M7. It goes to the
outer edge, in the south or north strip, when one of its nets reaches past it, and otherwise to the
nearer edge (``flow/top/legalize.tcl``, at every legalization up to the global route).

L2 strip
--------

The architecture puts the L2 port registers, the fill broadcast, the miss arbiter and the command
decoder in the north strip. The global placer put the arbiter and four miss buffers' control in
column channel 1 and one buffer in the centre channel instead: those sites lie at the same wire
length from the L2 ports and the banks' miss pins, at a lower density, and the hold decoded from the
L2 command port then crossed about 200 ps of repeaters to reach the buffers' pops (top_route_12).
The global placement therefore fences the L2 interface, the command decoder and every unnamed gate
that drives only them (about 5,100 cells) into the north strip under the span of the L2 ports, and
releases the fence before the placement stage, so that repair and tree buffers on their nets may sit
anywhere (``flow/top/regions.tcl``). Held through every stage, in the strip's upper 10 um, the fence
raised the strip's worst M2 and M4 tiles from 63 and 74% to 77 and 84% and the route of every net
did not converge (top_route_15). With it, setup at placement went from -50.5 to -0.9 ps
(top_place_21, top_place_26).

The top's reset register, whose nets reach every top register's reset logic, sits at the die's
centre, where the centre channel crosses column channel 1, rather than beside the generator, and the
placement stage builds its nets' trees from there.

The global router takes away the layer above a macro's top obstruction, so with the bank's M6
obstruction it sees no M7 over the banks and sends every crossing through the column channels. The
global-route stage therefore swaps the banks to a run-time copy of the abstract without the M6
obstruction and blocks M6 over them by a region adjustment instead. The banks are given their own
abstract back before the database is written, and the detailed router works on the real one.

Clock plan
==========

``core_clk`` starts at ``u_clkgen/clk_out`` and passes the test clock mux, which picks ``test_clk``
when ``test_mode`` is high. Insertion from the generator pin to any flop or SRAM clock pin is at most
595 ps at SS, and skew at most 100 ps. The trunk to the eight bank clock pins is our own, and the
top's registers hang on sixteen local trees that start from the trunk beside the bank pins.

Trunk delay
-----------

The trunk's delay is set by its wire. The kit gives M6 at its minimum width 11.9 ohm and 0.176 fF a
micron, M7 12.5 ohm and 0.147 fF, and M4 20.3 ohm, 1.7 times M6. M6 and M7 take no width that is an
even multiple of the minimum (deck rule M6.W.3), and the extraction rules hold one width a layer, so
the trunk is drawn at the minimum width with double spacing. One repeated segment was characterized
at SS with ``scripts/trunk_segment.py``, a chain of nine SLVT repeaters, each driving a distributed
M6 wire of the given length to the next:

==============  =========  =========  =========  =========  =========
repeater        100 um     150 um     200 um     250 um     300 um
==============  =========  =========  =========  =========  =========
``BUFx12f``     352 ps/mm  340 ps/mm  353 ps/mm  375 ps/mm  401 ps/mm
``BUFx16f``     373 ps/mm  355 ps/mm  365 ps/mm  386 ps/mm  411 ps/mm
``BUFx24``      419 ps/mm  390 ps/mm  394 ps/mm  411 ps/mm  434 ps/mm
``INVx13``      324 ps/mm  345 ps/mm  380 ps/mm  409 ps/mm  450 ps/mm
==============  =========  =========  =========  =========  =========

``BUFx12f`` every 150 um is the fastest line, 340 ps a millimetre with 34 ps of slew. The larger
buffers have the same input capacitance (2.34 fF) but a higher intrinsic delay, and ``INVx13`` saves
13 ps over the whole route at 100 um, with 43 ps of slew there and 66 ps at 150 um, against the 60 ps
that the clock pins may see at TT. The trunk therefore uses ``BUFx12f`` every 160 um or less on the
spines and every 110 um or less on the feed, and at
every split a pair of them with their inputs tied, one for each direction, since a buffer that drives
both directions counts its wire twice. The plan's earlier 300 ps a millimetre assumed
double-width wire, which the deck does not allow: the technology's width table for M6 and M7 is 1, 5,
9, 13 and 17 times the minimum.

From the mux to the clock pin of bank 7 the shortest route is 818 um (the mux at (29, 38) um, bank
7's pin at (674, 211) um), so the wire alone takes 818 x 0.34 = 278 ps, and every bank pin is given
the same wire from the common point. With the mux and the tap beside each bank pin, the trunk
reaches the bank pins at 341.7 to 346.1 ps on the placement estimate, read without derates
(top_cts_9); with a single buffer driving both directions at each split it was 359.1 to 363.5 ps
(top_cts_8). The budget is split again:

================================================  ========  ================================
part                                              budget    measured
================================================  ========  ================================
mux and top trunk to every bank clock pin         350 ps    341.7 to 346.1 ps (top_cts_9)
inside a bank, to the latest flop or SRAM pin     220 ps    214.6 ps (bank_route_8)
margin                                            25 ps
================================================  ========  ================================

Skew is read the same way at both levels, from the earliest arrival of the early analysis to the
latest of the late one, both without derates, and split as 55 ps inside a bank, 20 ps between the
trunk's arrivals at the eight bank pins and 25 ps for the top's registers, which are balanced to the
banks' mean sink arrival. The bank's share was 40 ps, counted between late arrivals only; counted
from the earliest early arrival the signed-off bank has 51.0 ps at SS and 44.7 ps at FF
(bank_route_8). Port registers stay within 55 ps of their mean.

Trunk
-----

The tree is built by ``flow/top/cts.tcl``. Every sink leaves the mux output, which then drives a feed
east along the south strip and north up column channel 1 to a common point midway between the two
spines: a buffer beside the mux and four stages of 93 um. The feed had three stages of 155 um until
top_route_48, whose predecessor's extraction reached the next feed buffer at 65 to 81 ps of slew at
TT, over the clock pins' 60 ps; five stages cost 8.5 ps at the bank pins on the placement estimate
(352 to 356 ps against 343 to 348, runs/top_route_48.rst). There a pair of buffers, one for each
spine, drives 69 um to the spine, where another pair splits it between its row's west and east pairs
of banks, with a repeater midway. At the middle of each pair of banks a last pair drives the taps,
and a tap buffer beside each bank's clock pin drives that pin alone, so every bank pin is the same
wire length from the common point. The tap costs a stage, but without it the branch net would end on a
register clock pin, and the global router puts such a net on the signal layers. The mux cell is
swapped to SLVT, which takes its delay from 44 to 27 ps (top_route_5 and top_cts_5).

The feed and the spines carry double spacing on M6 and M7, and the global route keeps clock nets that
drive no register on M6 and M7: on M4 the old feed had 18.8 ohm a micron extracted and 54 ps a
segment (top_final_3). The global-route stage routes the trunk first, alone, with every other net
held back, and gives the detailed router those guides and the trunk's rule, since routed together
with the rest the north spine lost its rule to congestion (GRT-0273) in top_route_5 and top_route_6.

Register trees
--------------

The top's 3,100 flops and 44 clock gates hang on sixteen trees: the south strip cut in eight, two
under each bank column, and the centre channel and the north strip in four each. Each tree's root
sits beside its column's bank tap, on a branch buffer that hangs on the same half-spine net as the
tap, so that every half spine has the same four loads and the bank pins arrive within 1.3 ps of each
other (top_cts_7). The north strip's trees are fed up column channels 0 and 2 from the input of each
north half spine's buffer, which keeps them as many stages from the trunk as the others. Each
tree's clock gates have a root of their own beside the registers' root, because a gate and its tree
put about 50 ps on its registers over the ungated ones of a shared tree (top_cts_6).

After the tree builder, the registers are balanced to the mean bank pin arrival plus 175.1 ps, the
mean clock arrival of the bank's registers at SS, from which the bank's port budgets count (its
abstract step, bank_route_8). A group is a tree's ungated registers, its gated registers, or one
gate's registers. An early group gets delay buffers (``BUFx4``, about 27 ps each) ahead of its root or
gate, and a late gate moves up one level of its tree. Four rounds leave 53 of 69 groups within 12 ps
of the target, and the top's registers at 468.7 to 580.4 ps on the placement estimate (top_cts_9).
``link_clk`` is joined to the leaf nearest its pin.

The tree builder clones a gate root whose gates lie far apart, and a clock gate whose registers do.
A root's clone is moved beside its original on the half spine, where the long-wire split reaches its
wire: left where the builder put it, it hung 417 ps of wire on the half spine's net on the placement
estimate (top_cts_18). A gate that still drives more than eight registers directly gets a ``BUFx8``
for each 40 um square of them, and since every gate is an ``ICGx1``, one whose loads lie more than
20 um away gets a ``BUFx12f`` beside it. These buffers and the long-wire splits are made in the
database: the resizer's ``insert_buffer`` finds no pin whose name has an escaped bracket, and so had
left the invalidate entries' and the miss buffers' gated registers without them (top_cts_20).

Each clock gate sits with its registers. The placer puts a gate where its enable logic is, and a
gate's registers may lie in two strips: an invalidate entry's gate sat in the centre channel with its
registers between the south strip and the centre channel, and drove 128 um of wire at 354 ps of
slew on the global-route estimate (top_route_20). Before the trees are built, each gate's registers
are split by the regions of the register trees; the gate keeps the region with the most of them,
every other region gets a copy of the gate on the same clock, enable and test inputs (20 copies),
and each gate is placed on the register clock pin nearest its own registers' centroid
(runs/top_route_24.rst).

After the long-wire splits and their legalization, two passes hold the clock pins' slew. A net of
clock buffers and gates with eight loads or more that spans more than 50 um gets one more level: its
loads are cut at their median x and y, and each quarter of two loads or more gets a ``BUFx12f`` at its
centroid. Any load farther than 50 um from its driver is then buffered, the far loads in squares of
40 um, and the passes repeat after each legalization until none is left. A load that is its net's
only one is a segment like the trunk's and may lie 100 um away, and a buffer whose loads lie mostly
far from it is moved to their centroid instead, since splitting the long-wire splits' one-load
segments again strung chains of buffers on the centre trees (top_route_51). A register in a column
channel joins the tree of the strip or channel nearer along the channel: on the centre trees, whose
roots stand in the centre channel, return lane 4's arbiter at the channel's south end came 120 ps
after its tree's mean (top_route_52). The passes then end in two rounds with 66 buffers, and the
widest tree spreads 82 ps on the placement estimate (top_route_53). The trunk and the north strip's feeds are left alone, since a buffer on a feed makes
its trees later than the target, and the balance cannot make a tree earlier: with the feeds split,
the north trees came 70 to 96 ps late (top_route_48). On top_route_45's extraction, 102 clock pins
had been over 60 ps at TT, of the builder's upper nets driving sixteen leaf buffers with no level
between (145 ps) and of leaf buffers left 120 to 131 um from their registers (159 ps). A legalized
clock buffer goes to the nearest of a bank's four edges, not to its long edges as other cells do.

The tree builder moves each root that it is given towards the middle of its tree: the north
strip's roots of columns 1 and 2, placed beside their half's feed, stood 121.9 to 141.4 um from it
afterwards (top_cts_29, which placed them as top_cts_28), and the feed's wire to the north_1 root
took 45.4 ps at 153 ps of slew on the global route (top_route_30). A driver of its own beside the feed for each moved root was tried; it spread the
leaves over 86 ps against 56 and left setup at -66.4 ps against -48.4 (top_route_31), and was not
kept.

The balance above is made on the placement estimate, with the tree's wires at M6 and M7's
resistance. On the global route the trees came 114 to 217 ps later, unevenly (top_route_20), so the
global-route stage balances once more on the route's own estimate
(``flow/top/route_balance.tcl``): every net that drives register clock pins is a leaf; a leaf more
than 10 ps early on the mean arrival of all register clock pins gets ``BUFx4`` delay buffers ahead
of its driver, up to six, and a root whose registers are late loses one of the tree stage's delay
buffers, in three rounds with an incremental route each. The leaf means then spread over 52 to
56 ps, against 252 ps with the gates where the placer put them (top_route_24, top_route_28 to 30).

Hold is repaired only in the global-route stage, on the route's estimate. The tree stage's own
hold repair, on the placement estimate, had put up to 132 ps of hold buffers on paths that the
route then made critical, and kept them there with a setup margin of 250 ps (top_route_29). After
the resizer's hold repair, an endpoint that it cannot mend, because its driver also drives paths
that miss setup, gets a chain of ``BUFx2`` at its own pin where its setup slack allows
(``flow/top/hold_pad.tcl``).

The placement stage's slew repair buffers a long net along its Steiner tree, so a signal that fans
out along a strip passes a chain of buffers a few taps apart. The L2 command's hold decode passed
six of them, 35 um apart, on its 180 um to the miss buffers (185 ps), and bank 4's miss push eight.
Before its repair the global-route stage therefore takes every run of three or more repair buffers
off the 300 worst failing paths (``flow/top/buffer_chains.tcl``, 407 buffers), and the slew and
timing repairs buffer those nets again. The repair then runs a second time on the route's estimate
of the repaired netlist, since the nets that the first repair changes carry the placement estimate,
which read setup 28 ps better than the route on top_route_30 and 90 ps better once the chains were
out. Setup after the stage went from -48.4 to -16.0 ps and hold from +5.5 to +14.4 ps, with 27 hold
pads against 926 (top_route_30 against top_route_40, runs/top_route_35.rst).

The detailed route of top_route_40 (top_route_45) read setup 82 ps worse and hold 30 ps worse than the
stage's estimate, and 86 pins over the slew limit that the estimate had under it with 20% to spare.
Its crossing nets, on M7 over the banks between the bank's top layer and the grid's M8 straps, carry
22% more capacitance extracted than estimated at the median and 71% at the 90th percentile. The
stage therefore estimates M7 at 1.4 times the platform's capacitance and pads hold to 30 ps where an
endpoint's setup slack can take it, after the resizer's repair to 15 ps. A resizer margin of 30 ps
filled the L2 fill's input paths with hold buffers, twelve on ``l2_fill_id[5]``, and cost 35 ps of
setup on the estimate (top_route_50); a slew margin of 35% strung the command's argument bits through
chains of up to twelve buffers on their way to the banks (top_route_54), so slew keeps its 20%
(runs/top_route_48.rst).

The global-route stage estimates the trunk on the route of every net, where it may take M4 and M5,
while the detailed router gets the trunk's own route on M6 and M7: the bank pins arrive at 343.8 to
347.6 ps without derates on the trunk's own route and at 442.7 to 455.7 ps on the route of every
net (top_route_30's database). So that stage's figures carry about 100 ps of trunk delay that the
detailed route will not have; it is common to every register, but port paths and flat insertion
read worse for it.

The droop warning is launched at the generator pin itself and captured by the first droop register
on a balanced tree, about 520 ps after the edge. That register must take the warning of the same
edge, so the SDC checks its setup from the launching edge (multicycle 0), from 150 ps after the edge
to the register's arrival.

Before the tree exists, placement uses ideal clocks with the arrivals that the tree gives
(``flow/top/clock_estimate.tcl``): 345 ps at the bank clock pins and 520 ps at every flop of the top
and at the ports, 175 ps later, the mean arrival of the bank's registers (top_cts_9). Placements from
top_place_17 on use these. The generator pin itself stays at 0.

Power plan
==========

The core grid has M1 and M2 rails under the rows, M5 straps (0.12 um, every 10.8 um) in the strips
and channels, and an M8 and M9 mesh over the whole die but the generator's corner. M8 and M9 straps
are 1.6 um wide, with a strap of each net every 10 um. Over every bank, M7 straps (0.544 um, every
4.32 um) join the partition's M6 supply pins to the M8 mesh. M7 carries nothing else of the grid
but the landing pads of the M5 to M8 via stacks in the strips.

The mesh is fed from bumps, each rail's bumps 50 um apart with 16 um pads, so that every pad covers at
least one M9 strap of its own net. The generator has its own supply pair, ``VDDCG`` and ``VSSCG``, as a
voltage domain over its keep-out: one M9 strap for each net over the generator's supply pin, ending in
a top pin where that net's bump lands above the generator, and a short M8 strap down to the pin. The
core mesh stops at the edge of that domain, so the two grids never touch.

Static IR drop is at most 2% on each rail. The partition keeps 0.5% and the top 1.5%, because the
drops add along the path from bump to cell. Power for the analysis is 1.5 mW per data SRAM, 1 mW per
tag or sharer SRAM and 2.1 mW for the generator (3 mA at 0.7 V).

Results
=======

The figures below rest on the kit's typical-only SRAM views inside the bank, so the timing figures
are estimates. top_place_28 is the present placement, on the 20 um north strip, at SS with 5%
derates and 30 ps of setup uncertainty, and top_route_40 its global route with the present tree
stage (top_cts_28) and route stage; top_final_3 is the earlier routed layout, on the placement of top_route_5 at a
target density of 0.55 with the old clock trunk, and top_route_45 is top_route_40 routed to the end,
extracted, and through the ECO's Vt mode, with its flat figures from the own clock check
(runs/top_route_45.rst). The records in ``runs/`` give the tool's own lines.

===============================  ===================  ==============================  ========================  ==============================
item                             target               top_place_28, top_route_40      top_final_3               top_route_45, routed
===============================  ===================  ==============================  ========================  ==============================
setup WNS at placement           better than -55 ps   -28.4 ps                        +18.5 ps (top_route_5)
setup WNS after the tree         0                    -7.0 ps (top_cts_28)
setup WNS at global route        0                    -16.0 ps, TNS -0.10 ns          -135.6 ps (top_route_5)
hold WNS at global route         0                    +14.4 ps                        -34.6 ps (top_route_5)
register leaf means, route       within port skew     629.3 to 685.0 ps
top cells as routed, no taps     18,000 estimate                                      51,149
SLVT share of cells              at most 35%                                          1.8%                      4.4%
global route overflow            none                 none                            44 (top_route_5)
south strip, M2 and M4 mean use                       20.4% and 32.3%                 29.8% and 22.4%
south strip, worst M2 tile                            52.2%                           99.6%
north strip, M2 and M4 mean use                       21.5% and 39.4%                 33.0% and 34.4%
router violations                none                                                 2,451 (top_route_5)       0 after six iterations
setup WNS, extracted, SS         0                                                    -97.0 ps                  -97.7 ps; -17.3 ps after Vt
hold WNS, extracted              0                                                    -32.7 ps                  -15.2 ps
flat insertion and skew, SS      595 ps and 100 ps                                    752.0 and 200.8 ps        522.9 and 92.4 ps
===============================  ===================  ==============================  ========================  ==============================

The strip use of top_route_40 is from the global-route stage's route after its repair, and that of
top_final_3 from its placement stage's own route. The register leaf means are the route balance's,
without derates. Setup on the route estimate is the open item: a miss buffer's read pointer into
the L2 request registers misses by up to 16.0 ps, and the L2 command into the miss buffers'
counters by up to 15.0 ps, where the input budget's
reference register takes the late derate and the capture register the early one, 76 ps apart at
SS (runs/top_route_24.rst, runs/top_route_35.rst). These figures carry about 100 ps of trunk delay that the detailed route
will not have (Register trees, above). The route's congestion map after the repair is
``runs/top_route_30_congestion.png``: the worst tiles are M4 above the north row at x = 480 um
(83.9%) and in the north strip at x = 300 um (78.6%), and M4 in the middle of the south strip
(77.8%) (top_route_30).

.. image:: ../runs/top_route_45.png
   :width: 100%

The picture is of top_route_45: banks in grey, the top's cells in blue and its wires on M3, M4 and M6
in green, orange and purple, with the rails, straps and the M7 to M9 mesh left out or pale.
