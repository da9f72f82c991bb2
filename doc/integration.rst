=================================
Kuchipudi-L15 integration notes
=================================

Kuchipudi-L15 is placed on the chip as one hard block, ``l15_top``, of 790.08 x 359.37 um (Top
floorplan, Outline), the die of top_route_65 and of the views in ``build/handoff``. It holds the
eight bank partitions, the top's own logic and the clock generator ``u_clkgen`` in its south-west
corner. The block makes its own ``core_clk`` from the 100 MHz ``ref_clk`` and forwards it on
``link_clk``, so the texture units on the south edge and the L2 link end on the north edge run on
the block's clock. The ports and their protocols are specified in the Kuchipudi-L15 interface. These
notes add what the chip team needs to place the block, to time it against its neighbours and to
power it.

Views handed over
=================

``make handoff`` (``flow/handoff.mk``) writes every view into ``build/handoff`` from the final
databases of both levels. It reads the databases as they are and never rebuilds them, and each view
that a tool session makes is made again only when its inputs change. The folder's README lists every
file with its source and checksum. ``build/handoff`` holds such a folder. Its README gives the bank's
database in ``build/l15_bank`` and the top's in ``build/l15_top`` as the sources, which then held
bank_route_11 and top_route_65.

================================================  ==========================================================
file in ``build/handoff``                         contents
================================================  ==========================================================
``l15_top.gds``                                   the top's final GDS with the eight banks merged in, copied
                                                  only if the bank cell has shapes and is placed eight times
``l15_top.v``, ``l15_bank.v``                     final netlists of both levels
``l15_top_func.sdc``, ``l15_top_shift.sdc``       the top's constraints, one file a mode
``l15_bank_func.sdc``, ``l15_bank_shift.sdc``     the bank's constraints
``l15_top_{SS,TT,FF}.spef``                       the top's parasitics, and the bank's in ``l15_bank_*.spef``
``l15_bank.lef``                                  the partition abstract
``l15_bank_{SS,TT,FF}.lib``                       its timing, one session a corner on its extracted layout
``l15_bank_budgets.csv``, ``bank_budgets.rst``    the partition's port budgets as closed in the top
``clkgen.lef``, ``clkgen_{ss,tt,ff}.lib``         the generator's abstract and timing, written again by
                                                  ``macros/clkgen/make_views.tcl``
``clkgen_model.v``, ``l15_clkgen_pkg.sv``         the generator's simulation model and its settings
================================================  ==========================================================

The three SPEF files of a level carry the same parasitics, because the kit has one set of extraction
rules. The bank's LEF, Liberty and budgets are also committed in ``views/l15_bank`` (``make
handoff-commit-views``), and the generator's views in ``macros/clkgen``, so that sign-off can
compare the committed views with the ones just built. Every SDC sources the sign-off tool's
``sdc.tcl`` for ``at_mean_arrival``, which places the port budgets at the mean clock arrival of the
registers, so a chip-level timing run needs that file too.

Figures in these notes
======================

The top's layout is top_route_65 (``build/l15_top``), built by make from an empty folder and timed
on the bank's committed views (bank_route_9's), with the flow of commit aac6599. The tree stage
gives the generator reset synchronizer's two flops a clock buffer of their own
(``ref_clk_sync_buffer``, ``BUFx4_ASAP7_75t_SL``); the layout was routed with no violation and then
given the ECO's Vt mode. Its final stage merges bank_route_11's GDS, built by the same flow on this
machine.

The top is not signed off. Its full sign-off run top_full_9 (commit f5fa055) passes 28 groups,
DRC, LVS, IR drop, routing, slack, clocks and crossings among them, so setup and hold are met at
every corner (setup +5.4 ps and hold +7.9 ps at their worst), and the clock tree and port buffer
items pass with the synchronizer's clock buffer. The items left open stand in ``signoff/pending``:

* slew, with 53 pins over the limit at SS (worst 389.1 ps at ``pin_buffer_1358/A``), 5 at TT and 1 at
  FF
* levels, because the bank's own run is open for its rebuilt Liberty views

Our flat timing of the whole block on the banks' own netlist and extraction
(``make check-flat-timing CHECK_BUILD=build/checks_top65``) passes seven of its eight checks and fails
setup in func at SS by 19.4 ps on 25 ``fill_data`` boundary registers, those listed in banks 0 and 3.

Every figure below is top_route_65's.

The figures were measured by ``make clock-interface-report`` (``scripts/clock_interface_report.tcl``),
which reads the final database with a SPEF, the bank's Liberty and the functional SDC in one openroad
session a corner, and prints each item as one ``ITEM`` line. This run read the flow's own
extraction of the final layout (``final.spef``). Its logs are in ``build/checks_top65``, beside
those of the other check targets that ran on the same database:

.. code-block:: text

   for t in check-clock check-flat-timing check-slvt check-keepout check-ir clock-interface-report \
       check-utilization; do make $t CHECK_BUILD=build/checks_top65; done

The logs do not name the bank's Liberty views that the report read. With ``CHECK_BANK_LIB`` unset,
the target takes the committed views in ``views/l15_bank``.

The script fails with a ``FAIL`` line on a missing input or an item that it cannot find. It was seen
to do so once with a SPEF that did not exist and once with an IR log that held no IR lines. Timing
is read with the SDC's 5% derates and its uncertainty of 30 ps for setup and 8 ps for hold, and a
clock arrival is the mean of its early and late arrival, as the port budgets count it.

Clocks and resets
=================

==============  =====================================  ==========  =============================================
clock           source                                 period      seen by the partners
==============  =====================================  ==========  =============================================
``ref_clk``     port, from the package                 10 ns       the generator and its reset synchronizer only
``core_clk``    ``u_clkgen/clk_out``, after the mux    1.111 ns    as ``link_clk``
``link_clk``    a leaf of the balanced tree            1.111 ns    the clock of every functional port
``test_clk``    port, selected by ``test_mode``        10 ns       scan shift only
==============  =====================================  ==========  =============================================

The texture units' port logic and the L2's link end must be clocked from ``link_clk``. Its edge at
the port stands for the mean clock arrival of the block's port registers, and every functional port
delay counts from it. While the generator is in reset or unlocked, ``link_clk`` runs at the reference
frequency, and every port transfer still takes one cycle of it.

The phase of ``link_clk`` against the port registers (cases S3 and C7 of the Kuchipudi-L15 design
review) is measured on top_route_65. The port registers are taken as the sign-off tool counts them: every top
register at the far end of a path from a ``tu*`` or ``l2_*`` input, and every one at the start of a
path to such an output. That gives 2,452 registers, the sign-off run's own count. The budgets' own
reference is the register that the SDC's ``at_mean_arrival`` picks, the one nearest the mean arrival
of all the top's registers.

==========================================  ============  ============  ============
top_route_65 (``build/checks_top65``)       SS            TT            FF
==========================================  ============  ============  ============
``link_clk`` at its port                    535.5 ps      428.3 ps      371.6 ps
port registers, mean                        500.2 ps      404.1 ps      354.0 ps
phase, ``link_clk`` less the mean           +35.3 ps      +24.2 ps      +17.6 ps
budget reference register                   503.4 ps      406.8 ps      356.3 ps
port registers, widest from the mean        29.6 ps       33.1 ps       35.4 ps
==========================================  ============  ============  ============

The phase stays inside the 55 ps that port registers may lie from their mean, but the partners must
count it. An edge at the port that comes 35.3 ps late at SS leaves a unit 35.3 ps less of its setup
share on every input to the block. On an output of the block the same phase takes 17.6 ps at FF from
the partner's hold. The port registers themselves lie within 35.4 ps of their mean, inside the
55 ps.

The resets and their minimum low times are those of the Kuchipudi-L15 interface, section Resets:

==============  ===================  ==================================================================
reset           minimum low time     rule for the chip
==============  ===================  ==================================================================
``rst_n``       100 ns               asynchronous, active low. It must also reset the units' port logic
                                     and the L2's link end, and every unit must invalidate every line
                                     that it holds when ``rst_n`` is asserted, because the block forgets
                                     its sharer records (review case S5). No port takes a transfer
                                     until the banks have cleared their tags, 64 cycles after release.
``cg_rst_n``    40 ns                asynchronous, active low, four reference cycles. The block
                                     synchronizes its release to ``ref_clk``, so the generator leaves
                                     reset just after the second rising ``ref_clk`` edge after
                                     ``cg_rst_n`` rises, and its lock time counts from there. The
                                     generator settings must be written with a command packet, and the
                                     write acknowledged, at least two reference cycles before release.
==============  ===================  ==================================================================

Port timing against link_clk
============================

The SDC times every functional port against the budget reference above, which stands for
``link_clk`` at the port. The input delays are the longest time after the edge at which the
partner's data may arrive, and the output delays the time that the partner keeps for itself before
the next edge. Both have a minimum of 0 ps.

=============================================  =====  ============  =============
interface                                      bits   input delay   output delay
=============================================  =====  ============  =============
invalidate (``tu*_inv_*``)                     360    500 ps        500 ps
texture request and return (other ``tu*``)     1504   450 ps        450 ps
L2 link (``l2_*``)                             382    600 ps        600 ps
=============================================  =====  ============  =============

Worst slack of each check on top_route_65 (``build/checks_top65``):

============================  ==========  ==========  ==========
interface and check           SS          TT          FF
============================  ==========  ==========  ==========
invalidate, input setup       65.4 ps     200.4 ps    276.5 ps
invalidate, input hold        56.8 ps     35.7 ps     22.7 ps
invalidate, output setup      8.0 ps      117.1 ps    181.7 ps
invalidate, output hold       167.8 ps    110.3 ps    74.2 ps
texture, input setup          7.0 ps      151.9 ps    236.4 ps
texture, input hold           35.0 ps     24.3 ps     17.4 ps
texture, output setup         61.7 ps     210.5 ps    287.5 ps
texture, output hold          87.6 ps     55.6 ps     34.6 ps
L2, input setup               12.2 ps     148.7 ps    213.1 ps
L2, input hold                91.0 ps     40.2 ps     10.9 ps
L2, output setup              169.7 ps    266.4 ps    317.2 ps
L2, output hold               101.0 ps    69.0 ps     48.0 ps
============================  ==========  ==========  ==========

The budgets stand, and every port check is met at every corner. The least margins are at SS: the
texture request into port 0's bank register (``tu0_req_addr[18]``, 7.0 ps of setup) and the
invalidate address out of the block (``tu7_inv_addr[31]``, 8.0 ps of setup). The sign-off's slack
group on the same layout passes every input and output item at every corner (so_top_q65b).

Pins, bumps and supplies
========================

The pin sides and layers are those of the Top floorplan, section Pins, and the CI floorplan check
holds the placed pins to them:

=====================================  ============  =================================================
ports                                  edge, layer   placement
=====================================  ============  =================================================
``tu0_*`` to ``tu7_*``                 south, M5     one span per unit, west to east in unit order
``link_clk``                           south, M5     between the spans of units 3 and 4
``l2_*``                               north, M5     middle half of the edge: fill data 0 to 127, the
                                                     fill's control, the request, the command, the
                                                     fill credit, fill data 128 to 255
``ref_clk``, ``test_clk``, ``rst_n``,   west, M4      just north of the generator's keep-out
``cg_rst_n``, ``test_mode``,
``scan_en``
``scan_in``                            west, M4      spread over the rest of the west edge
``scan_out``                           east, M4      spread over the east edge
=====================================  ============  =================================================

The block is routed on M1 to M7, and its power comes in on an M8 and M9 mesh (Top floorplan, Power
plan). Each core rail has bumps 50 um apart with 16 um pads, those of ``VSS`` offset by half a pitch
in both directions, and no core bump lands over the generator's domain. The bump file is
``signoff/l15_top_bumps.toml``, written by ``flow/top/bumps.tcl`` from the power grid, and it gives the
points on the M9 straps under each pad, which the IR analysis takes as sources. The static IR limit
is 2% on each rail, of which the block's top level keeps 1.5% and each partition 0.5%. The generator
has its own pair, ``VDDCG`` and ``VSSCG``, at the core's nominal voltage, from one bump each above it,
and its grid never touches the core's. Its figures are in the note below.

Estimates
=========

The kit's SRAM views (``fakeram_256x128``, ``fakeram7_64x256``, ``fakeregfile_64x64``) have a typical
corner only. At SS and FF the SDC gives them twice the derate instead, 10% early and late. Every
figure that rests on a path through an SRAM is therefore an estimate. These are the bank's Liberty
views at SS and FF, its port budgets, and the block's internal worst paths. The figures in these
notes are on the top's own registers, ports and generator pins and on the flat paths into the banks'
``fill_data`` registers, and no path among them passes an SRAM. They rest instead on the generator's
views, which are the project's own.

Obligations of the partners
===========================

* A texture unit takes every invalidate and acknowledges it, in order and whether or not it holds the
  line, within a bounded time that never waits for one of its own requests to be answered or for a
  return word, because a refetch waits for the L2's acknowledge and the invalidate bus is shared by all
  units.
* A unit's return FIFO has at least four slots.
* A texture unit sends return credits from the cycle in which ``tuN_req_ready`` is first high after
  ``rst_n``, since earlier pulses are ignored, and never holds more than 31 outstanding.
* A texture unit invalidates every line that it holds when ``rst_n`` is asserted.
* The L2 changes a line only after the block has acknowledged an invalidate of it, and answers every
  miss request with two beats against fill credits. The acknowledge of a flush-all or of a bank hash
  change counts as that of an invalidate of every line, except a line lost to a double tag error
  (Kuchipudi-L15 interface, section Miss requests and fills).
* Both partners clock their port logic from ``link_clk`` and count its phase into their share of the
  port budgets.

Test
====

Scan runs at 100 MHz on ``test_clk`` with ``test_mode`` and ``scan_en`` high. There are 40 chains between
``scan_in`` and ``scan_out`` of equal index. Chains 0 to 31 belong to the banks and 32 to 39 to the top.

Note to the clocking team
=========================

This note gives the generator's pins as the top's layout presents them. It is measured on
top_route_65 (``build/checks_top65``).

Output clock
------------

``u_clkgen/clk_out`` drives one pin, input ``A1`` of the test clock mux ``u_clock.u_clock_mux.u_mux``
(``AO22x2_ASAP7_75t_SL``). The mux output drives the first trunk buffer ``trunk_feed_0``
(``BUFx12f_ASAP7_75t_SL``) alone, 3.4 um away. The view allows 46.08 fF on ``clk_out``.

==================================================  ==========  ==========  ==========
top_route_65 (``build/checks_top65``)               SS          TT          FF
==================================================  ==========  ==========  ==========
load on ``clk_out``, pin                            0.52 fF     0.56 fF     0.64 fF
load on ``clk_out``, wire                           0.61 fF     0.61 fF     0.61 fF
slew at ``clk_out`` and at the mux pin              24.5 ps     17.9 ps     14.6 ps
mux delay, ``A1`` to ``Y``                          26.6 ps     19.8 ps     16.0 ps
first trunk buffer, input pin                       2.34 fF     2.53 fF     2.83 fF
mux output, wire                                    0.31 fF     0.31 fF     0.31 fF
slew at the first trunk buffer                      22.2 ps     15.6 ps     12.8 ps
==================================================  ==========  ==========  ==========

Droop warning
-------------

``u_clkgen/droop`` drives the droop register ``u_clock.droop_sample`` (``SDFHx1_ASAP7_75t_R``) alone,
6.9 um from the pin over 6.6 um of wire and no buffer. The register sits on the balanced tree, so it
takes the warning of the same ``clk_out`` edge. The SDC checks its setup from that edge and its
hold against the next one. The view's arc gives the warning at 146.0 ps after the edge at SS and
42.5 ps at FF, with the 5% late derate. The margin at 150 ps puts the warning at the requirement's
150 ps instead of the arc. The hold at 0 ps lets the warning change right at the next edge.

==================================================  ==========  ==========  ==========
top_route_65 (``build/checks_top65``)               SS          TT          FF
==================================================  ==========  ==========  ==========
register clock, late arrival                        524.2 ps    423.5 ps    370.3 ps
register clock, early arrival                       459.2 ps    371.6 ps    325.4 ps
setup slack with the view's arc                     244.1 ps    233.7 ps    234.3 ps
setup margin with the warning at 150 ps             240.1 ps    168.5 ps    126.8 ps
hold slack with the view's arc                      709.9 ps    755.6 ps    770.5 ps
hold slack with a change at 0 ps                    577.8 ps    678.9 ps    732.1 ps
==================================================  ==========  ==========  ==========

The hold check is met at every corner even with a change at 0 ps, so the design assumes no minimum
change time. It needs only that the warning of an edge is valid 150 ps after that edge and stays so
until the next edge. A stretched cycle moves the next edge later and only adds hold margin.

Settings
--------

``u_clkgen/cfg`` is driven by 16 settings registers on ``core_clk``. The SDC bounds each path to one
core cycle from the register's clock pin (``set_max_delay 1111 -ignore_clock_latency``), which also
takes the view's 250 ps setup, and cuts its hold (``set_false_path -hold``). Setup and hold against
``ref_clk`` are met by the reset sequence and not by timing. The settings are written, and the write
acknowledged, at least two reference cycles (20 ns) before ``cg_rst_n`` is released, and the generator
takes them at the first ``ref_clk`` edge at which ``u_clkgen/rst_n`` is high, at the earliest the third
rising edge after the release. The settings register changes only on a settings command or on ``rst_n``,
which clears it to 0, so the hold is static as long as neither comes between the write and the rise of
``lock``.

==================================================  ==========  ==========  ==========
top_route_65 (``build/checks_top65``)               SS          TT          FF
==================================================  ==========  ==========  ==========
slack of the one-cycle bound, at ``cfg[0]``         236.5 ps    383.7 ps    470.2 ps
register to pin, worst path                         624.5 ps    477.3 ps    390.8 ps
latest ``cfg`` change after the writing edge        1177.2 ps   927.2 ps    787.3 ps
setup margin against ``ref_clk``                    18.57 ns    18.82 ns    18.96 ns
hold against ``ref_clk``                            static      static      static
==================================================  ==========  ==========  ==========

The setup margin is the 20 ns less the latest change and the 250 ps setup, so setup is met at every
corner. It does not count the more than 20 ns from the release to the capture. The worst path crosses
646.8 um of wire, because its settings register is placed 589.8 um from ``cfg[0]``.

Lock and resets
---------------

``lock`` enters the two-stage synchronizer ``u_clock.u_lock_sync`` and ``rst_n`` the reset
synchronizer ``u_clock.u_reset_sync``. The first stage of each is an ``SDFHx1_ASAP7_75t_R``. The SDC
bounds each route to one core cycle and cuts its hold.

=====================  ====================  ========  ========  =======  ================  ===============
route, top_route_65    first stage           distance  wire      buffers  delay, SS and FF  bound slack, SS
=====================  ====================  ========  ========  =======  ================  ===============
``u_clkgen/lock``      ``sync_first``        6.6 um    6.3 um    0        0.1, 0.1 ps       1076.8 ps
``rst_n`` port         ``sync_first``        90.9 um   90.3 um   1        53.0, 30.3 ps     1009.2 ps
=====================  ====================  ========  ========  =======  ================  ===============

Distances run from pin to pin in a straight Manhattan line (``build/checks_top65``). The lock
synchronizer sits beside the generator's pin, since the placement stage moves whatever the droop and
lock pins drive just north of the keep-out. Its first stage needs only the bound, because ``lock`` is
asynchronous.

``cg_rst_n`` enters the generator's reset synchronizer ``u_generator_reset_sync``, two flops on
``ref_clk`` (``sync_first`` and ``sync_second``) that ``cg_rst_n`` clears at once, and ``sync_second``
drives ``u_clkgen/rst_n``. The SDC bounds the route from the port to the two flops to one core cycle
and cuts its hold. The view gives ``rst_n`` a setup of 250 ps and a hold of 80 ps against ``ref_clk``,
and the release of ``u_clkgen/rst_n``, just after the second rising ``ref_clk`` edge after ``cg_rst_n``
rises, is a path on ``ref_clk`` from ``sync_second`` that is timed against both. The chip may therefore
assert and release ``cg_rst_n`` at any phase of ``ref_clk``. Its fall reaches ``u_clkgen/rst_n`` without
a ``ref_clk`` edge and is not timed, and the design takes it that the generator enters reset at the
first or second ``ref_clk`` edge after that fall.

On top_route_65 both flops are ``DFFASRHQNx1_ASAP7_75t_R``, clocked through ``ref_clk_sync_buffer``
(``BUFx4_ASAP7_75t_SL``), which the tree stage places beside them; the ``ref_clk`` edge reaches their
clock pins 32.2 ps after the port at SS, 23.1 ps at TT and 18.3 ps at FF (late arrivals).
``cg_rst_n`` reaches their clear pins over 7.0 um of wire through one buffer, and the port lies
6.8 um from ``sync_first`` and 7.4 um from ``sync_second``. The release runs from ``sync_second`` to
``u_clkgen/rst_n``, 15.5 um away, over 14.5 um of wire through 7 buffers. Its slacks below already
count the view's setup and hold.

==================================================  ==========  ==========  ==========
top_route_65 (``build/checks_top65``)               SS          TT          FF
==================================================  ==========  ==========  ==========
``cg_rst_n`` to either flop, delay                  25.6 ps     18.1 ps     13.8 ps
slack of the one-cycle bound, worse flop            1107.5 ps   1107.9 ps   1108.2 ps
release at ``u_clkgen/rst_n``, late arrival         302.4 ps    200.4 ps    143.6 ps
release at ``u_clkgen/rst_n``, early arrival        257.1 ps    173.2 ps    125.9 ps
setup slack against the view's 250 ps               9424.2 ps   9524.0 ps   9579.7 ps
hold slack against the view's 80 ps                 161.6 ps    80.2 ps     34.1 ps
==================================================  ==========  ==========  ==========

The release meets the view's setup and hold at every corner, with the least margin in hold at FF.
The sign-off's clock tree and port buffer items pass on this layout.

Supply and keep-out
-------------------

==================  ===========================  ==============================  ===========================
net                 pins on the net              bump, centre                    static IR drop at 3.0 mA
==================  ===========================  ==============================  ===========================
``VDDCG``           ``u_clkgen/VDDCG`` alone     (9.264, 19.064) um, over its    0.144% (1.010 mV), at most
                                                 M9 strap at x = 8.464 to        1.5%
                                                 10.064 um
``VSSCG``           ``u_clkgen/VSSCG`` alone     (33.264, 19.064) um, over its   0.055% (0.385 mV), at most
                                                 M9 strap at x = 32.464 to       1.5%
                                                 34.064 um
==================  ===========================  ==============================  ===========================

The nets and bumps are read from top_route_65 and the bump file by the report. The IR drop is that
of our own generator IR check on top_route_65 (``build/checks_top65``), which loads the generator
with 3 mA at 0.7 V, and the report reads it from that check's log. The same check run found no cell
in the 5 um keep-out, from (3.064, 3.064) to (41.064, 35.064) um. Of 61,216 routed signal nets, only
the nets of the generator's pins have shapes there on M1 to M7 (27 shapes).
