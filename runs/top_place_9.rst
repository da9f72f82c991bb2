=================================================================
top_place_9: crossing buffers, and why M7 stayed empty over banks
=================================================================

The top was rebuilt from synthesis on a copy of bank_route_4's abstract (176.958 x 125.55 um, the
clock pin at M5's width) with ``make top-cts TOP_THREADS=8``, and placement now adds a crossing
buffer for every bank pin that faces the centre channel and talks to the far strip. The buffer sits
in that strip at the pin's x, so the wire crosses the other row's bank in a straight line.

.. code-block:: text

   bank pin buffers: 4293
   crossing buffers: 1194
   tns max -108.50
   wns max -23.83
   Design area 185386 um^2 74% utilization.

The placement stage's global route was no better than top_place_8's. M7 carried 1.4% of its
resources, and the overflow sat on M3 and M5:

.. code-block:: text

   M3             3721003        850173           22.85%             0 /  7 / 279565
   M5             2777149        222262            8.00%             0 /  4 / 83538
   M7             2108269         29893            1.42%             0 /  0 /  0

Cause
=====

The guides of the new crossing nets ran straight over the banks, but on M3 and M5, which the bank's
abstract obstructs. The router's congestion report gave zero vertical capacity in 9,920 tiles over
the banks. On the same placement (each trial a global route without congestion rounds):

=========================================================  ==================  ==============
trial                                                      M7 resources        overflow
=========================================================  ==================  ==============
as placed                                                  2,108,269           363,113 (5 rounds)
M7 straps of the grid taken away                           no change           no change
macro extension set to 0                                   no change           no change
bank abstract without its M6 obstruction                   5,634,923           3,494
same, with a region adjustment of 1.0 on M6 over the banks 5,634,923           18,154
=========================================================  ==================  ==============

So the global router takes away the layer above a macro's top obstruction as well: the bank's M6
obstruction cost the top all of M7 over the banks, and the crossings had nowhere to go but the
column channels or an overflowing M3. The M5 obstruction similarly takes away part of M6.

Fix
===

The global-route stage (``flow/top/global_route.tcl``) now swaps the banks to a run-time copy of
their abstract without the M6 obstruction, renamed ``l15_bank_routing`` with Liberty copies to match,
and blocks M6 over each bank with a region adjustment instead (``flow/top/bank_routing_view.tcl``).
The banks go back to their own abstract before the database is written, so the detailed router and
sign-off see the real obstructions. Pin access is left to the detailed router, since its pin data
did not follow a swapped master (``map::at`` in a first trial).

The placement stage's congestion map still uses the real abstract, so its figures above overstate the
overflow. The top's results after global routing are in top_route_1.

Left unchecked
==============

Timing at placement was -23.8 ps (TNS -108.5 ps) at SS with the estimated clock arrivals. The
placement was not rerun to move the map to the routing view.

.. image:: top_place_9_congestion.png
   :width: 100%

The placement stage's map (``scripts/congestion_image.py`` on ``congestion.csv``): use of each layer's
tracks in 20 um tiles, from pale blue under 25% to dark red over 100%, banks hatched. M3 and M5 are
full in column channel 1 while M7 is all but empty.
