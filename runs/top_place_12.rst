===========================================================
top_place_11 and 12: return columns under their unit spans
===========================================================

On top_route_5 the router left 1,309 of its 2,451 markers in the middle of the south strip, where
the return arbiters, both crossbars' columns and the bank hash sit together. These two runs tried to
spread that logic by the data flow: each unit's return column (``u_return_crossbar.lane[u]``, its 177
registers and the 880 to 900 logic cells that feed only them, found by tracing back from the D pins)
was given a box under that unit's port span in the upper half of the south strip, y = 39.2 to
66.2 um. Both ran ``flow/top/global_place.tcl`` variants from top_route_5's power grid
(``build/l15_top_r5``, four threads).

Fences (top_place_11)
=====================

An inclusive region for each column left the placer free to ignore it: after global placement 0 to
240 of each column's 1,050 cells lay inside their box. Exclusive regions with a group each made the
placer run a Nesterov region per column, but the regions stalled far from legal and the run was
stopped at iteration 1,090:

.. code-block:: text

     1090 |   0.8258 |  1.724781e+06 |   -0.73% |  6.49e-12 |  (return_0)
     1090 |   0.3924 |  1.724781e+06 |   -0.73% |  9.27e-12 |  (return_2)
     1090 |   0.8729 |  1.724781e+06 |   -0.73% |  7.42e-12 |  (return_7)

Boxes for the eight L2 miss buffers in the north strip (above each bank's column, 88.5 x 7.5 um) were
tried in the same run, and the placer set their density to -0.15 ("Target density 0.5500 is too low
for the available free area"), so they were dropped.

Moved columns (top_place_12)
============================

The second run placed as before and then moved each column's cells into its box, keeping their
arrangement, and the placement stage legalized and repaired them. The placement stage's route shows
the cost: the columns now sit under their units, but every bank's 128 return data bits must reach
all eight columns, so each of those nets crosses the whole strip.

=====================================  ==============  ==============
figure                                 top_route_5     top_place_12
=====================================  ==============  ==============
repair buffers at placement            4,425           14,390
setup WNS at placement                 +18.5 ps        -19.5 ps
wire length, placement's route         1.91 m          2.93 m
south strip M2 mean, worst tile        29.8%, 99.6%    49.6%, 125.9%
south strip M4 mean, worst tile        22.4%, 82.2%    51.1%, 101.2%
south strip M6 mean                    3.4%            28.0%
=====================================  ==============  ==============

The worst tile is still the middle of the strip, (360, 40) um, where the return data of both halves
cross. The move was therefore dropped, and the flow places the strip's logic with a lower target
density instead (0.35 against 0.55), which spreads the middle without lengthening the crossbar's
wires (top_place_13). The scripts of both trials are not kept in the flow.
