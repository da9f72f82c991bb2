======================================================
top_place_4: test controls held, repair after legalizing
======================================================

Same netlist as top_place_3, on a floorplan and grid rebuilt because the flow now also reads the
SRAM views (so that the SDC's derates find their cells in the flow's own sessions). ``scan_en`` and
``test_mode`` are freed of their case analysis only around the two electrical repairs, and one
more repair runs after legalization.

.. code-block:: text

   tns max -28662.87
   wns max -233.61

.. code-block:: text

   -233.6     8 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.head_match
   -154.2    16 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.count[*]
   -135.9   360 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.head_q[*]
   -102.6     8 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.u_head_gate.u_icg/ENA
    -59.1     2 tu0_inv_ready -> port[*].u_port.open_count[*]
    -56.9     6 l2_cmd_data[*] -> u_l2.u_arbiter.priority_mask[*]
    -17.4     2 u_bank4/ret_slot[*] -> u_return_crossbar.lane[*].u_arbiter.credits[*]

The L2 command port into the miss buffers' head compare is still the worst path by far, and it is
one for the RTL (a register at the port). Without the test controls timed as data, the ret_slot
path recovered to -17.4 ps.

20 slew faults are left (worst 492 ps on ``_23600_/Y``, against 320 ps) and one capacitance fault,
``u_clkgen/lock`` at 15.92 fF against 11.52 fF, although its loads were moved beside the pin.
Neither was looked into further.

Congestion, 20 um tiles, no global-route overflow:

.. code-block:: text

   congestion: south strip            M2 mean  32.6%, worst tile 103.8% at (400, 20) um
   congestion: south strip            M4 mean  28.9%, worst tile  91.7% at (400, 40) um
   congestion: south strip            M6 mean   6.8%, worst tile  45.9% at (400, 40) um
   congestion: north strip            M2 mean  26.2%, worst tile  86.7% at (260, 320) um
   congestion: north strip            M4 mean  30.4%, worst tile  86.0% at (260, 320) um

=========================  ============  ============
figure                     top_place_3   top_place_4
=========================  ============  ============
WNS at SS                  -285.0 ps     -233.6 ps
TNS                        -50.98 ns     -28.66 ns
failing endpoints          450           425
slew faults left           28            20
cells as placed, no taps   38,635        38,648
SLVT cells                 1,412         1,505 (3.9%)
=========================  ============  ============

``scripts/check_top_floorplan.tcl`` passed all 17 items. Picture: ``runs/top_place_4.png`` (banks grey,
generator brown with its keep-out, cells blue, flops green, pins red).
