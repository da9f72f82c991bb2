=====================================================================
top_place_6 to top_place_8: scan chains, scan ports, bank pins, hold
=====================================================================

These two runs placed the RTL of top_place_5 with the open-invalidate flag fix, on the placed bank's
abstract (bank_place_3), at SS with ideal clocks from ``flow/top/clock_estimate.tcl``. Both were stopped
in the global route that draws the congestion map, once the timing and slew reports had been written,
so neither has an overflow figure.

top_place_6 added the top's scan chains and cut ``scan_in`` from timing in the functional mode. The
two worst groups of top_place_5 came from ``scan_in`` into the banks' scan pins, timed against the
450 ps input budget over up to 700 um of wire. The bank's Liberty view keeps an unconditional setup
arc on its scan inputs, so the case analysis on ``scan_en`` cannot remove the path there, and the
SDC now names it as false with its reason. The testbench drives ``scan_in`` with random values in
every functional run, so a netlist that reads it would fail the gate-level bench. The worst path was
then the L2 command port into the miss buffers' counts through three half adders:

.. code-block:: text

   Startpoint: l2_cmd_data[61] (input port clocked by core_clk)
   Endpoint: u_l2.buffer[1].u_buffer.count[0]$_SDFF_PN0_
      21.0 1120.8 v _46567_/CON (HAxp5_ASAP7_75t_R)
      54.6 1453.8 v _46778_/SN (HAxp5_ASAP7_75t_R)
      39.7 1493.6 ^ _46840_/CON (HAxp5_ASAP7_75t_R)
                             -67.5   slack (VIOLATED)

Its 393 slew faults were all on nets with a bank pin, for example ``bank_ret_unit[23]`` from
``u_bank7/ret_unit[2]`` with 68 fF of wire to a buffer 360 um away. The resizer does not repair a
net with a macro pin on it. In top_place_7 every bank pin whose net reaches more than 30 um gets a
``BUFx4`` just outside the bank (4,168 of them), and the top is synthesized without the adder map.
Slew faults fell to 140, and the worst path moved to the miss hold:

.. code-block:: text

   Startpoint: u_command.miss_hold_line_q$_SDFF_PN0_
   Endpoint: u_l2.request_address_q[41]$_DFF_P_
      92.3  542.3 v u_command.miss_hold_line_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
      70.8  748.5 v wire32218/Y (BUFx16f_ASAP7_75t_R)
     129.0 1335.4 v _26426_/Y (OA211x2_ASAP7_75t_R)
                             -84.3   slack (VIOLATED)

The one hold register fans out to the eight buffers' hold terms before the arbiter, and that alone
took 260 ps. The L2 interface now keeps a copy of each hold register beside every buffer, loaded from
the command decoder's next state (kit flops, so synthesis does not merge them). The l2_cmd path into
the miss credits (-34 ps) is cut at a register: the grant and the accept-edge hold are registered
apart and combined after the registers. ``scan_out`` is cut from functional timing like ``scan_in``,
since the tester reads it only while shifting (-35 ps on chain 33). Both benches pass on the new
RTL (``signoff run --only lock,design,bench``).

Two faults of the pin buffering were found in top_place_7's slew list: the buffers of the banks'
north-edge pins were put at the south edge, 125 um away, because the test of the pin's edge compared
its centre with the outline, and ``improve_placement`` after the last repair moved repair buffers
back to the ends of their wires. Both were fixed for top_place_8, which also placed the new RTL:

.. code-block:: text

   bank pin buffers: 4218
   tns max 0.00
   wns max 0.00
   u_l2.buffer[3].u_buffer.entry[0].data_q[44]$_DFF_P_/D  320.00  344.84  -24.84 (VIOLATED)

=========================  ============  ============  ============  ============
figure                     top_place_5   top_place_6   top_place_7   top_place_8
=========================  ============  ============  ============  ============
WNS at SS                  -246.4 ps     -67.5 ps      -84.3 ps      0.0 ps
TNS                        -1.61 ns      -0.78 ns      -0.33 ns      0.0 ns
slew faults left           336           393           140           4
synthesized cells          26,869        26,869        27,864        27,994
scan flops at the top      none          5,208         5,208         5,225
=========================  ============  ============  ============  ============

Timing at placement is now met with ideal clocks of the estimated arrivals. top_place_8's global
route for the congestion map needed extra iterations against overflow, as top_place_6's did, and was
not waited for, so its congestion is read from the first routed pass instead. The picture is
``runs/top_place_8.png``: the crossbars and the L2 interface gather around column channel 1 and in
the middle of the south strip.

``scripts/check_top_floorplan.tcl`` passes on the top_place_7 database, with chains 32 to 39 of 651
flops each, and it failed as it should on a copy with one SI pin cut.
