=====================================================
rebuild_3: both levels from an empty folder, again
=====================================================

The machine's cache folder was empty at the start of this build, so both levels were built again by
make from the committed files, with ``build/`` linked to a new folder under ``/var/cache``, at make's
pinned thread counts (two for the bank, four for the top's stages, eight for its detailed route and
ECO). The bank ran ``make bank-gds bank-abstract`` at commit 5e01af2, whose bank flow is that of
bank_route_9. The top started at the same time on the bank's committed views (commit 8b54f51), with
the generator's reset synchronizer (runs/top_route_58.rst).

The bank: bank_route_10
=======================

The bank was routed with no violation and repaired in one ECO round (38 hold buffers). Its sign-off
(``signoff run signoff/l15_bank.toml -j 6``, so_bank_2, without ``--record``) at commit 8ca86aa:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 1 s
           error run: rebuilt.built: there is no file build/handoff/l15_bank_budgets.csv
           fail views/l15_bank/l15_bank_SS.lib: 649 entries differ from build/handoff/l15_bank_SS.lib:
             l15_bank/fill_valid/timing/rise_constraint/values (70.18637 against 69.38755), ...
             l15_bank/inv_valid/capacitance (1.4208 against 1.3986), ...
   ...
   SIGNOFF FAIL l15_bank (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   figures: ... wire_length_um=2.4774e+05 power_mw=28.987 period_ns=1.111 setup_slack_ns=0.005873 hold_slack_ns=0.006072 ...

Every group but rebuilt passes, the record among them (its figures within 2% of runs/signoff.csv).
The hand-off LEF equals the committed one byte for byte, but the three Liberty views do not: 6,916 to
6,977 of their 16,124 numbers differ from bank_route_9's, by up to 6.6 ps in a timing arc
(-27.36 against -20.80 ps at SS) and by up to 3.5% in a pin's capacitance, so 468 to 649 entries are
outside the check's 1%. The same flow at the same thread count, from the same committed files, gave
a bank that is close to bank_route_9 (setup +5.9 against +5.8 ps, hold +6.1 against +6.0 ps, wire
247,740 against 247,730 um) but not equal to it. Since neither build folder survives, the stage at
which the two diverge was not found; rebuild_1 found one such cause in the tree stage, and another
remains. The budget file comes from the top's final database, which did not exist at this run.

The top was placed, routed and timed on bank_route_9's committed views, while its final stage merges
bank_route_10's GDS. The LEF is the same, so the layout is consistent; the bank's timing seen by the
top differs from its layout by the differences above, which the flat timing check, on the bank's own
netlist and extraction, does not share.
