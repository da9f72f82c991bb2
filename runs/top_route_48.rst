=====================================================================================
top_route_48 to top_route_51: clock-pin slew, margins for the route, the L2 pin order
=====================================================================================

Four runs on top_route_45's findings. top_route_48, top_route_50 and top_route_51 run the tree and
global-route stages (top_route_50 and top_route_51 from the floorplan) at four threads, on the
synthesis netlist of rebuild_1 and bank_route_8's views, each in a copy of the flow outside the
repository; top_route_49 is the ECO's Vt mode on top_route_45's routed database. Each is judged on
the global route's estimate. The flow committed with this record is top_route_51's.

What top_route_45 left
======================

Read on top_route_45's routed database with its own extraction (``route.spef``), in a session with
the TT libraries and one with SS and FF:

- Clock-pin slew. 102 clock pins were over 60 ps at TT on this extraction (sign-off's own
  extraction found 44). They are of three kinds. The tree builder's upper nets drove their trees'
  leaf buffers with no level between: ``clknet_0_register_root_south_0e_clk``, one BUFx12f, drove
  sixteen leaf buffers over up to 56 um, 145 ps at TT, and ``clknet_0_register_root_north_2_clk``
  sixteen more, up to 105 ps. Leaf buffers sat far from their registers:
  ``clknet_2_1__leaf_register_root_centre_2_clk``'s BUFx12f stood at (401.7, 200.5) um in the centre
  channel, and its twelve registers, return lane 4's arbiter among them, at the south end of
  column channel 2 (y = 73 to 139 um), 120 to 131 um away, 159 ps; the builder had put all four of
  that tree's leaf buffers at one point. The trunk's feed, with 154 um between buffers, reached
  ``trunk_feed_3_north`` and ``trunk_feed_3_south`` at 65 to 81 ps.
- Slew. Of the 86 pins over 320 ps at SS, the worst are the inputs of bank pin buffers at the far
  end of M7 crossings over the north row (``crossing_buffer_1313`` to ``pin_buffer_2018``, 392 ps).
  Net by net against the global route's estimate, the 2,045 crossing nets carry 22% more
  capacitance extracted at the median and 71% at the 90th percentile, with the same resistance
  (0.97); the platform's M7 figure, 0.147 fF/um, is the lowest of its layers, and over the banks
  M7 lies between the bank's top layer and the grid's M8 straps.
- Setup. The five endpoints left after the ECO (-17.3 ps) are the ones the global route's estimate
  already put worst (-16.0 ps, ``u_l2.buffer[2].u_buffer.read_pointer`` to
  ``u_l2.request_address_q[38]``): the request registers stand at x = 280 to 322 um beside the
  request pins at the west end of the L2 span (x = 198 to 246 um), and the miss buffers span x =
  268 to 492 um. The command pins stand at the east end (x = 515 to 582 um) and feed every miss
  buffer's count (``l2_cmd_data[60]``, -15.0 ps on the estimate).
- Hold. The worst, -15.2 ps at SS, is ``tu2_req_addr[3]`` into port 2's skid register, whose gated
  clock arrives 83 ps after the reference register's; the estimate had it at +14.4 ps.

top_route_49: the Vt mode with the flops' Vt free
=================================================

The ECO's Vt mode again on top_route_45's route, with the scan flops' Vt flavours allowed
(``unset_dont_use`` on SDFHx*, in a copy of the flow): setup -17.2 ps (TNS -0.022 ns) against
-17.3 ps (-0.042 ns). The critical cells are SLVT already; a Vt change does not reach these paths.
Not kept; its apply session was not run to the end.

top_route_48: clock-pin slew in the tree stage
==============================================

From top_route_40's placement (rebuild_1's ``place.odb``), the tree stage with three changes and
the global-route stage with its margins raised (hold 30 ps, slew and capacitance 35%):

- the trunk's feed takes a buffer every 110 um or less (five stages, not three);
- a legalized clock tree buffer goes to the nearest of a bank's four edges;
- after the tree and its legalization, passes that give a net of buffers and gates spanning more
  than 50 um one more level (its loads cut at their median x and y, a BUFx12f for each quarter),
  and that buffer every load farther than 50 um from its driver, the north strip's feeds included.

=======================================  ==============  ==============
figure, global route's estimate, SS      top_route_40    top_route_48
=======================================  ==============  ==============
clock pins over 60 ps (first repair)     189             82
setup after the stage                    -16.0 ps        -69.1 ps
TNS                                      -0.097 ns       -1.48 ns
hold after the stage                     +14.4 ps        -8.4 ps
slew buffers (first repair)              618 in 243      1,457 in 683
hold buffers and pads (first repair)     87 and 27       40 and 101
=======================================  ==============  ==============

The tree stage's balance ended with the north strip's trees late, ``north_1`` at 625.4 ps and
``north_2`` at 598.0 ps on the mean against the target of 529.1 ps (509.4 and 520.9 against 520.6 in
top_route_40): the buffers on the north feeds and the second level on four-load nets made them
later, and a late tree cannot be made earlier by a delay. Setup on the L2 request path and hold
followed. Not kept.

top_route_50: the tree passes refined, the L2 pins reordered, M7 on the estimate
================================================================================

From the floorplan, with:

- the tree passes of top_route_48, but leaving the trunk and the north feeds alone, giving a level
  only to nets of eight loads or more, and leaving a quarter's single load on the net;
- the L2 pins reordered along the same span: the fill's control, then half the fill data, the
  request, the command, the other half, where the request was at the west end and the command at
  the east;
- the global-route stage's estimate with M7's capacitance 40% higher (0.206 fF/um);
- the margins of top_route_48.

The tree passes converged in four (42, 17, 2 and 0 nets, 95 buffers), and every register tree's
mean that the balance reports ended within 12 ps of the target (529.1 ps). On the estimate, the request path is no longer
among the worst. Setup after the stage is -51.2 ps (TNS -0.86 ns), hold +28.6 ps, with 2,003 slew
buffers in 965 nets, 817 hold buffers and 1,159 hold pads in the first repair. The worst path,
``l2_fill_id[5]`` into ``u_l2.fill_valid_q[3]``, carries twelve hold buffers of the resizer's
repair to 30 ps; the next are the command's arguments into bank 3 (-34.2 ps) and ``l2_cmd_valid``
into the miss buffers' counts (-33.5 ps). Not kept.

top_route_51: the fill's control in the middle, hold to 15 ps with pads to 30
=============================================================================

As top_route_50, with the fill's control pins moved into the middle of the span beside the request
and the command, and hold repaired to 15 ps by the resizer, as before, then padded to 30 ps at the
endpoints whose setup slack can take it (the pads take none from an endpoint with less than 40 ps
of setup slack).

The tree passes did not converge: 62, 43, 36 and 24 nets in four passes, 206 buffers. The long-wire
split before them gives each register farther than 100 um from its leaf buffer a buffer of its own
midway (13 of them on the centre_1 tree's leaf at (307, 200) um), and the passes then split each of
those one-load segments again at 50 um, so chains of one-load buffers grew by a stage a pass. The
centre_1 tree's registers spread from 416.2 to 675.5 ps on the placement estimate (top_route_50:
498.2 to 594.8 ps), past the 595 ps of flat insertion.

On the global route's estimate, with the M7 capacitance and margins of top_route_50:

=======================================  ==============  ==============  ==============
figure, global route's estimate, SS      top_route_40    top_route_50    top_route_51
=======================================  ==============  ==============  ==============
setup before the stage's repair          -152.7 ps       -167.1 ps       -107.6 ps
hold before the stage's repair           -123.0 ps       -112.5 ps       -144.4 ps
setup after the stage                    -16.0 ps        -51.2 ps        -50.7 ps
TNS after the stage                      -0.097 ns       -0.856 ns       -0.358 ns
hold after the stage                     +14.4 ps        +28.6 ps        +23.3 ps
slew buffers (first repair)              618 in 243      2,003 in 965    2,096 in 931
hold buffers (first repair)              87              817             3,012
hold pads (both repairs)                 27              1,159           4,933
=======================================  ==============  ==============  ==============

The worst path is now one of the command's arguments into bank 3 over the north row (-50.7 ps, the
next at -21.4 ps); the L2 request path is at -16.8 ps, the fill id's path is gone from the list.

The flow of commit 42c30cc is this one. Its build from an empty folder on bank_route_9 (rebuild_2)
stopped in the global-route stage: the resizer's first hold repair reached its cap of a twentieth of
the cells after 3,332 buffers (RSZ-0060).

top_route_52 to top_route_54: the tree passes without chains, column-channel registers
======================================================================================

top_route_52 (the tree stage alone, from top_route_51's placement): a net's single load may lie
100 um from its driver, as a trunk segment does, and a buffer whose loads lie mostly farther than
50 um is moved to their centroid instead of being split. The passes ended in four rounds (52, 31, 11
and 0 nets, 133 buffers, two drivers moved), and the centre_2 tree's spread fell from 92.4 to 49.2 ps,
but the centre_1 tree's registers still spread from 438.9 to 646.5 ps: return lane 4's arbiter
registers, at the south end of column channel 2 (y = 73 to 97 um), hung on that tree's leaves in the
centre channel 100 to 200 um away, and its latest came 120 ps after the tree's mean.

top_route_53: a register in a column channel now joins the tree of the strip or channel nearer along
the channel (the middle of the bank rows, not their edges, divides them). The centre trees keep 12,
17, 3 and 2 registers, the passes end in two rounds with 66 buffers, and the widest tree, north_1,
spreads 82.2 ps, the same as before these changes; the centre_1 tree 27.6 ps. Its global route
stopped at the resizer's buffer cap, as rebuild_2's had (3,326 hold buffers, RSZ-0060).

top_route_54: as top_route_53 with the cap at a tenth of the cells. 3,848 hold buffers and 4,997 pads
in the first repair; after the stage setup -75.5 ps (TNS -0.50 ns) and hold +17.7 ps. The worst path
is ``u_command.argument[12]`` into bank 3: a chain of twelve ``BUFx3`` of the slew repair along the
north strip (about 300 ps), five ``BUFx16f`` on the long net, then the crossing over bank 7; the next
are other argument bits into bank 3 (-26.9 to -16.2 ps) and the L2 request path (-17.3 ps).

The flow committed with this part of the record is top_route_54's with the slew margin back at 20%:
top_route_40, at 20%, had no such chain among its worst paths, though its pins stood elsewhere, so
the chains are taken to come from the 35% margin, which was not proved; the M7 capacitance now covers
the crossings that had most of top_route_45's slew misses. That combination was not run on its own
before rebuild_2's top was started on it.

top_route_55: this flow from an empty folder, on bank_route_9
=============================================================

rebuild_2's top at commit 9cd3226 (``make top-global-route`` in the clean clone, bank_route_9's
abstract): the tree passes ended in two rounds with 65 buffers and no driver moved, and the widest
tree, north_1, spreads 81.5 ps on the placement estimate; the bank pins arrive at 352.1 to 356.2 ps
against the target of 529.2 ps. The global route has no overflow (15.65% of the resources used). The
stage's first repair inserted 1,035 slew buffers in 336 nets and one hold buffer, and padded 4,554
endpoints; the second 2 hold buffers and 30 pads.

=======================================  ==============  ==============  ==============
figure, global route's estimate, SS      top_route_40    top_route_54    top_route_55
=======================================  ==============  ==============  ==============
setup before the stage's repair          -152.7 ps       -149.4 ps       -219.5 ps
setup after the stage                    -16.0 ps        -75.5 ps        -20.6 ps
TNS after the stage                      -0.097 ns       -0.502 ns       -0.151 ns
hold after the stage                     +14.4 ps        +17.7 ps        +19.6 ps
clock pins over 60 ps (first repair)     189             not read        53
=======================================  ==============  ==============  ==============

Its worst paths are the command's arguments into banks 3 and 2 (-20.6 to -8.7 ps), the L2 request
path (-10.5 ps) and the banks' returns into lanes 3 and 4's arbiters (-8.3 to -5.8 ps), 15 endpoints
in all. Of the 53 clock pins over 60 ps on this estimate, 26 are the trunk's, whose estimate on the
route of every net carries about 100 ps that its own route does not; the north feeds still reach the
north trees' gate roots and first delay buffers over 100 to 165 um (116 to 157 ps here), and one
north leaf has 8 pins over. Its detailed route started at 22:39 under ``make signoff``.

top_route_56 (stopped): top_route_53's tree with this flow and ``repair_design -buffer_gain 4`` in the
global-route stage's first repair: 8,009 buffers in 32,136 nets and -149.8 ps after that repair; the
run was stopped there.

top_route_57 (not kept): top_route_51's placement with this flow and the tree stage's first delay
buffer of each group placed midway between its driver and the group's entry, in a copy of the
flow, to cut the north feeds' long wires. The passes ended as top_route_53's (66 buffers, north_1
82.2 ps). On the global route's estimate the delay buffers' inputs on the north feeds came down to
50 um, but the gate roots, which take no delay buffer, still stand 147 and 164 um from their feeds
(154 and 132 ps), 22 clock pins off the trunk stay over 60 ps (top_route_55: 18), and setup ended at
-62.4 ps, the command's arguments into bank 3 again the worst. Not committed: the build from an empty
folder was by then routing with the committed tree stage.

