=================================
Kuchipudi-L15 integration notes
=================================

Kuchipudi-L15 is placed on the chip as one hard block, ``l15_top``, of 781.44 x 355.32 um as handed
over from top_final_3; the present floorplan is 790.08 x 359.37 um (Top floorplan, Outline). It holds
the eight bank partitions, the top's own logic and the clock generator ``u_clkgen`` in its south-west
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
file with its source and checksum. ``build/handoff_try`` holds such a folder, made from bank_route_8
and top_final_3.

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

The top is not signed off. Its best routed layout is top_route_45 (``build/l15_top_r45``, on
bank_route_8's views): routed with no marker, and its sign-off run top_full_7 passes LVS, IR drop and
routing and leaves slack, clocks and the electrical checks open, which stand in ``signoff/pending``;
its DRC was not run to its end. Every figure below is from that layout after the ECO's Vt mode and
will move with the next one; the hand-off views in ``build/handoff_try`` are still top_final_3's.
top_route_45 does not contain the generator's reset synchronizer, whose figures are not yet measured.
The figures were measured by ``make clock-interface-report`` (``scripts/clock_interface_report.tcl``),
which reads the final database with a SPEF, the bank's Liberty and the functional SDC in one openroad
session a corner, and prints each item as one ``ITEM`` line. This run read the flow's own
extraction of the final layout (``final.spef``), and its logs are in ``build/checks_top45``:

.. code-block:: text

   make clock-interface-report CHECK_BUILD=build/checks_top45 \
     CHECK_TOP_ODB=build/l15_top_r45/final.odb CHECK_TOP_SPEF=build/l15_top_r45/final.spef \
     CHECK_BANK_LIB=build/bank_view_r8/l15_bank_%.lib CHECK_THREADS=2

The script fails with a ``FAIL`` line on a missing input or an item that it cannot find. It was seen
to do so once with a SPEF that did not exist and once with an IR log that held no IR lines. Timing
is read with the SDC's 5% derates and its uncertainty of 30 ps for setup and 8 ps for hold, and a
clock arrival is the mean of its early and late arrival, as the port budgets count it.

Clocks and resets
=================

==============  =====================================  ==========  =============================================
clock           source                                 period      seen by the partners
==============  =====================================  ==========  =============================================
``ref_clk``     port, from the package                 10 ns       asynchronous to the core, generator only
``core_clk``    ``u_clkgen/clk_out``, after the mux    1.111 ns    as ``link_clk``
``link_clk``    a leaf of the balanced tree            1.111 ns    the clock of every functional port
``test_clk``    port, selected by ``test_mode``        10 ns       scan shift only
==============  =====================================  ==========  =============================================

The texture units' port logic and the L2's link end must be clocked from ``link_clk``. Its edge at
the port stands for the mean clock arrival of the block's port registers, and every functional port
delay counts from it. While the generator is in reset or unlocked, ``link_clk`` runs at the reference
frequency, and every port transfer still takes one cycle of it.

The phase of ``link_clk`` against the port registers (cases S3 and C7 of the Kuchipudi-L15 design
review) is measured on top_route_45. The port registers are taken as the sign-off tool counts them: every top
register at the far end of a path from a ``tu*`` or ``l2_*`` input, and every one at the start of a
path to such an output. That gives 2,452 registers, the sign-off run's own count. The budgets' own
reference is the register that the SDC's ``at_mean_arrival`` picks, the one nearest the mean arrival
of all the top's registers.

==========================================  ============  ============  ============
top_route_45 (``build/checks_top45``)       SS            TT            FF
==========================================  ============  ============  ============
``link_clk`` at its port                    519.5 ps      420.1 ps      367.9 ps
port registers, mean                        491.2 ps      400.6 ps      353.7 ps
phase, ``link_clk`` less the mean           +28.3 ps      +19.5 ps      +14.2 ps
budget reference register                   491.6 ps      401.1 ps      354.1 ps
port registers, widest from the mean        29.3 ps       23.8 ps       30.0 ps
==========================================  ============  ============  ============

The phase stays inside the 55 ps that port registers may lie from their mean, but the partners must
count it. An edge at the port that comes 28.3 ps late at SS leaves a unit 28.3 ps less of its setup
share on every input to the block. On an output of the block the same phase takes 14.2 ps at FF from
the partner's hold. The port registers themselves lie within 30.0 ps of their mean, inside the
55 ps; on top_final_3 they spread to 87.7 ps.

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

Worst slack of each check on top_route_45 (``build/checks_top45``):

============================  ==========  ==========  ==========
interface and check           SS          TT          FF
============================  ==========  ==========  ==========
invalidate, input setup       94.3 ps     230.6 ps    289.6 ps
invalidate, input hold        34.6 ps     22.2 ps     10.6 ps
invalidate, output setup      2.8 ps      116.0 ps    191.8 ps
invalidate, output hold       154.0 ps    104.4 ps    75.7 ps
texture, input setup          8.7 ps      162.3 ps    248.6 ps
texture, input hold           -12.2 ps    -4.3 ps     -4.2 ps
texture, output setup         74.6 ps     201.7 ps    282.9 ps
texture, output hold          89.7 ps     60.7 ps     41.0 ps
L2, input setup               -14.1 ps    104.5 ps    161.5 ps
L2, input hold                86.7 ps     50.1 ps     22.6 ps
L2, output setup              186.3 ps    266.2 ps    309.0 ps
L2, output hold               130.2 ps    104.5 ps    78.2 ps
============================  ==========  ==========  ==========

The budgets stand, and the misses are the block's to close in its next layout: at SS
``l2_cmd_data[61]`` into a miss buffer's count (setup), and at every corner ``tu2_req_addr[3]`` into
port 2's skid register (hold). The sign-off run on the same layout gives the same hold at SS
(-12.2 ps), -4.3 ps at TT and -4.2 ps at FF (top_full_7). top_final_3's worst were -112.5 ps on the
invalidate outputs and -29.8 ps of L2 input hold at FF.

Pins, bumps and supplies
========================

The pin sides and layers are those of the Top floorplan, section Pins, and the CI floorplan check
holds the placed pins to them:

=====================================  ============  =================================================
ports                                  edge, layer   placement
=====================================  ============  =================================================
``tu0_*`` to ``tu7_*``                 south, M5     one span per unit, west to east in unit order
``link_clk``                           south, M5     between the spans of units 3 and 4 (x = 410.46 um
                                                     in top_final_3)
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
notes are on the top's own registers, ports and generator pins, and no path among them passes an
SRAM. They rest instead on the generator's views, which are the project's own.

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
top_route_45 (``build/checks_top45``) and will be measured again on the closed layout.

Output clock
------------

``u_clkgen/clk_out`` drives one pin, input ``A1`` of the test clock mux ``u_clock.u_clock_mux.u_mux``
(``AO22x2_ASAP7_75t_SL``). The mux output drives the first trunk buffer ``trunk_feed_0``
(``BUFx12f_ASAP7_75t_SL``) alone, 3.4 um away. The view allows 46.08 fF on ``clk_out``.

==================================================  ==========  ==========  ==========
top_route_45 (``build/checks_top45``)               SS          TT          FF
==================================================  ==========  ==========  ==========
load on ``clk_out``, pin                            0.52 fF     0.56 fF     0.64 fF
load on ``clk_out``, wire                           0.61 fF     0.61 fF     0.61 fF
slew at ``clk_out`` and at the mux pin              24.5 ps     17.9 ps     14.6 ps
mux delay, ``A1`` to ``Y``                          26.6 ps     19.8 ps     16.0 ps
first trunk buffer, input pin                       2.34 fF     2.53 fF     2.83 fF
mux output, wire                                    0.30 fF     0.30 fF     0.30 fF
slew at the first trunk buffer                      22.5 ps     15.8 ps     12.9 ps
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
top_route_45 (``build/checks_top45``)               SS          TT          FF
==================================================  ==========  ==========  ==========
register clock, late arrival                        514.7 ps    418.6 ps    368.3 ps
register clock, early arrival                       450.6 ps    367.4 ps    323.6 ps
setup slack with the view's arc                     234.8 ps    229.1 ps    232.2 ps
setup margin with the warning at 150 ps             230.8 ps    163.9 ps    124.7 ps
hold slack with the view's arc                      719.8 ps    760.8 ps    772.9 ps
hold slack with a change at 0 ps                    587.9 ps    684.1 ps    734.5 ps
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
top_route_45 (``build/checks_top45``)               SS          TT          FF
==================================================  ==========  ==========  ==========
slack of the one-cycle bound, at ``cfg[6]``         135.5 ps    294.7 ps    390.6 ps
register to pin, worst path                         725.5 ps    566.3 ps    470.4 ps
latest ``cfg`` change after the writing edge        1243.1 ps   992.9 ps    849.4 ps
setup margin against ``ref_clk``                    18.51 ns    18.76 ns    18.90 ns
hold against ``ref_clk``                            static      static      static
==================================================  ==========  ==========  ==========

The setup margin is the 20 ns less the latest change and the 250 ps setup, so setup is met at every
corner. It does not count the more than 20 ns from the release to the capture. The worst path crosses
728 um of wire, because its settings register is placed 700 um from ``cfg[6]``.

Lock and resets
---------------

``lock`` enters the two-stage synchronizer ``u_clock.u_lock_sync`` and ``rst_n`` the reset
synchronizer ``u_clock.u_reset_sync``. The first stage of each is an ``SDFHx1_ASAP7_75t_R``. The SDC
bounds each route to one core cycle and cuts its hold.

=====================  ====================  ========  ========  =======  ================  ===============
route, top_route_45    first stage           distance  wire      buffers  delay, SS and FF  bound slack, SS
=====================  ====================  ========  ========  =======  ================  ===============
``u_clkgen/lock``      ``sync_first``        6.6 um    6.3 um    0        0.1, 0.1 ps       1076.9 ps
``rst_n`` port         ``sync_first``        90.6 um   90.2 um   1        61.9, 35.4 ps     996.8 ps
=====================  ====================  ========  ========  =======  ================  ===============

Distances run from pin to pin in a straight Manhattan line (``build/checks_top45``). The lock
synchronizer sits beside the generator's pin, since the placement stage moves whatever the droop and
lock pins drive just north of the keep-out (on top_final_3 it stood 292 um away). Its first stage
needs only the bound, because ``lock`` is asynchronous.

``cg_rst_n`` enters the generator's reset synchronizer ``u_generator_reset_sync``, two flops on
``ref_clk`` (``sync_first`` and ``sync_second``) that ``cg_rst_n`` clears at once, and ``sync_second``
drives ``u_clkgen/rst_n``. The SDC bounds the route from the port to the two flops to one core cycle
and cuts its hold. The view gives ``rst_n`` a setup of 250 ps and a hold of 80 ps against ``ref_clk``,
and the release of ``u_clkgen/rst_n``, just after the second rising ``ref_clk`` edge after ``cg_rst_n``
rises, is a path on ``ref_clk`` from ``sync_second`` that is timed against both. The chip may therefore
assert and release ``cg_rst_n`` at any phase of ``ref_clk``. Its fall reaches ``u_clkgen/rst_n`` without
a ``ref_clk`` edge and is not timed, and the design takes it that the generator enters reset at the
first or second ``ref_clk`` edge after that fall. top_route_45 does not contain the synchronizer, so
the route from the port, the route from ``sync_second`` to the pin and the slack of the release against
the view's setup and hold are not yet measured on a routed layout.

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

The nets and bumps are read from top_route_45 and the bump file by the report. The IR drop is that
of our own generator IR check on top_route_45 (``build/checks_top45``), which loads the generator
with 3 mA at 0.7 V, and the report reads it from that check's log. The same check run found no cell
in the 5 um keep-out, from (3.064, 3.064) to (41.064, 35.064) um. Of 56,476 routed signal nets, only
the nets of the generator's pins have shapes there on M1 to M7 (31 shapes).
