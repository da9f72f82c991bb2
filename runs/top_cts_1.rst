=====================================================
top_cts_1: the top's own trunk and its register tree
=====================================================

This run took top_place_8's RTL through synthesis, floorplan, placement and ``flow/top/cts.tcl`` with
``make top-final TOP_THREADS=6`` on a copy of the routed bank's abstract (bank_route_1: 177.01 x
125.55 um, SLVT tree, extracted parasitics). It stopped in ``flow/top/route.tcl`` at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank0/clk (l15_bank).

The bank's clock pin was placed 0.048 um wide, twice M5's width, so on its track it also covered the
next one. The same pin gave the bank two M5.S.1 markers (bank_route_3). The bank's floorplan now gives
it M5's own width, and the bank is being rebuilt, so the top's route waits for that abstract.

Congestion
==========

The placement stage's global route, cut to five rounds since it only draws the map, ended with
overflow, mostly on M3 and M5 in column channel 1 and in the middle of the south strip, where the
crossbars and the L2 interface gather (runs/top_place_8.png):

.. code-block:: text

   M3              3717137        831189           22.36%             0 / 10 / 265202
   M5              2772996        222489            8.02%             0 /  4 / 74038
   congestion: bank rows and channels M3 mean  29.7%, worst tile 181.4% at (380, 160) um
   congestion: bank rows and channels M5 mean  17.0%, worst tile 197.6% at (380, 60) um
   congestion: south strip            M2 mean  35.0%, worst tile 103.8% at (400, 20) um

The 12 um column channel cannot carry the crossbar columns that placement pulled into it. This is open
and must be solved before the top is routed: the cells there need spreading (a lower density or soft
blockages over the channel) or the crossbar columns need to sit at their banks.

Tree
====

Before the committed version, trials on top_place_7's database showed two faults of the first script.
Eight leaf groups, one on each bank's tap, had trees of 3 to 1,452 sinks and so arrivals 100 ps
apart, which broke the port registers' hold by up to 180 ps. One register tree rooted at the common
point, which the tree builder balances as a whole, took hold repair from 3,771 endpoints to 1,729
before repair. A loop variable of the NDR step also hung that root on bank 7's tap at first.

.. code-block:: text

   trunk feed: 430.4 um in 4 stages to (375.16, 125.62)
   register tree: 3146 clock pins
   link_clk from leaf net clknet_leaf_86_leaf_root_clk_regs, 7.4 um from its pin
     1.4 1458.4 ^ u_bank0/clk (l15_bank)
     1.4 1463.6 ^ u_bank7/clk (l15_bank)
     1.2  613.8 ^ u_request_crossbar.column[0].u_column.valid_q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)

The bank pins are reached at 347 to 353 ps at SS, against the plan's 330 ps for the mux and trunk, so
the trunk's own skew is 6 ps. The top's registers come at about 557 to 614 ps, and the bank's own
registers at its pin plus 200 to 293 ps, so insertion is over the 595 ps limit at both levels'
latest sinks. These are placement estimates, and the flat measurement waits for the routed top.

Repair
======

.. code-block:: text

   wns max -276.73     (tree built, before repair)
   worst slack min -158.84
   [INFO RSZ-0032] Inserted 7251 hold buffers.
   wns max -33.15      (after repair)
   worst slack min 14.87

The worst path left is the return arbiter's round trip within one cycle: ``u_bank4/ret_slot[7]`` at
860.7 ps (the bank's arc holds its own 240 ps of tree), through the arbiter, back into
``u_bank4/ret_grant[7]`` with 524 ps of slew at the pin. Flat timing on the placed databases showed the
same path (runs/own_checks_1.rst). The bank's port budget assumed every port registered at both ends,
which this path is not, so it is open as a budget fault and not only a repair one.

7,251 hold buffers are more than the top's own logic should need, and where they went has not been
looked at yet. Neither have the clock-pin slew, the port-register skew and the routed congestion.

=========================  ================  =================
figure                     top_place_8       top_cts_1
=========================  ================  =================
bank abstract              placed, ideal     routed (copy)
setup WNS at SS            0.0 ps (ideal)    -33.2 ps
hold WNS (SS and FF)       not timed         +14.9 ps
hold buffers               none              7,251
design area                184,910 um2       186,179 um2
=========================  ================  =================

Trial: soft blockages over the column channels
===============================================

A trial placement (``make top-place TOP_BUILD=build/top_fp2``, the same views) put a soft placement
blockage over each of the three column channels, so that global placement would keep the crossbar
logic out of them. It did not help, and the floorplan change was taken out again:

.. code-block:: text

   M3              3717137        887770           23.88%             1 /  7 / 303258
   M7              2107298         15322            0.73%             0 /  1 / 221
   wns max -22.16
   congestion: bank rows and channels M3 mean  30.7%, worst tile 171.6% at (380, 60) um

Overflow on M3 rose from 265,202 to 303,258, and WNS at placement went from 0 to -22 ps. M7, the only
layer over the banks, carried under 1% of its resources in both runs, so the north-south wires
between the strips go through the channels and not over the banks as the floorplan intends. Why the
router keeps them off M7 has not been found yet.
