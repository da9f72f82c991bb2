==============================================================
top_place_5: port paths restructured, first 1.4:1 bank abstract
==============================================================

The L2 command port reached the miss buffers' head compare, head registers and head clock gates
through the accept-edge miss hold, and ``tu0_inv_ready`` reached the open-invalidate count through
its adder. Neither can be recovered by placement, because a path from ``l2_*`` has about 450 ps and
one from ``tuN_inv_ready`` about 550 ps before setup. We changed the RTL so that both inputs pass
only a few gates before a register (Top level, L2 interface and Texture ports):

- The miss buffer is now a two-entry ring, so a pop moves only the read pointer and the count. Each
  entry keeps its own registered line match, and the hold is the last AND term of the pops, the
  ``l2_req`` valid bit and the arbiter rotation. The ``l2_req`` field register is gated on any grant.
- The open-invalidate FIFO is pushed from the registered transfer one edge later, and the limit of
  16 counts the push still pending.
- The return arbiter counts credits and open slots and moves its round-robin pointer from a
  registered grant, and it grants nothing in the cycle after a grant (which it never did).

This run also read the regenerated bank abstract (176.74 x 125.28 um), so the die shrank from
762.2 x 346.7 um to 749.4 x 340.7 um and the figures below are not a comparison of the RTL alone.
The bank's timing is that of its abstract, so every figure here is an estimate.

.. code-block:: text

   tns max -1612.15
   wns max -246.35

.. code-block:: text

   -246.4     4 scan_in[*] -> u_bank3/scan_in[*]
   -171.7     4 scan_in[*] -> u_bank7/scan_in[*]
    -98.7    16 port[*].u_port.open_count[*]$_SDFF_PN0_/QN -> u_invalidate.bus_address_q[*]
    -11.0     5 l2_cmd_data[*] -> u_l2.buffer[*].u_buffer.count[*]

The command port now fails only into the count of five miss buffers, by 11 ps, and the worst
``ret_slot`` path has 511.8 ps of slack. The two worst groups are new. They come from the scan
inputs, timed in the functional mode against the 450 ps input delay, into the scan pins of the new
bank abstract, which the old abstract did not time. This is a constraint or abstract question and
was not looked into. The open-count group was introduced by this change, since the full flag had
become a decode of the count and the pending push ahead of the fan-out arbiter. The RTL was then
changed to register the flag, with the transfer as its last term, and that version passed lint and
the testbench but has not been synthesized or placed.

Slew faults rose to 336 (worst 692 ps on ``place27097/A``, against 320 ps), almost all on the nets
from the new abstract's ``ret_data`` and ``ret_tag`` pins into the return crossbar. The
``u_clkgen/lock`` capacitance fault is 20.58 fF against 11.52 fF. Neither was looked into.

=========================  ============  ============
figure                     top_place_4   top_place_5
=========================  ============  ============
bank abstract              stand-in      1.4:1
WNS at SS                  -233.6 ps     -246.4 ps
TNS                        -28.66 ns     -1.61 ns
failing endpoints          425           29
slew faults left           20            336
cells as placed, no taps   38,648        39,328
SLVT cells                 1,505 (3.9%)  97 (0.2%)
design area                191,146 um2   183,816 um2
=========================  ============  ============

The testbench passed every run of the top's bench list on the RTL that was placed. On the RTL with
the registered full flag, ``resets`` first failed (the generator captured its settings late) on a
checkout whose generator model was newer than its testbench, and it passed once both were current.
The other runs passed on that checkout and were not repeated. With the accept-edge hold removed it fails in ``config`` and
``random`` (a miss presented while a flush-all is open), but with the full test blind to the
pending push it still passes, so the limit of 16 open invalidates is not covered by the testbench.
Global routing had no overflow. ``scripts/check_top_floorplan.tcl`` was not run on this database. Picture: ``runs/top_place_5.png`` (banks grey,
generator brown with its keep-out, cells blue, flops green, pins red).
