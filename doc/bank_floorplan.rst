==============
Bank floorplan
==============

The bank partition ``l15_bank`` is a rectangle of 177.0 x 125.6 um (1.41:1, bank_route_1), placed eight times at the
top, every copy R0. The four data SRAMs stand along its north edge and the tag and sharer SRAMs on its
south edge, all with their pins facing the logic. The request, return and invalidate pins are on the
south edge, and the fill, miss and command pins on the north edge. The partition is routed on M1 to M6
and takes its supplies on M6. The figures below come from run bank_place_3 unless a row names another
run, and every timing figure rests on the SRAMs' typical-only views, so it is an estimate.

.. figure:: ../runs/bank_place_3.png
   :width: 80%

   The placed bank of run bank_place_3: SRAMs grey, scan flops green, other cells blue, hold-buffer
   strips hatched, pins red.

Outline
=======

The core is sized from the synthesized netlist after the scan flops are swapped in, so that standard
cells and SRAMs fill 52% of it once the cells have grown to their final size. Taps, repair and hold
buffers and the clock tree are allowed 10% over the scan netlist's cell area. The floorplan script
computes the outline from the netlist each time, so it follows the RTL.

The shape is set by the top. Its two rows of four banks, with 3 um edge margins, three 12 um column
channels, the 12 um centre channel and the 56 um south and 16 um north strips of the plan (Top
floorplan, Outline, where both strips have since grown by a quarter), make a top of::

    width  = 2 x 3 + 4 W + 3 x 12       = 4 W + 42
    height = 2 x 3 + 56 + 16 + 2 H + 12 = 2 H + 90

for a bank die of ``W x H``. The top must be 2.2:1, so 4 W + 42 = 2.2 (2 H + 90), which gives
W = 1.1 H + 39. The die is the core with 1.08 um on every side, so for the core the same line is
w = 1.1 h + 39.2. With the core area w h = 21,478 um2 from the table below, the quadratic
1.1 h\ :sup:`2` + 39.2 h = 21,478 gives h = 123.0 um and w = 174.6 um, or 1.42:1 before rounding.
A bank on that line only comes nearer to square as it grows, so at this area 1.4:1 is as near square
as the strips allow. For comparison, square banks of the same area (148.7 um dies) would give a top of
637 x 388 um, only 1.64:1.

The height must still hold a data SRAM against the north edge and its halo below it, 84 + 1.08 =
85.1 um, which leaves 38 um of rows under the data SRAMs. The tag SRAM no longer fits there (46.8 + 84 + 2 x 1.08 = 133 um), so it
moves into the west channel, as described under SRAMs.

=========================================  =============  ====================================
quantity                                   value          from
=========================================  =============  ====================================
standard cells, scan flops in              3,418 um2      4,875 SDFH and the synthesized logic
allowance for growth                       x 1.10         taps, repair, hold buffers, tree
SRAMs (LEF outlines)                       7,408 um2      4 x 1,404.5 + 1,556.1 + 234.1
core area at 52%                           21,478 um2     (3,418 x 1.10 + 7,408) / 0.52
core                                       174.58 x       w = 1.1 h + 39.2, rounded up to the
                                           123.12 um      site (0.054 um) and the row (0.27 um)
die                                        176.74 x       1.08 um margin for the pins, 1.411:1
                                           125.28 um
top from this die                          749.0 x        2.199:1
                                           340.6 um
=========================================  =============  ====================================

The placed bank fills 51.5% of the core (cells, taps and SRAMs), a little under the target, because hold
buffers and the clock tree are not in yet. The SRAMs alone take 34.5%, which is why the outline is set
by them as much as by the logic. The floorplan check holds the die to a 2.2:1 top within 1%.

SRAMs
=====

Every SRAM of the kit has all its signal pins on its west edge on M4, and its supply pins are M4 bars
across its whole width. Turned MY, the pins face east. The SRAMs are found by their masters, and the
data SRAMs take their way number from the instance name.

=========================  ===========  ===========================  ======  ==================================
instance                   macro        lower left (um)              orient  why
=========================  ===========  ===========================  ======  ==================================
way 0 data                 256x128      1.08, 40.18                  MY      west edge, pins east into the
                                                                             west channel
way 1 data                 256x128      72.66, 40.18                 R0      pins west into the west channel
way 2 data                 256x128      115.82, 40.18                MY      pins east into the east channel
way 3 data                 256x128      158.94, 40.18                R0      east edge, pins west into the
                                                                             east channel
tag                        64x256       26.44, 1.10                  MY      south end of the west channel,
                                                                             pins east toward the lookup logic
sharer                     64x64        167.30, 1.10                 R0      south-east corner under way 3,
                                                                             pins west
=========================  ===========  ===========================  ======  ==================================

The data SRAMs stand against the north edge, where the fill beats enter. Ways 0 and 1 face each other
across the west channel and ways 2 and 3 across the east channel, so the fill buffer and the write data
for two ways sit in each channel beside the pins that they drive. The centre channel lies between the
backs of ways 1 and 2 and holds logic that serves both sides. Read data runs south out of the channels
to the way select and the return registers at the south edge, about 80 um, which leaves most of the
cycle after the SRAM's 240 ps (218 ps derated by 10%).

The tag and sharer SRAMs are read together at the issue edge of the tag pipeline, beside the request
pins. The sharer SRAM (28 um tall) fits under way 3 in the south-east corner. The tag SRAM is too tall
to stand under a data SRAM, so it takes the south end of the west channel with its pins facing east,
and the lookup logic lies between it and the sharer SRAM. The west channel is widened to hold it. From
west to east it has 6.48 um for the hold strip of way 0, the tag SRAM's own 2.16 um halo, the 33.25 um
tag SRAM, and 6.48 um for each of the hold strips of the tag SRAM and of way 1, which face each other.
That makes the west channel 54.86 um, and the centre and east channels share the rest at 26.4 um each.
The rows under way 0, west of the tag SRAM, run from the west edge to its halo and are used by the
logic of the request pins.

Each SRAM has a keep-out of 2.16 um left and right and 1.08 um above and below, in which the rows are
cut. Beyond the keep-out on the pin side, a soft blockage of 4.32 um keeps global placement out, so that
the 50 ps hold buffers on the SRAM inputs find room next to the pins after the clock tree.

Pins
====

=============================================  =====  ========  =========================
ports                                          pins   edge      span (um)
=============================================  =====  ========  =========================
``req_*``, ``ret_*``, ``inv_*``                269    south     61.9 to 165.1
``rst_n``, ``test_mode``, ``scan_*``,          16     south     61.9 to 165.1
``cfg_way_disable``, ``droop_warn``
``clk``                                        1      south     middle, 88.4
``fill_*``, ``miss_*``, ``cmd_*``              355    north     17.8 to 158.9
=============================================  =====  ========  =========================

Pins on the south and north edges are on M5 and at least two tracks apart. The south span is the edge
between the tag and sharer SRAMs' keep-outs, and the north span lies between the outer data SRAMs, so
no pin of either edge lands over an SRAM at the edge. Within its span the pin placer packs the pins
toward their logic. In bank_place_3 the south pins take 61.9 to 100.2 um and the north pins 67.4 to
101.3 um.

Power grid
==========

The grid follows the platform's M1, M2, M5 and M6 pattern. Rails on M1 and M2 (18 nm) follow the rows,
M5 straps (120 nm, a VDD and VSS pair at 72 nm spacing) run north to south every 5.4 um, and M6 straps
(288 nm) run east to west every 5.4 um and are the partition's supply pins. The M5 straps cross every
SRAM and drop vias onto its M4 supply bars, which the SRAM grid declares. Both nets are checked to be one
connected piece, and every supply pin to be on its net, before placement and in CI.

Static drop is not analysed yet. The partition's share is 0.5%, with 1.5 mW for each data SRAM and 1 mW
for the tag and the sharer SRAMs.

Clocks and budgets
==================

The clock enters at the middle of the south edge. In func it is ``core_clk`` at 1.111 ns and in shift
``test_clk`` at 10 ns, both on ``clk``. The in-bank share of the insertion budget is 220 ps and of the
skew 40 ps, with the SRAM clock pins on the same tree as the flops. The clock pin is an M5 pin of the
layer's own width (0.024 um) on a track, because at twice the width it left the top no access point.

The tree (``flow/bank/cts.tcl``) is built from SLVT buffers with the SRAMs' clock pins taken off the
clock first. Each SRAM then gets a buffer beside its clock pin, fed from the net two levels above the
nearest ungated leaf, since the data SRAMs' pins on the north edge are 50 to 90 um from any ungated
flop. Most flops sit behind one of 27 clock gates, each with a tree of its own, and in bank_route_1
the flops were reached at 200 to 293 ps at SS with 94 ps of skew, both over the bank's share. The
figures below this section are of the placed bank, with ideal clocks.

Every port is registered at both ends, and a port path gives 40% of the period to the bank and 60% to the
top, whose side carries up to 850 um of wire.

=============================  ===========  ===========  ===========================================
mode                           period       external     left inside the bank
=============================  ===========  ===========  ===========================================
func (``core_clk``)            1,111 ps     667 ps       444 ps, 414 ps after 30 ps of uncertainty
shift (``test_clk``)           10,000 ps    4,000 ps     6,000 ps
=============================  ===========  ===========  ===========================================

Input and output delays count from the mean clock arrival at the bank's registers (``at_mean_arrival``),
with 0 as the minimum. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF.
Derates are 5% early and late on cells and nets, and 10% on the SRAMs' cell delays. In func,
``test_mode`` and ``scan_en`` are held at 0. In shift only ``test_mode`` is held, at 1, and ``scan_en``
is a timed input, since it changes between shift and capture at the test clock. The flow's own stages
also leave ``scan_en`` free in func, so that its net is buffered and the scan paths get hold repair.

Scan
====

Every flop is a scan flop. Synthesis maps plain flops to ``DFFHQNx1``, and the floorplan stage swaps
each for the ``SDFH`` of the same drive and flavour, with ``SE`` on ``scan_en``. Both have only ``QN``,
so each stage inverts, and a bit shifted in comes out inverted once for every flop that it passed.

After global placement the scan flops are cut into four strips of equal count from west to east, one
chain each. A chain climbs the west half of its strip and comes back down the east half, in 1.62 um bands
that alternate direction, so it starts and ends near the south edge where the scan pins are. The chains
go to the strips in the order of their ``scan_in`` pins. No chain may end on a synchronizer's first
stage (``sync_first``); the bank has none today, and the rule is checked all the same.

=======  =======  ==============  ============================================================
chain    flops    inversions      first flop, last flop
=======  =======  ==============  ============================================================
0        1,218    even            ``u_tag_pipeline.s2_row[107]``, ``u_boundary.miss_addr[11]``
1        1,219    odd             ``u_tag_pipeline.s2_row[53]``, ``u_boundary.req_addr_q[32]``
2        1,219    odd             ``u_boundary.ret_data[125]``, ``u_boundary.req_addr_q[0]``
3        1,219    odd             ``u_boundary.ret_tag[1]``, ``u_sharer_tracker.ack_fifo[3][1]``
=======  =======  ==============  ============================================================

Results
=======

=============================  =============  =============  =============  ====================
figure                         bank_place_1   bank_place_2   bank_place_3   target
=============================  =============  =============  =============  ====================
outline (die)                  148.7 square   148.7 square   176.7 x 125.3  2.2:1 top
cells as placed, SRAMs in      22,902         22,028         22,568         24,000
WNS at SS, ideal clocks        -275.5 ps      -3.8 ps        -5.2 ps        -55 ps or better
TNS                            -128.7 ns      -5.7 ps        -8.8 ps
global route overflow          0              0              0              0
routing demand                 12.1%          12.0%          13.3%
utilization                    51.5%          51.2%          51.5%          52% final
=============================  =============  =============  =============  ====================

Run bank_place_1 used the stock synthesis script, which mapped the tag ECC into long XOR chains, and
bank_place_3 is the first on the rectangular outline. All three runs have ``FILL_ENTRIES`` at 4. A trial
clock tree with hold repair on the bank of bank_place_2 brought it to 26,798 cells, and the same with
three entries to 25,397 (run bank_fill_entries), so three entries come nearer the planned size. The
closest paths left start at the tag SRAM and end at the return slot registers (``u_boundary.ret_slot``),
and are listed in run bank_place_3.
