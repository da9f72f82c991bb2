====================================================
top_place_2: placement with the corrected estimates
====================================================

The RTL changed between top_place_1 and this run, so ``make top-place`` synthesized again first
(26,869 cells) and rebuilt the floorplan and grid. The clock estimate now gives the clock gates' CLK
pins the sinks' 450 ps, and the wire estimate averages M4 to M7 instead of the platform's M2 to M7.
The bank is still the 180 x 128 um stand-in.

.. code-block:: text

   tns max -27536.05
   wns max -222.44

The 426 failing endpoints fall into a few groups (worst slack, endpoints, start and end):

.. code-block:: text

   -222.4     8 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.head_match
   -157.8    16 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.count[*]
   -139.1   360 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.head_q[*]
   -106.1     8 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.u_head_gate.u_icg/ENA
   -105.4     3 u_bank4/ret_slot[*] -> u_return_crossbar.lane[*].u_arbiter.credits[*]
    -60.3     6 l2_cmd_data[*] -> u_l2.u_arbiter.priority_mask[*]
    -59.8     2 tu0_inv_ready -> port[*].u_port.open_count[*]
    -32.1     2 l2_cmd_data[*] -> u_l2.miss_credit_q[*]
    -26.0     1 port[*].u_port.head_bank_q[*]$_DFF_P_/QN -> u_request_crossbar.column[*].u_column.credit_count[*]

Every group but the last starts at an input port or at a bank output and ends after a comparator
or a counter in the same cycle, so the cause is logic depth, not wire:

- ``l2_cmd_data[61]`` arrives at 600 ps (the L2 budget) and passes about 670 ps of logic, a 42-bit
  address compare against each miss buffer's head (``l15_miss_buffer``, ``head_match_q``), before
  its register. The port is not registered first.
- ``u_bank4/ret_slot[1]`` crosses to the return arbiter of unit 1 (about 260 ps of wire and
  buffers) and then passes the arbiter's grant and its credit counter (about 700 ps) to
  ``credits[4]``.
- ``tu0_inv_ready`` (500 ps budget) goes through the acknowledge FIFO's count adder before
  ``open_count[4]``.

These need a register at the port, or the arbiter's grant registered before the credit count, in the
top RTL. Placement cannot recover 220 ps on them.

The paths that the exceptions bound met:

=============================================  ==========  ================================
path                                           slack       note
=============================================  ==========  ================================
``u_clkgen/droop`` to ``u_clock.droop_sample``  +209.8 ps  multicycle 0, arrives at 175 ps
settings to ``u_clkgen/cfg``                   +343.2 ps   1,111 ps bound less 250 ps setup
=============================================  ==========  ================================

Two electrical faults were left after repair: the ``scan_en`` net to the clock gates' SE pins had a
slew of 4,647 ps, because the mode's case analysis makes it a constant that the resizer never
buffers, and ``u_clkgen/droop`` drove 17.25 fF against its 11.52 fF limit, because the droop register
was placed far from the generator. Both are fixed for top_place_3: the flow frees ``scan_en`` and
``test_mode`` of their case analysis, and moves the droop and lock loads next to the generator's pins
before legalization.

Congestion from the global route (no overflow on any layer), in 20 um tiles:

.. code-block:: text

   congestion: south strip            M2 mean  32.4%, worst tile 102.0% at (400, 20) um
   congestion: south strip            M4 mean  29.3%, worst tile  90.4% at (400, 40) um
   congestion: south strip            M6 mean   6.8%, worst tile  50.1% at (400, 40) um
   congestion: bank rows and channels M3 mean  15.6%, worst tile  84.0% at (360, 60) um
   congestion: bank rows and channels M4 mean  23.8%, worst tile  86.8% at (340, 180) um
   congestion: north strip            M2 mean  25.8%, worst tile  86.2% at (260, 320) um
   congestion: north strip            M4 mean  30.3%, worst tile  86.8% at (260, 320) um

The hot spot is the middle of the south strip, where the return arbiters and columns sit, and the
router fills M2 and M4 there first while M6 is at half. The strips' mean use of about 30% on M2 and M4
says the 56 and 16 um from the cut counts are enough, with room to spare on M6.

=========================  ============  ============
figure                     top_place_1   top_place_2
=========================  ============  ============
WNS at SS                  -172.7 ps     -222.4 ps
TNS                        -3.51 ns      -27.54 ns
cells as placed, no taps   39,378        38,622
SLVT cells                               1,505 (3.9%)
global route overflow      0             0
=========================  ============  ============

The WNS moved with the RTL (the miss buffers' head compare is new), not with the estimates. The
early sign-off on this database (``signoff run signoff/l15_top.toml --early build/l15_top/place.odb``)
ended in SIGNOFF PARTIAL with lock, placement (taps of 38,622 of 38,622 cells), exceptions,
constrained and sdc passed, and ``scripts/check_top_floorplan.tcl`` passed every item. Its keep-out
wire item is vacuous before routing.

The picture of the placed top is that of top_place_4 (``runs/top_place_4.png``), which looks the same
at this scale.
