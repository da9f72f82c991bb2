================================================================
rebuild_2: both levels from an empty folder, for the sign-off
================================================================

A clean clone of the repository with an empty build folder of its own, under a plain environment
(``env -i`` with only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and an empty HOME), at make's pinned
thread counts: two for the bank, four for the top's stages and eight for its detailed route and ECO.
The bank was built first (``make bank-gds bank-abstract``), from commit 46dc03d's flow, whose bank
stages are unchanged since; it was stopped once in its ECO, and make took it up again
from the routed database by the stages' content keys. The top then runs under ``make signoff
SIGNOFF_ARGS=--record`` from commit 42c30cc, with the flow of top_route_51, and then from commit
9cd3226 (runs/top_route_48.rst).

The bank: bank_route_9
======================

The bank built from the empty folder is named bank_route_9. Its tree differs from bank_route_8's,
since the SRAM taps are now taken in name order (runs/rebuild_1.rst), and its route and ECO with it.

A sign-off run on it (``so_bank_1``, ``-j 6``, without ``--record``, before the hand-off views of this
build existed):

.. code-block:: text

   SIGNOFF FAIL l15_bank (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
   figures: ... synth_cells=22569 die_area_um2=22217 core_area_um2=21568 cell_area_um2=4030 wire_length_um=2.4773e+05
            power_mw=29.08 period_ns=1.111 setup_slack_ns=0.005751 hold_slack_ns=0.005959 timed_endpoints=26878 ...

The only failing group is rebuilt, whose first item found no hand-off LEF in the build folder; the
lock was not compared, since that run's clone had no lock beside it. Every other group passes, slack
with setup +5.8 ps and hold +6.0 ps (bank_route_8: +7.3 and +6.4 ps).

The bank's hand-off views were then built from this database (``make build/handoff/l15_bank.lef`` and
the three Liberty views). The LEF equals the committed one byte for byte; the Liberty views differ in
their timing, and the committed ones (``views/l15_bank``) are now this build's.

``make signoff SIGNOFF_ARGS=--record`` at commit 42c30cc then ran the bank's sign-off on this
database with the lock beside the clone, after the top's global route had failed (below):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ERROR rebuilt      4 of 5 items passed, 2 s
           error run: rebuilt.built: there is no file build/handoff/l15_bank_budgets.csv
   ...
   SIGNOFF FAIL l15_bank (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The LEF and the three Liberty views now pass their rebuilt items; the budget file comes from the top's
final database, which this build did not reach. The figures it wrote (setup +5.8 ps, hold +6.0 ps,
power 29.08 mW, wire 247,730 um) are not committed, since the same write dropped the top's rows.
bank_route_9's mean register clock arrival at SS, which the top's tree targets, is 174.5 ps against
the 175.1 ps of bank_route_8 that the tree stage uses.

The top
=======

At commit 42c30cc (top_route_51's flow) the top went from the floorplan through its tree and stopped
in the global-route stage, whose first hold repair reached the resizer's cap of a twentieth of the
cells (RSZ-0060, 3,332 hold buffers). ``make signoff`` went on to the later steps, as it is written
to, and the top's sign-off failed for want of its final database.

At commit 9cd3226 (top_route_54's flow with the slew margin at 20%) the top runs again from its tree
stage (``make top-global-route``, then ``make signoff SIGNOFF_ARGS=--record``): the detailed route, the ECO, the final stage, the hand-off views, both sign-off runs with
``--record`` and our own checks. Its global route (top_route_55, runs/top_route_48.rst) ended at
-20.6 ps of setup and +19.6 ps of hold on the stage's estimate with no overflow, and its detailed
route was running when this record was written.
