=================================================
bank_check_1: the floorplan check on a moved pin
=================================================

``scripts/check_bank_floorplan.tcl`` was run on the placed bank of bank_place_2 and on a run-time copy
of it in which one pin was moved, to see it fail. The copy was made in a scratch openroad session that
read ``build/l15_bank/place.odb``, destroyed the pin shape of ``req_valid`` on the south edge, created
the same shape at the middle of the north edge and wrote ``build/l15_bank/check_demo/moved_pin.odb``.
The check was then run on it with ``BANK_CHECK_ODB`` pointing at the copy.

.. code-block:: text

   FAIL pin_sides: 641 pins, misplaced: {req_valid (north)}
   Error: check_bank_floorplan.tcl, 174 1 floorplan or scan checks failed on build/l15_bank/check_demo/moved_pin.odb

openroad exited with 1. On the unchanged database every item passed (six SRAM orientations and keep-outs,
pin sides, the clock pin, routing layers, utilization 51.2%, four chains of 1,218 and 1,219 flops).

The first version of the check failed on the good database too: it traced chain 3 into a net with two
repair buffers and took the wrong one. The trace now searches through every buffer on the net for the
next SI pin or the chain's scan_out, and all four chains trace to their ports.
