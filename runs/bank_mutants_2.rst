=====================================================
bank_mutants_2: bench runs for the bank's survivors
=====================================================

The bank's mutant score stood at 24 of 30 against a bar of 26. We first repeated the mutant check
alone, on commit 7f41023 with the bench unchanged, with ``signoff run signoff/l15_bank.toml --only
mutants --out build/so_mut_bank -v -j 4``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 358 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
           note: survivor 5 (all): rtl/bank/l15_sharer_tracker.v:98: u_sharer_tracker.valid[3] inverted in '~valid[3]', in the logic of u_sharer_tracker.free_count
           note: survivor 6 (all): rtl/bank/l15_secded_correct.v:47: u_tag_pipeline.g_correct[1].u_correct.parity_error stuck at 0 in 'parity_error & (syndrome == POSITION)', in the logic of u_tag_pipeline.g_correct[1].u_correct.flip
           note: survivor 12 (all): rtl/bank/l15_bank.v:208: u_tag_pipeline.cfg_changed stuck at 1 in 'install_commit || inv_freed || cfg_changed', in the logic of u_request_queue.unblock
           note: survivor 25 (all): rtl/bank/l15_tag_pipeline.v:380: u_tag_pipeline.s2_valid stuck at 1 in 's2_valid && s2_inv_create', in the logic of u_tag_pipeline.inv_available
           note: survivor 29 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_fill_buffer.state (Yosys's $memwr_v2, pin DATA, bit 0 of 3)

The grant-order mutant (number 21) was set aside by rule in that run, so the score was 25 and not 24.
The RTL was not changed for any of the survivors. Each got a bench phase that checks what the
specification states at the ports, and each phase was first run against the mutated design that the
tool had written, with ``+signoff_mutant=N``, before the full check was repeated.

Survivors and their tests
=========================

Mutant 5 counts ``valid[3]`` instead of its inverse in the free count of the invalidate table.
Entries are taken lowest first, so the count is one short while entry 3 is free, and the table
behaves as three entries: the fourth eviction of a bank stays blocked until a unit acknowledges.
A new phase of ``+test=races`` enables one way, holds unit 0's acknowledges and evicts four of its
lines in each of banks 0 to 3. By the bank section of the specification (four fill entries and four
invalidate entries) all sixteen must reach unit 0, and by the interface a fifth bank's evictions must
then stay off the bus. On the mutant unit 0 took 12 and then 15. The same phase is the bench's first
case for the limit of 16 open invalidates, which the new bench check on ``tuN_inv_valid`` watches in
every run.

Mutant 6 drops the flip of code position 15 (tag bit 10) in way 1's corrector. A single error there
is written back unchanged, so the lookup is cancelled and issued again without end. No earlier flip of
``+test=ecc`` touched that bit. The run now ends with 44 passes over set 40 of every bank, flipping
bit ``(p + 11w) mod 44`` of way ``w`` in pass ``p``, so every way takes an error in each of its 44
code bits and one hit per bank must correct the row and hit. On the mutant pass 43 never completes
and the run fails on its progress watchdog.

Mutant 12 forces the configuration term of the request queue's wake-up high, so the blocked mark is
cleared at every edge. A blocked miss then issues again every other cycle, and the requests behind it
issue while it is in the pipeline, although the bank section states that a blocked head holds every
request behind it. A new phase of ``+test=config`` enables only way 0, holds the fill of X, and sends
a miss to Y in the same set of bank 3 and then a hit of unit 2 to another set of that bank. Neither may
go for 100 cycles, and both must go once the mask ``4'b0000`` is acknowledged, while X is still held.
The mutant served the hit at once.

Mutant 29 loads INSTALL (``3'b101``) instead of WRITE (``3'b100``) when fill entry 0 starts its line
write. The install then issues during the write, and the waiter's return is still held off the way
until the write ends, so the data are right and only the timing changes. ``+test=latency`` now ends
with sixteen uncontended misses, each of which must return its first word exactly 14 edges after the
port takes its second beat, the count that follows from the fill steps in the bank section. The
mutant returned every one of them after 11.

Mutant 25 is equivalent. ``s2_inv_create`` is loaded with ``s1_valid && create_next`` at the same
edge that loads ``s2_valid`` with ``s1_valid``, and both are cleared by the same reset, so
``s2_inv_create`` is never high without ``s2_valid``, and ``s2_valid && s2_inv_create`` equals
``s2_inv_create`` in every reachable state. Forcing ``s2_valid`` to 1 in that term changes nothing.

After the new tests
===================

The final check ran on commit 7f41023 with the bench changes of this record and unchanged RTL, with
``signoff run signoff/l15_bank.toml --only lock,design,bench,mutants --out build/so_mut_bank -j 4 -v``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 120 s
   FAIL  mutants      2 of 3 items passed, 293 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
           fail pending/all: nothing fails under the pending row l15_bank:mutants:all: remove the row
           note: survivor 25 (all): rtl/bank/l15_tag_pipeline.v:380: u_tag_pipeline.s2_valid stuck at 1 in 's2_valid && s2_inv_create', in the logic of u_tag_pipeline.inv_available
   figures: ... rtl_simulation_s=8.671 mutants_percent=96.667 control_mutants_percent=85

Both bars pass. The check fails only on the open row ``l15_bank:mutants:all`` in ``signoff/pending``,
which has to go because nothing fails under it any more. The mutants.csv of that run names the run
that caught each former survivor: 5 in ``test=races``, 6 in ``test=ecc``, 12 in ``test=config`` and
29 in ``test=latency``.

The run before it, with the same bench except the correction latency of ``+test=ecc`` (see the top
below), scored 28 of 30, because the grant-order mutant (21) was left undecided there and not set
aside. That mutant forces bit 2 of the value that enters the unit-4 step of the ``grant_first``
priority chain from units 5 to 7. That value already has bit 2 set when any of units 5 to 7 has a new
grant, and a grant of unit 4 or lower replaces it, so ``grant_first`` changes only when no grant is
new. The sequencer then starts nothing, and the only difference is the unit, tag and way read into
the return register while ``ret_valid`` is low. That reaches ``tuN_ret_tag`` and ``tuN_ret_data``
only in cycles where ``tuN_ret_valid`` is low, which the interface gives no meaning, so we count it
as equivalent too.

One control survivor, number 97, is caught now by the new check that a unit is invalidated only for
a line that it has requested since ``rst_n``. It keeps the sharer SRAM from reading, so the read
register keeps its start value (all ones in the tool's runs) and every invalidate names all eight
units. Three control survivors are left. 90 and 92 force the sharer write of the W stage on for every
outcome, with a zero mask where nothing is to be written, so they only lengthen the set-conflict
stall after an operation that writes nothing by one cycle. 98 never sets fill entry 1's
in-pipeline flag, which the set-conflict stall already makes redundant, because no stale mark can be
set on an entry while its own install is in S1. The control bar passes without them, and no test was
written for them.

The top
=======

``signoff run signoff/l15_top.toml --only lock,design,bench,mutants --out build/so_mut_top -j 4 -v``
with the same bench:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 717 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: survivor 93 (control): rtl/bank/l15_fill_buffer.v:101: the value after 'if (allocate_here) begin' stuck at 0, in the logic of u_bank2.u_fill_buffer.beats
           note: survivor 108 (control): rtl/top/l15_round_robin.v:27: 'advance && (|request)' stuck at 0 as the condition of 'priority_mask <= ~(grant | (grant - ONE));', in the logic of u_request_crossbar.column[0].u_column.u_arbiter.priority_mask
   figures: ... rtl_simulation_s=8.908 mutants_percent=100 control_mutants_percent=90

This is the first mutant run of the tests that were written for the top's seven earlier survivors.
Six are caught: the decoder (12, ``test=ecc``), the encoder (24, ``test=config``), the settings
register's clock-gate enable (14, ``test=config``), the way sweep's way index bit 1 (103,
``test=config``), the droop boundary register of bank 1 (107, ``test=droop``) and the corrector
(0, ``test=ecc``). The corrector mutant forces the flip of tag bit 30 in way 0 of bank 4, so every
correction in that bank leaves a new error behind, which the next read corrects again. The data stay
right and a hit through a correction takes three cycles more. The run before this one left it alive,
so ``+test=ecc`` now also requires the first hit after each pass of flips to take exactly 12 cycles
(9, and 3 for the lookup issuing again once the correction has written the row), and the second hit
9. The mutant then fails with 15 cycles in bank 4.

The seventh, the fill-buffer beat flags cleared at allocation (93), is equivalent: the flags are
cleared at every exit from WAIT, only WAIT sets them and reset clears them, so they are already zero
in every IDLE entry. The new control survivor 108 stops the priority rotation of bank 0's request
arbiter. That shows at the ports only as the order in which units that meet on bank 0 are looked up,
which no run checks yet.

Scores
======

=====================  ==================================  ==========================
draw                   before                              after
=====================  ==================================  ==========================
bank, all              25 of 30 (83.3%, bar 85%)           29 of 30 (96.7%)
bank, control          16 of 20 (80%, bar 70%)             17 of 20 (85%)
top, all               passed, seven survivors over both   30 of 30 (100%)
                       draws (top_mutants_1)
top, control           as above                            18 of 20 (90%)
=====================  ==================================  ==========================

The bank's eleven runs took 8.7 s of simulation together at RTL and the top's 8.9 s, both under
20 s. Nothing beyond lock, design, bench and mutants was run at either level, and no gate-level
simulation was run with the new phases.
