===========================================================
bank_mutants_3: mutants on the RTL that holds a cleared way
===========================================================

The bank RTL of commit 5115781 keeps a way that an L2 invalidate or a sweep cleared out of victim
choice until its invalidate entry frees. Its mutant groups had not been run. We first ran them at
both levels with the bench that has the new refill phase of ``+test=counterexamples`` (then in bank
6 only, with each L2 invalidate in entry 0) and the capacity rule that counts a line until its
acknowledge. The phase and its failing lines on the bank RTL of commit 8c70d84 are described in the
Kuchipudi-L15 verification, section Reuse of an invalidated way. The commands were ``signoff run
signoff/l15_bank.toml --only lock,design,bench,mutants --out build/verif2/so_mut_bank -j 2`` and
the same on ``signoff/l15_top.toml`` with ``--out build/verif2/so_mut_top``. Those two folders were
renamed ``so_mut_bank_first`` and ``so_mut_top_first`` before the final runs. The bank:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 563 s
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
           note: survivor 5 (all): rtl/bank/l15_sharer_tracker.v:222: 'cleared_way[i] <= 4'd0' stuck at 1, in the logic of u_sharer_tracker.cleared_way
           note: survivor 21 (all): rtl/bank/l15_data_return.v:162: bit 2 of the value after 'grant_first = i[2:0];' stuck at 1 in 'grant_first = i[2:0];', in the logic of u_data_return.grant_first (Yosys's $mux, pin A, bit 2 of 3)
           note: survivor 25 (all): rtl/bank/l15_tag_pipeline.v:397: u_tag_pipeline.s2_valid stuck at 1 in 's2_valid && s2_inv_create', in the logic of u_tag_pipeline.inv_available
           note: survivor 90 (control): rtl/bank/l15_tag_pipeline.v:561: 'action == ACT_ALLOCATE' stuck at 1, in the logic of u_tag_pipeline.sharer_write_next
           note: survivor 92 (control): rtl/bank/l15_tag_pipeline.v:561: u_tag_pipeline.sharer_write_next stuck at 1
           note: survivor 98 (control): rtl/bank/l15_fill_buffer.v:134: the case match for 'if (install_commit && install_entry == f) begin' stuck at 0, in the logic of u_fill_buffer.in_pipeline

The top:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1117 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: survivor 93 (control): rtl/bank/l15_fill_buffer.v:101: the value after 'if (allocate_here) begin' stuck at 0, in the logic of u_bank2.u_fill_buffer.beats
           note: survivor 100 (control): rtl/bank/l15_sharer_tracker.v:222: 'cleared_way[i] <= 4'd0' inverted, in the logic of u_bank2.u_sharer_tracker.cleared_way

Both levels passed their bars. The RTL was not changed for any survivor. Each new test was first run
against the mutated design that the tool had written, rebuilt with the new bench, with
``+signoff_mutant=N``, and then both levels were run again.

Survivors and their tests
=========================

Mutants 5 (bank) and 100 (top, bank 2) act on the same point, the enable of the reset write of
``cleared_way`` for entry 3 of the invalidate table. Mutant 5 forces it on and mutant 100 inverts
it, so outside reset both clear the entry's cleared way one edge after the entry is created. A way cleared by an
invalidate in entry 3 can then be refilled before its units acknowledge. The refill phase as first
written always put its invalidate into entry 0. Its round 1 now first evicts the lines in ways 0 to
2 of unit 0's set, so that the evictions take entries 0 to 2 and the L2 invalidate of the line in
way 3 takes entry 3, and rounds 0 and 1 run in every bank, because at the top the mutant sits in
one bank. On mutant 5 the bank fails in round 1 of every bank, and on mutant 100 the top fails in
bank 2 alone:

.. code-block:: text

   ERROR cycle 7580: unit 0 holds 5 lines of bank 2 set 25 (4 until an acknowledge), which has 4 ways enabled
   ERROR cycle 7695: cleared way, round 1: unit 0 got a new line of bank 2 set 25 before acknowledging

Mutants 90 and 92 turn on the sharer write of the W stage for every outcome, with a zero mask where
nothing is written. The data stay right, but an operation that writes neither SRAM now counts as a
writing S2 for the set-conflict stall, so a lookup of its set waits one cycle more. The bank section
states that operations on one set issue two cycles apart when the first one does not write. The
latency run now ends with a hit of unit 3 that meets an L2 invalidate of a line of its set that is
not in the cache, at twelve offsets from the command. The command's operation issues first and
holds the lookup only while it is in S1, so the worst hit takes 12 cycles. On both mutants it takes
13:

.. code-block:: text

   NOTE hit against an invalidate of its set, latency by offset: 0:10 1:13 2:12 3:11 4:10 5:10 6:10 7:10 8:10 9:10 10:10 11:10
   ERROR cycle 2838: hit against an invalidate that writes nothing: worst latency 13, expected 12

The unmutated RTL gives ``0:10 1:12 2:11 3:10`` and 10 from offset 4 on.

Mutant 25 is equivalent, as bank_mutants_2 showed for the same term: ``s2_inv_create`` is loaded
with ``s1_valid && create_next`` at the edge that loads ``s2_valid`` with ``s1_valid``, and both are
cleared by reset, so ``s2_valid && s2_inv_create`` equals ``s2_inv_create`` in every reachable state.

Mutant 21 is the grant-order mutant of bank_mutants_2, and the RTL of ``grant_first`` is unchanged.
It sets bit 2 of the value that enters the unit-4 step of the priority chain, which already has that
bit whenever a grant of units 5 to 7 is new, and any grant of units 0 to 4 replaces it. So
``grant_first`` changes only in a cycle with no new grant, when the sequencer starts nothing. The
entry that it picks then only sets the unit, tag and way read into the return register while
``ret_valid`` is low. At the top they reach ``tuN_ret_tag`` and ``tuN_ret_data`` only in cycles where
``tuN_ret_valid`` is low, which the interface gives no meaning, so no port test can tell it apart.

Mutant 98 keeps ``in_pipeline`` of fill entry 1 from being set when its install issues. Without the
mutant the flag is set at the edge that loads the install into S1 and cleared at the next edge,
which ends the install's C stage whether it commits or is cancelled, so it is high only while the
install is in S1. It is read only in INSTALL, where it keeps the install from issuing again and keeps
a stale mark from sending the entry back to REQ. While the install is in S1, the set-conflict stall
already holds every operation of its set at issue, the same install included. An install issues only
for an entry that is not stale, and a stale mark comes from the C stage of an invalidate or sweep of
the same set. A mark that is there while the install is in S1 would have been set at the edge that
loaded the install, by an operation of its set that was in S1 while the install issued, which the
same stall forbids. So the flag never changes what the entry does, and the mutant is equivalent in
every reachable state, which the tool's proof from a start of zeros did not finish.

Mutant 93 at the top is the one that bank_mutants_2 showed equivalent: the beat flags are cleared at
every exit from WAIT, only WAIT sets them and reset clears them, so they are zero in every IDLE entry
and their clear at allocation changes nothing.

After the new tests
===================

The same two commands, on commit 5115781 with the bench of this record, gave at the bank:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 512 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
           note: survivor 21 (all): rtl/bank/l15_data_return.v:162: bit 2 of the value after 'grant_first = i[2:0];' stuck at 1 in 'grant_first = i[2:0];', in the logic of u_data_return.grant_first (Yosys's $mux, pin A, bit 2 of 3)
           note: survivor 25 (all): rtl/bank/l15_tag_pipeline.v:397: u_tag_pipeline.s2_valid stuck at 1 in 's2_valid && s2_inv_create', in the logic of u_tag_pipeline.inv_available
           note: survivor 98 (control): rtl/bank/l15_fill_buffer.v:134: the case match for 'if (install_commit && install_entry == f) begin' stuck at 0, in the logic of u_fill_buffer.in_pipeline
   figures: ... rtl_simulation_s=12.698 mutants_percent=93.333 control_mutants_percent=95

and at the top:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 1101 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 93 (control): rtl/bank/l15_fill_buffer.v:101: the value after 'if (allocate_here) begin' stuck at 0, in the logic of u_bank2.u_fill_buffer.beats
   figures: ... rtl_simulation_s=12.443 mutants_percent=100 control_mutants_percent=95

The mutants.csv of the final runs names the run that caught each former survivor: 5 and 100 in
``test=counterexamples``, 90 and 92 in ``test=latency``. The lock and design checks passed at both
levels, and every bench run printed ``BENCH PASS`` with ``words_per_cycle`` 8.000,
``hit_latency_cycles`` 10 (on 192 hits, all at 10) and ``droop_stall_cycles`` 3, as before.

Scores
======

=====================  ===============================  ===============================
draw                   first run                        after the new tests
=====================  ===============================  ===============================
bank, all              27 of 30 (90%, bar 85%)          28 of 30 (93.3%)
bank, control          17 of 20 (85%, bar 70%)          19 of 20 (95%)
top, all               30 of 30 (100%)                  30 of 30 (100%)
top, control           18 of 20 (90%)                   19 of 20 (95%)
=====================  ===============================  ===============================

The tool's figure for the eleven runs is 12.7 s at the bank and 12.4 s at the top, against 7.6 s and
9.6 s in the first runs, and stays under the 40 s allowed. The machine was shared, and the times move
with its load: the unchanged ecc run took 1.6 s in the top's bench run before any change of this
record (``build/verif2/so_bench_start``) and 3.0 s in the final bank run. The counterexamples run,
with the refill phase's 18 rounds, took 1.0 s there against 0.2 s before.

Coverage
========

The coverage check ran after the final mutant runs with the same bench, ``signoff run
signoff/l15_bank.toml --only coverage --out build/verif2/so_cov_bank -j 2`` and the same on
``signoff/l15_top.toml`` with ``--out build/verif2/so_cov_top``:

.. code-block:: text

   l15_bank:
   PASS  coverage     3 of 3 items passed, 319 s
           pass lines: 99.733 % (at least 90), 748 of 750 covered; not rtl/bank/l15_fill_buffer.v:145, rtl/bank/l15_fill_buffer.v:146
           pass branches: 99.133 % (at least 90), 343 of 346 covered; not rtl/bank/l15_command_control.v:140 (else), rtl/bank/l15_fill_buffer.v:145 (case), rtl/bank/l15_tag_pipeline.v:532 (else)
   l15_top:
   PASS  coverage     4 of 4 items passed, 352 s
           pass exclude/l15_fill_buffer/default:_begin: this exclusion matches 1 points
           pass lines: 99.815 % (at least 90), 1077 of 1079 covered; not rtl/top/l15_command_decoder.v:204, rtl/top/l15_command_decoder.v:205
           pass branches: 99.321 % (at least 90), 439 of 442 covered; not rtl/bank/l15_command_control.v:140 (else), rtl/bank/l15_tag_pipeline.v:532 (else), rtl/top/l15_command_decoder.v:204 (case)

The points left are the four shown unreachable in the Kuchipudi-L15 verification, section
Coverage. The top's figures equal those of the check on the same RTL with the bench before this
record, and the new phases reach no point that was missed there.

Not run
=======

Gate-level simulation, equivalence and every layout check were not run at either level. The survivors
21, 25, 93 and 98 have no test, for the reasons above, and the tool did not prove them equivalent.
