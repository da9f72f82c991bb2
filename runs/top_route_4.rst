=====================================================================
top_route_4: a taller south strip, spine repeaters and M2 held back
=====================================================================

This pass takes what the first routed top (top_final_1) and top_route_3 showed into the flow, and
judges it at global route. It is the frozen RTL's netlist of top_route_3 (``build/l15_top_r2``),
placed again from the floorplan on bank_route_4's abstract with four threads. Three variants ran,
each in its own folder:

.. code-block:: text

   make top-global-route TOP_BUILD=build/l15_top_r3 TOP_THREADS=4 TOP_BANK_LEF=... TOP_BANK_LIB=... TOP_BANK_GDS=...

``build/l15_top_r3`` holds the floorplan, grid and tree changes below, ``build/l15_top_r3b`` and
``build/l15_top_r3c`` the same tree with two other global-route settings.

Causes and changes
==================

Half of top_final_1's 7,592 router markers (3,804) were on M2, and 4,341 lay in a 150 x 50 um
patch in the middle of the south strip, where top_route_3's map had M2 over 90%. The return
arbiters, both crossbars and the texture ports' bank hash sit there, and the long east-west
wires shared M2 with their pins. Two changes address it. The floorplan makes the south strip a
quarter taller than its cut count (70.15 um against 56.52), so the die grows to 781.4 x 355.3 um,
still 2.2:1, and the global route holds back half of M2 and 30% of M3 for the cells, so that long
wires take M4 and M6. The closing notes report the same cure for a crowded M2 at other kits.

The sign-off's 6.2% drop lay on the first VDD rail above each row of banks. The core's M5 straps
stopped at the banks' 1 um grid halo, just short of that rail, so it was fed only from the column
channels. With a halo of 0.5 um the straps reach it.

At global route bank 4's clock pin was reached at 509 ps at SS, against about 347 at the tree
stage. The north spine's buffer drove both halves (190 um each way) alone, 78.5 fF with 82 ps on
the wire:

.. code-block:: text

     2   78.5   67.7   35.2  333.6 ^ trunk_north/Y (BUFx12f_ASAP7_75t_SL)
               250.0   81.6  415.2 ^ trunk_north_west/A (BUFx12f_ASAP7_75t_SL)

Each half of both spines now has a repeater midway.

In ``build/l15_top_r3b`` the global route also held back half of M3 and M5 in the three column
channels, to move the crossings onto M7. That variant was dropped: the channels' wires jogged into
the gcells along the banks' edges instead, where M4 and M6 have no capacity, and the overflow rose
to 1,459 edges.

Results
=======

=============================  ================  ================  ==============  ==============
figure                         top_route_3       r3: floorplan,    r3b: r3, M2/M3  r3c: r3, M2/M3
                                                 grid, repeaters   and channels    held back
=============================  ================  ================  ==============  ==============
die                            750.5 x 341.3 um  781.4 x 355.3 um  as r3           as r3
setup WNS at SS, placed        +23.2 ps          +18.5 ps          as r3           as r3
setup WNS at SS, global route  -167.0 ps         -191.7 ps         -205.5 ps       -129.5 ps
setup TNS at SS, global route  -24.7 ns          -16.8 ns          -15.8 ns        -10.6 ns
hold WNS at FF, global route   -62.7 ps          -49.0 ps          -130.6 ps       -65.5 ps
overflowing edges              127               633               1,459           48
of them on M2, M4, M6          0, 32, 95         0, 420, 211       2, 624, 826     2, 17, 29
wire length                    1,852,037 um      1,872,047 um      1,924,392 um    1,906,380 um
global-route time              about 10 min      about 10 min      45 min          45 min
=============================  ================  ================  ==============  ==============

The M2 patch in the middle of the south strip is gone in r3c (``runs/top_route_4_congestion.png``),
and most of the overflow left lies on M4 and M6 in the centre channel between banks 1 and 5. The
global route took 45 minutes with M2 held back, against 10, since its congestion rounds ran four
times.

The worst setup path at global route in r3 and r3c starts at ``u_clock.droop_sample``, the droop
register beside the generator, and ends at ``u_bank7/droop_warn``. The register is clocked at
790 ps, 190 ps after the rest of its leaf, because its leaf buffer reaches it over 150 um of wire
even after the split of top_cts_4:

.. code-block:: text

     5   47.0   16.7   20.7  602.3 ^ clkbuf_4_4_0_leaf_root_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
               456.5  152.4  754.6 ^ clock_split_7134400/A (BUFx12f_ASAP7_75t_SL)
                21.2    0.3 1825.3 v u_bank7/droop_warn (l15_bank)
                            -191.7   slack (VIOLATED)

The tree stage now repeats the split until no clock wire of the register tree is longer than
100 um. A fourth folder (``build/l15_top_r3d``, two threads) took r3c's flow with that tree and with
the placement stage's repair of ``miss_entry[2]`` (top_final_2) from placement on. Placement then
left no pin over its slew limit (r3c: 4, all on ``miss_entry[2]``), and the tree stage made 210 splits
against 104, met setup (+5.2 ps) and hold (+14.9 ps) on its estimate, and inserted 5,031 hold buffers
against r3c's 3,480. Its global route (two threads) was stopped after 45 minutes to free memory for the top's sign-off, so the tree is not judged at global route. The next paths are the invalidate addresses to
unit 7's outputs (-104 ps) and unit 7's request address into its bank hash (-113 ps in r3).

Not run
=======

None of the variants was routed in detail, extracted or signed off. The IR drop with the new
halo was not computed, and only the vias on the rail were seen. The committed bump file follows
this die (``make top-bumps`` on ``build/l15_top_r3``).
