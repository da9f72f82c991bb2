==========================================================
top_place_3: generator loads held beside the generator
==========================================================

Same netlist and floorplan as top_place_2. After global placement the flow now moves whatever
``u_clkgen/droop`` and ``u_clkgen/lock`` drive to just north of the keep-out, above each pin, and
frees ``scan_en`` and ``test_mode`` from their case analysis so that the resizer buffers them.

.. code-block:: text

   tns max -50982.99
   wns max -285.01

The ``u_clkgen/droop`` capacitance fault and the ``scan_en`` slew fault of top_place_2 were gone. A first
try held the two loads in a placement region of 6 um by 38 um instead, and global placement stopped
at its first iteration:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The failing groups are those of top_place_2, each a little worse, since the freed test controls were
timed as data through the whole run (the clock mux select and the banks' ``test_mode`` pins):

.. code-block:: text

   -285.0     8 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.head_match
   -184.3    16 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.count[*]
   -179.4   360 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.head_q[*]
   -143.1     8 u_bank4/ret_slot[*] -> u_return_crossbar.lane[*].u_arbiter.credits[*]
   -138.5     7 l2_cmd_data[*] -> u_l2.u_arbiter.priority_mask[*]
    -85.9     2 u_request_crossbar.column[*].u_column.credit_count[*]$_SDFF_PN0_/QN -> ...address_q[*]
    -62.8     3 tu0_inv_ready -> port[*].u_port.open_count[*]

28 slew faults (worst 623 ps on ``_23600_/Y`` against 320 ps) were left at the end by timing repair
and legalization, which ran after the last electrical repair. The flow now frees the test controls only around
the electrical repairs and runs one more repair after legalization.

The early sign-off on this database ended in SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed.

=========================  ============  ============
figure                     top_place_2   top_place_3
=========================  ============  ============
WNS at SS                  -222.4 ps     -285.0 ps
TNS                        -27.54 ns     -50.98 ns
failing endpoints          426           450
cells as placed, no taps   38,622        38,635
SLVT cells                 1,505         1,412
droop pin load             17.25 fF      within 11.52 fF
=========================  ============  ============
