==========================================
bank_place_3: outline shaped for the top
==========================================

The square bank of bank_place_2 (148.7 um die) made the top come out near 1.64:1 instead of 2.2:1,
because the top's width grows with four banks but its height with two banks plus the 56 um and 16 um
strips and the centre channel. The floorplan now solves the outline from the top's width and height
(``W = 1.1 H + 39`` for the die) at the same core area, which gives a 1.41:1 bank, as derived in the
bank floorplan document. The tag SRAM (46.8 um) no longer fits under a data SRAM at a 123 um core
height, so it moved from the south-west corner to the south end of the west channel, which was widened
to 54.9 um. The centre and east channels are 26.4 um, as before. Pins, orientations and the sharer
SRAM's corner are unchanged. The floorplan check now holds the die to a 2.2:1 top within 1% instead of
a square within 5%.

The flow was run from the same netlist as bank_place_2 (the synthesis key did not change) with
``make bank-ci bank-place bank-check bank-abstract`` and ``make bank-image``, six threads. Timing at
SS with ideal clocks, 30 ps of uncertainty and 5% derates, 10% on the SRAMs. After an unused
variable was taken out of ``floorplan.tcl`` the same targets were run again and gave the same figures.

.. code-block:: text

   outline: cells 3418.5 um2 (x 1.10), macros 7408.1 um2, core 174.58 x 123.12 um, die 176.74 x 125.28 um, aspect 1.411
   channels: west 54.86 um, centre and east 26.41 um, tag at x 26.44 um
   [INFO RSZ-0094] Found 168 endpoints with setup violations.
   worst slack max -5.16
   tns max -8.78
   Total          2886306        384229           13.31%             0 /  0 /  0
   PASS outline: die 176.74 x 125.28 um (1.411:1), top 749.0 x 340.6 um (2.199:1)
   PASS utilization: 51.5% of the core (target 52% final)

==================================  ======================  ======================
figure                              bank_place_2            bank_place_3
==================================  ======================  ======================
outline (die)                       148.72 x 148.77 um      176.74 x 125.28 um
top from four by two banks          637 x 388 um, 1.64:1    749 x 341 um, 2.20:1
WNS / TNS                           -3.8 ps / -5.7 ps       -5.2 ps / -8.8 ps
cells as placed, SRAMs in           22,028                  22,568
taps                                2,837                   3,098
SLVT share of cells                 6.6%                    6.5%
utilization                         51.2%                   51.5%
global route overflow               0 (12.0% used)          0 (13.3% used)
==================================  ======================  ======================

The worst paths now start at the tag SRAM's ``rd_out`` and end at ``u_boundary.ret_slot`` (-5.2 ps,
22 gates after the SRAM), then at the fill buffer's ``state`` and ``waiter`` and the command control's
sweep registers. The data ways' address paths that led bank_place_2 have dropped out of the worst 20.
The tag SRAM now stands about 25 um further east than before, and the lookup logic packs between it and
the sharer SRAM, so the south pins take 61.9 to 100.2 um of their 61.9 to 165.1 um span. The 540 cells
more than in bank_place_2 are all repair buffers (2,576 against 2,036).

``make bank-ci`` passed in func and shift, ``check_bank_floorplan.tcl`` passed every check, and the
abstract (LEF of 176.742 x 125.28 um and Liberty at SS, TT and FF) was written to
``build/l15_bank/abstract/``. The early sign-off run
(``signoff run signoff/l15_bank.toml --early build/l15_bank/place.odb``) gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 71 s
   PASS  constrained  19 of 19 items passed, 71 s
   PASS  sdc          20 of 20 items passed, 72 s
   SIGNOFF PARTIAL l15_bank (not signed off): 5 passed; not run: design, bench, ...

Not checked here: hold, the clock tree, routing, IR drop, and everything that needs a routed layout.
The top has not been run on the new abstract in this run.
