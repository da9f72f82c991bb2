==============================
Kuchipudi-L15 verification
==============================

The block is verified at the ports of ``l15_top`` by one self-checking testbench, ``l15_tb``. It was
written from the Kuchipudi-L15 interface, and its miss latency and resource limits from the bank
section of the specification. Eight texture-unit models and one L2 model drive the ports, and a
reference model watches every port and checks the block against the interface. The
partner models run on the block's own ``link_clk`` and are reset by ``rst_n``, as the units' port logic
and the L2's link end are in the chip. The bench drives ``ref_clk`` and ``test_clk`` at the period given
by ``+period_ns`` (10 ns), and holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0.

Files
=====

=============================  ================================================================
file                           contents
=============================  ================================================================
``tb/l15_tb.sv``               top module, clocks and resets, the runs, watchdogs, three checks
``tb/l15_tb_pkg.sv``           request and command queues, partner-model settings
``tb/l15_tu_model.sv``         texture unit: requests, return FIFO with credits, invalidates
``tb/l15_l2_model.sv``         L2 link end: miss requests, fill beats, command packets
``model/l15_model_pkg.sv``     L2 memory with a version per line, lines held by each unit
``model/l15_model.sv``         reference model and scoreboard at the ports
``tests/xcheck/``              four-state reset check in Icarus
=============================  ================================================================

Reference model
===============

The L2 memory holds a version for every line, starting at 0. The data of line X at version v is a
fixed function of X, v and the word number, and each 128-bit word carries X, v and the word number in
its upper 76 bits with a check field below them. A word that arrives on a return port therefore names
its line and version by itself, and a word that is misrouted, stale or corrupted is recognised without
any record of what the L2 sent.

The L2 changes a line only right after it acknowledges an invalidate of that line, which the model
does at the ``l2_cmd_ack`` of an invalidate (the line's version is incremented) or of a flush-all
(every line's version is incremented). The L2 model reads the version when it sends each beat, so a
beat sent while an invalidate is still open carries the old data. That makes a stale fill a real
possibility in every run that has invalidates.

A unit holds a line from its fourth word until it accepts an invalidate of that line. The unit models
never drop a line on their own, and ``rst_n`` clears every unit's lines.

These checks run at every edge of ``link_clk``:

==========================================  =============================================================
check                                       rule
==========================================  =============================================================
current data                                every return word has the version that the L2 holds now
answered once                               every first word matches an open request of that unit by line,
                                            tag and first word, and closes it
hit latency                                 in the latency run every hit takes exactly 10 cycles, from the
                                            edge that transfers the request to the edge at which the unit
                                            takes the first word
wrap order                                  the four words follow the first word in wrap order, on
                                            consecutive edges, with one tag, line and version
credits                                     words never exceed the credits counted since the unit first saw
                                            ``tuN_req_ready`` after ``rst_n``
invalidate acknowledge                      at the ``l2_cmd_ack`` of an invalidate no unit holds the line
                                            or has an unacknowledged invalidate of it, counting a unit
                                            acknowledge at that same edge as too late
flush and hash change                       at their acknowledge no unit holds any line or has any
                                            unacknowledged invalidate
hash change drain                           no request accepted before the acknowledge is still open
sharer capacity                             no unit holds more lines of one set than its enabled ways,
                                            counting a line whose invalidate it has accepted until its
                                            acknowledge
unit acknowledges                           an acknowledge always has an accepted invalidate to close
miss ids                                    no request is presented with an id before both beats of that
                                            id's previous request were sent, and its bank is the one that
                                            the current hash selects
miss held steady                            from the first edge that shows a request to its transfer,
                                            ``l2_req_valid``, ``l2_req_addr`` and ``l2_req_id`` do not
                                            change
misses held                                 no miss request for line X is first shown after the edge that
                                            accepts an L2 invalidate of X or a flush-all and before the
                                            edge of its ``l2_cmd_ack``. A request already shown at the
                                            accepting edge may stay until ``l2_req_ready``.
fill beats                                  the L2 model never sends a beat for an id with no open request
                                            or a beat that it already sent, checked both inside the L2
                                            model and at the port
one command                                 ``l2_cmd_ready`` is low while a command is open, and every
                                            ``l2_cmd_ack`` has an open command
open invalidates                            no ``tuN_inv_valid`` is shown to a unit that has 16
                                            invalidates accepted and not acknowledged
invalidated lines                           a unit accepts an invalidate only of a line that it has
                                            requested since ``rst_n``
miss latency                                in the latency run an uncontended miss into an invalid way
                                            returns its first word 15 edges after the port takes its
                                            second fill beat
core reset                                  from 5 edges after ``rst_n`` falls to 64 edges after it rises,
                                            no ready, credit, valid or acknowledge output is high
generator reset                             from the fourth edge after ``cg_rst_n`` falls every
                                            ``tuN_req_ready`` is low, and from two reference cycles after it
                                            ``link_clk`` has the 10 ns period
==========================================  =============================================================

The reset window allows 5 edges for the synchronizer and the reset relay, because ``rst_n`` is
asynchronous and every core register is reset synchronously. The sharer capacity rule follows from the
first invariant of the specification: a line that a unit holds must be present in the L1.5, so a unit
cannot hold five lines of a four-way set. It catches a way that is allocated twice or a disabled way
whose lines were not invalidated, even when no invalidate of the lost line follows. A unit may use a
line until it acknowledges the invalidate (Kuchipudi-L15 interface, section Invalidate), so for this
rule the line stays with the unit from the accept to the acknowledge, as it does in both protocol
models. The other checks drop the line at the accept.

The checks of open invalidates, invalidated lines and miss latency are kept in ``tb/l15_tb.sv``
rather than in the model. The rule on invalidated lines follows from the interface, by which a unit is
invalidated only for a line that it may hold or has a request for in flight. Sharer bits are
conservative only towards lines that the unit once asked for, and they are cleared by ``rst_n``. The
one exception, an L2 invalidate of another line of a set with a retired way, is never made by the bench. The miss latency is
built from the steps that the bank specification gives for a fill: one edge from the port register to
the bank boundary, one into READY, one to start the line write, four words written, one to issue
the install and one to commit it, and then the six edges of a hit from its slot request (edges 4 to
10). That makes 15, and the run measures 15 on every miss.

Partner models
==============

A unit model takes its requests from a queue that the run fills, holds ``tuN_req_valid`` and the fields
steady until the transfer, and can leave a random gap between requests. Its return FIFO has 4 to 31
entries, each a credit, and words leave it after a random delay. The unit starts to send credits at the
first ``tuN_req_ready`` after ``rst_n``. It takes invalidates with a random ``tuN_inv_ready`` and
acknowledges them in order after a random delay. A run can stop a unit's credits or its acknowledges to
build a race.

The L2 model takes miss requests with a random ``l2_req_ready`` and answers each with two beats in a
random order, after a random delay and only against ``l2_fill_credit``. Beats of different ids
interleave. A run can hold the fill of one line, or only one beat of it, until it chooses to release
it, and can hold ``l2_req_ready`` low. Commands are sent one at
a time, each after the previous one's acknowledge.

The clock generator model (``macros/clkgen/clkgen_model.v``) checks its inputs against ``ref_clk``
with the setup of 250 ps and hold of 80 ps of its own Liberty view. It checks ``cfg`` at the edge that
captures it and the release of ``rst_n`` at every rise, and it also checks that the droop warning
changes within 150 ps of the ``clk_out`` edge. A violation is reported with ``$error``, which fails the
run. The assertion of ``rst_n`` is not checked. The model clears at once when ``rst_n`` falls, so an
assertion near a ``ref_clk`` edge only decides which edge first sees it, and the minimum low time of
four reference cycles allows for either. A release in the same time step as a ``ref_clk`` edge, after
the edge, counts as launched by it, as from a flop without delay, so its hold at the pin is left to
timing analysis.

Runs
====

Each run is one entry of the bench's plusargs, with a watchdog on simulated time and a second one that
fails the run after 20,000 cycles without a return word, an invalidate or an acknowledge while work is
open. Every run ends with a flush-all, at whose acknowledge no unit may hold a line, and prints
``BENCH PASS`` only when no check has failed. The directed runs print a ``PHASE`` line as each phase
starts.

The findings R1 to R16 are those of the plan's review and S1 to S6 those of its second review, as listed
in the Kuchipudi-L15 design review. The protocol model counterexamples are those of the Kuchipudi-L15
protocol model checks, section Counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 16 56 14 14

   * - run
     - what it does
     - covers
     - result
   * - ``+test=workload``
     - Every unit warms eight lines in its own bank, then streams 600 hits to them with 31 credits.
       Words are counted over 2,000 cycles of the stream and printed as ``words_per_cycle``. This run's
       activity is the one for power.
     - R6
     - pass
   * - ``+test=latency``
     - Uncontended hits, first one unit at a time and then all eight units on their own banks at once,
       for every first word. Every hit must take exactly 10 cycles, and the largest is printed as
       ``hit_latency_cycles``, which must be at most 10. Then each unit misses twice in its own bank,
       alone and into an invalid way, and the first word must come exactly 15 edges after the port
       took the second fill beat, as derived above. Last, unit 3's hit meets an L2 invalidate of
       another line of its set, which is not in the cache, at twelve offsets from the command. The
       command's operation issues first, and since it writes neither SRAM it holds the lookup only
       while it is in S1, so the worst hit must take exactly 12 cycles.
     - R10
     - pass
   * - ``+test=droop``
     - A stream of uncontended hits, one accepted each cycle over eight banks, while the clock
       generator model raises its warning for 1, 3, 6 and 10 cycles at 150 ps, 150 ps, 0 ps and
       150 ps after the edge. A hit whose lookup edge (edge 3 after acceptance) the stall reaches comes
       back late, so the first late hit gives the edge at which lookups stop. The largest count is
       printed as ``droop_stall_cycles`` and must be at most 3, and every lookup from the third edge
       while the warning is high must be stalled. The 10-cycle warning covers eight lookup edges of
       the stream, and every bank must have a late hit among them.
     - R15, S6
     - pass
   * - ``+test=resets``
     - Random traffic with invalidates. ``rst_n`` alone for 100 ns and ``cg_rst_n`` alone for 40 ns in
       mid-traffic, both together at those lengths from a random state, and both released together.
       After each reset every unit and the L2 have a transfer waiting, which must be taken at the first
       edge its ready is high. An invalidate sent during ``cg_rst_n`` must be acknowledged. Then
       ``rst_n`` is released in each core cycle around lock and the port opening, ``cg_rst_n`` in each
       core cycle of a reference period after a settings write, and ``rst_n`` in each core cycle of a
       reference period. That release comes less than two reference cycles after the write, so the
       settings that the clock generator model captured must be either the new or the previous value.
       ``cg_rst_n`` is then released at 200 phases of a reference period, 25 ps after the ``ref_clk``
       edge and every 50 ps after that, each time after 40 ns low. Seven of them (25 and 75 ps after
       the edge, and 25 to 225 ps before it) would break the generator's setup or hold if
       ``cg_rst_n`` reached its ``rst_n`` directly, and the generator model checks every release at
       that pin. After each release every unit's request must be taken at the first ready edge and
       answered. Lines fetched after the resets are invalidated one by one.
     - R7, S5
     - pass
   * - ``+test=races``
     - R1: unit 5 has no credit when its hit on X meets an L2 invalidate of X, which must not be
       acknowledged or reach unit 5 before the old words. R2: unit 3 hits the victim while its
       back-invalidate waits for unit 1. R4: an L2 invalidate of Y arrives after Y's fill and before
       its victim is clear. S1: an L2 invalidate of a line being evicted must wait for the evicted
       copy's sharer. S2: a new miss to X while the invalidate of X is open, old beats of Z sent
       while the invalidate of Z is open, and new misses to Z while its invalidate waits. Last, with
       one way enabled and unit 0's acknowledges held, four misses in each of banks 0 to 3 evict lines
       of unit 0, and all sixteen invalidates must reach it. Four more evictions in bank 4 must then
       stay off the bus until unit 0 acknowledges.
     - R1, R2, R4, S1, S2, open invalidate limit
     - pass
   * - ``+test=conflicts``
     - R3: seven misses into one full set with long fills while hits steer its replacement state, in
       two rounds. R5: hits and fills to one set back to back. S4: hits for a unit without credits
       queued in bank 0 while another unit's hits in bank 0 must go ahead, and two units whose arbiters
       grant bank 5 in the same cycle. Every line is then invalidated by address. Last, units 2 and
       6 send 24 misses at once into bank 2 with 1 to 2 cycle fills and the L2 always ready, so that
       every fill-buffer entry is reused as soon as it closes, with the two beats in random order.
     - R3, R5, S4
     - pass
   * - ``+test=config``
     - With misses in flight: a bank hash change to 1 and back, a way disable of way 2 (a set must then
       hold only three lines, and a set held in full by unit 5 must lose one), an all-ways mask that
       must have no effect, a flush-all, a generator settings write and three unknown opcodes.
       Then the masks ``4'b0100``, ``4'b1000`` and ``4'b1100`` are sent in turn, each over fresh sets
       in banks 2, 4 and 7 that unit 5 and the bank's own unit hold in full. At the acknowledge each
       of those units must keep exactly as many lines of the set as there are enabled ways, and the
       four lines are fetched again under the mask. With only way 0 enabled and the fill of X held,
       a miss to Y in the same set of bank 3 must stay blocked for 100 cycles, as must a hit of
       unit 2 queued behind it. Both must go within 60 cycles of the acknowledge of the mask
       ``4'b0000``, while X is still held. Last, ``cg_rst_n`` is pulsed for 60 ns, and the settings that the clock generator
       model captured must read ``16'h5A3C`` (0 before the pulse).
     - R8
     - pass
   * - ``+test=ecc``
     - Fourteen sets, each held in full by units 4 and 5 in banks 1, 3 and 6. One stored bit of every
       way is flipped through the tag SRAM model's fault hook, which acts on all banks. Over the
       sets every way sees an error in the tag (bits 0, 7, 15, 23, 26, 30, 31, 35), the valid bit
       (36), the check bits (37, 39, 41, 42) and the parity bit (43). Unit 6 must then hit all twelve
       lines, and each line is invalidated. Next unit 7 fills every way again, hitting each new
       line right after its fill, and that hit must take exactly 10 cycles. Then every unit holds set 40
       of its own bank in full, and 44 passes flip one code bit in each way, so that every way sees
       an error in each of its 44 code bits. After each pass the first hit in every bank goes through
       one correction and must take exactly 13 cycles, since the lookup issues again three edges
       later, once the correction has written the row. A second hit in every bank must then take 10.
       Last, two phases with double tag errors, described under Coverage.
     - R9
     - pass
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random traffic under hash 2 at full speed with line reuse, printed as
       ``random_words_per_cycle``, then 8,000 cycles of traffic over sets that overflow, with
       invalidates, flushes, way disables and hash changes, random credits, readies, acknowledges and
       fill delays, and one ``rst_n``. Every line still held at the end is invalidated alone.
     - R6, R7, R8
     - pass, pass
   * - ``+test=counterexamples``
     - The eight protocol model counterexamples, one phase each as described there, and one phase for
       a miss request that is already shown when its invalidate is accepted. The phases are listed
       below.
     - R1, R4, S1, S2, model counterexamples
     - pass

The phases of ``+test=counterexamples`` run in this order. All but the first two and the last run
with the way mask ``4'b1110``, so that any two lines of one set collide.

=============================================  ===========================================================
phase                                          what must happen
=============================================  ===========================================================
command done before its invalidate is written  unit 0 is invalidated, ``l2_cmd_ack`` comes after
                                               ``tu0_inv_ack`` (once with the acknowledge held for 100
                                               cycles, once at once), and a new request of X returns the
                                               value written after the acknowledge. A third round sends
                                               the invalidate 0 to 7 cycles after the miss is taken, so
                                               that it meets the install as in the model's trace.
invalidate overtakes committed words           unit 1 has no credits when its miss on X is installed and
                                               the L2 invalidates X. Neither the unit invalidate nor
                                               ``l2_cmd_ack`` comes in 150 cycles, and after the credits
                                               the four words of X come before the invalidate.
L2 invalidate during an eviction of the line   units 0 and 1 hold back the acknowledges of the eviction
                                               of X, and the L2 invalidate of X is acknowledged only after
                                               both of them
line write over a way with a return still      unit 1 receives the words of X, not of Y, before the
queued                                         invalidate of X, and unit 0 receives Y
stale mark after both beats (invalidate, and   X is requested again with the same id after ``l2_cmd_ack``
flush-all)                                     and unit 1 receives only the value written after it
refetch before the first request's beats are   with beat 1 of X held, X is not requested again until
in                                             beat 1 has been sent, and unit 0 receives the new value
miss during an open invalidate of its line     no request for X until ``l2_cmd_ack``, and unit 0 receives
                                               the new value
miss presented when its invalidate is          with ``l2_req_ready`` held low, the request shown at the
accepted                                       accepting edge stays until it is taken, its fill is
                                               discarded, and X is requested again after ``l2_cmd_ack``
refill of a way whose invalidate is open,      unit 0 holds every enabled way of a set and holds back
four rounds                                    its accept or its acknowledge of an invalidate of one of
                                               them, while it and other units miss into the set once for
                                               each way. For 150 cycles unit 0 gets no line and the L2 no
                                               ``l2_cmd_ack``, and after the acknowledge every miss is
                                               answered. See Reuse of an invalidated way.
=============================================  ===========================================================

Results
=======

The eleven runs were judged with ``signoff run signoff/l15_top.toml --only lock,design,bench --out
build/so_bench -j 4``, and with the same command on ``signoff/l15_bank.toml``, on the RTL with the
return arbiters' grant register. Every run printed ``BENCH PASS`` at both levels, the design check
passed with 14 of 14 items and the bench check with 15 of 15. The Verilator build outside the tool
with seeds 3 to 14 was made on the RTL before the grant register and has not been repeated. The
figures below are those of the sign-off run, with the RTL before the grant register for comparison.

==========================  ================  ================  =========================
figure                      measured          before            limit or goal
==========================  ================  ================  =========================
``words_per_cycle``         8.000             8.000             at least 7.8
``hit_latency_cycles``      10 on 192 hits    9 on 192 hits     10, at most 10
``droop_stall_cycles``      3                 3                 at most 3
``random_words_per_cycle``  4.673, 4.586      4.924, 4.799      none
==========================  ================  ================  =========================

The random figure falls by about 5% with the extra cycle of the grant, and we have not traced where
the cycles go. The mutant groups (``--only mutants``) met their bars at both levels, first on the RTL
with the grant register (out folders ``build/so_mut_top`` and ``build/so_mut_bank``), then on the
RTL that holds a cleared way with the bench of the record bank_mutants_3 (``build/verif2/so_mut_top``
and ``build/verif2/so_mut_bank``):

=========  ======================  =====================  =====================
level      run                     all mutants            control mutants
=========  ======================  =====================  =====================
l15_top    ``so_mut_top``          30 of 30 (100%)        18 of 20 (90%)
l15_top    ``verif2/so_mut_top``   30 of 30 (100%)        19 of 20 (95%)
l15_bank   ``so_mut_bank``         29 of 30 (96.7%)       17 of 20 (85%)
l15_bank   ``verif2/so_mut_bank``  28 of 30 (93.3%)       19 of 20 (95%)
=========  ======================  =====================  =====================

The survivors of the last two runs, and the tests that were written for the others, are described in
bank_mutants_3.

We also built the bench against three faulty copies of the return arbiter. One that grants in the
cycle after a grant, and one that grants a second slot before the open slot's first word, both
grant a hit twice while ``ret_slot`` lags, and the bank ignores the second grant. The first fails
all eleven runs, and the second eight of them, on the bench's watchdogs, while its workload run
passes at 4.000 words per cycle. One that picks the next slot only from the registered word
count passes every run with 6.400 words per cycle in the workload run, so only the sign-off's goal
of 7.8 catches it, since the workload run prints the figure without judging it.

The eleven runs were repeated on the RTL that holds an invalidated way out of allocation (commit
5115781, see Reuse of an invalidated way), with the refill phase and the phase of a hit against an
invalidate that writes nothing, by ``signoff run signoff/l15_bank.toml --only
lock,design,bench,mutants --out build/verif2/so_mut_bank -j 2`` and the same command on
``signoff/l15_top.toml`` with ``--out build/verif2/so_mut_top``. Every run printed ``BENCH PASS``, the
design check passed with 14 of 14 items at both levels, the bench check with 15 of 15 at the top and
14 of 14 at the bank, and every figure in the measured column above came out the same.

In the droop run the first stalled lookup is at the third edge after the warning for all four
warnings, as the interface states for a zero-delay simulation. The refetch phases show the order that
the checks expect, for example in the phase "miss presented when its invalidate is accepted":

.. code-block:: text

   NOTE presented miss: misses for 0000020028f at cycle:id 2796:id56 2839:id56, l2_cmd_ack at 2834

To see that the new checks fail on a design that breaks them, we built the same bench against the RTL
as it stood when the testbench was first committed, before the change that takes the return port from
the column register, drives the droop warning straight to the banks and holds misses in the top.
The latency run then failed with every hit at 10 cycles, against the 9 that the bench expected before
the return arbiters' grant register was added, the droop run with the stall at the fourth
edge, and the resets, config and both random runs on the misses-held check, with misses first shown 1
to about 30 cycles after a flush-all or an invalidate of their line was accepted. The counterexample
run passed on that RTL as well, so none of its phases has yet been seen to fail on a faulty design.
The later checks (a stall in every bank, the disable of ways 2 and 3, tag errors in every field,
fill-entry reuse and the captured generator settings) and the phases for the open invalidate limit,
the blocked head of a bank's queue, the miss latency and the correction latency have since been run
against the mutants of both levels. The records bank_mutants_2 and top_mutants_1 name the faults that
each of them catches.

Coverage
========

The sign-off's coverage check of ``l15_top`` builds this testbench with Verilator line coverage over
every RTL file of the top's design, so the bank's modules are counted too, and merges the eleven runs.
A module's instances count as one, so a point is covered when any bank, port or column reaches it.
Branches are both arms of each ``if`` and ``?:`` and every ``case`` item. The check reads only the
sources and needs neither the bank's abstract nor a netlist, so it can be run alone:

.. code-block:: text

   signoff run signoff/l15_top.toml --only coverage -j 2

It takes about six minutes. The eleven runs met the 90% bar before the two double-error phases below
were added, and the phases reach every point that was left except four:

==========  ========================  ========================
figure      before the phases         with the phases
==========  ========================  ========================
lines       1,060 of 1,070 (99.07%)   1,066 of 1,070 (99.63%)
branches    432 of 439 (98.41%)       435 of 439 (99.09%)
==========  ========================  ========================

The phases are the last two of ``+test=ecc``. They use sets 50 and 51, which no earlier phase of
that run touches, because the fault hook flips the row in every bank.

* Double tag error under an install. Unit 7 misses on a line in the empty set 50 of bank 5, which
  takes way 0, and the L2 model holds its fill. Two bits of way 0 (tag bit 12 and the valid bit) are
  flipped, and the fill is released. The install finds the double error, is cancelled while the
  correction retires the way, and issues again three edges later over the retired way. Unit 7's
  first word must come exactly 18 edges after the second beat (15 for the miss and 3 for the
  correction), and unit 6 must then hit the line in 10 cycles, which shows that the install wrote a
  fresh code word and cleared the flag.
* Double tag error in a held way. Units 4 and 5 fill set 51 of bank 3, so way 1 holds the second
  line, and two of way 1's check bits are flipped so that its tag stays readable. The first hit of
  the set must take 13 cycles, and hits on the other three lines must not miss. The line in way 1
  must miss, and after three more misses into the set units 4 and 5 must still hold it, since a
  retired way is never a victim. Two L2 invalidates of that line then follow. Each must reach units
  4 and 5, because the retired way keeps its sharer bits, and the second must reach no other unit,
  because no copy of the line is left. The model's check at each acknowledge also sees that no unit
  holds the line.

We built the bench against four faulty copies of the bank's RTL: one that leaves the retired way's
sharers out of an L2 invalidate, one whose install keeps the retired flag, one that lets a retired way
be a victim, and one that keeps a cancelled install marked as in the pipeline. The ecc run fails on
each of them in these phases, the last one by the progress watchdog.

The four points that are left cannot be reached:

==========================================  ===========================================================
point                                       reason
==========================================  ===========================================================
``l15_command_decoder``, ``default`` arm    the state register holds one of its five codes after
of the state case                           reset, and no transition leads to codes 5 to 7
``l15_fill_buffer``, ``default`` arm of     each entry's state holds one of its six codes after reset,
the state case                              and no transition leads to codes 6 and 7
``l15_command_control``, FLIGHT with        the operation is in S1 in the cycle after ``op_issue``,
neither ``op_commit`` nor ``op_cancel``     and the compare stage then raises exactly one of the two
``l15_tag_pipeline``, install without a     its entry can be marked stale only by an invalidate or
row error whose entry is stale              sweep of the same set, whose mark is set at the end of C,
                                            and the set-conflict stall keeps the install from issuing
                                            in that cycle, while an install issues only for an entry
                                            that is not stale
==========================================  ===========================================================

With the fill buffer's arm excluded in the top's sign-off configuration, the check gives 1,066 of
1,068 lines (99.81%) and 435 of 438 branches (99.32%), and the other three points count as missed. On
the RTL that holds an invalidated way out of allocation it gives 1,077 of 1,079 lines (99.81%) and 439
of 442 branches (99.32%), with the same three points missed. With the bench of the record
bank_mutants_3, ``signoff run signoff/l15_top.toml --only coverage --out build/verif2/so_cov_top -j
2`` gives the same 1,077 of 1,079 lines and 439 of 442 branches. The same check of
``signoff/l15_bank.toml`` (``--out build/verif2/so_cov_bank``) counts the bank's files alone and has no
exclusion. It gives 748 of 750 lines (99.73%) and 343 of 346 branches (99.13%), and the points that it misses
are the three bank points of the table above. The figures in the table count all four
as missed. The tool matches an exclusion by the text of a source line and leaves out every point on a
line with that text, so only the fill buffer's arm can be excluded alone. The decoder's other
``default`` arm (unknown opcodes), the commit arm of FLIGHT and the install's commit arm share their
text with the other three, and they are covered.

Four-state reset check
======================

``tests/xcheck/run.sh`` simulates ``l15_top`` in Icarus with every input idle. It holds ``cg_rst_n``
low for 100 ns and ``rst_n`` for 200 ns, then runs to 1.4 us and fails if any ready, valid, credit or
acknowledge output, ``link_clk`` or ``scan_out`` is X or Z at any edge of ``link_clk`` after ``rst_n``
rises. The RTL files are read through copies that declare Verilog-2005 keywords, and the kit's data SRAM
model through a copy without its placeholder specify block, which Icarus cannot parse.

On the current RTL it passes over 1,024 cycles in about 12 s. With ``+skip_reset``, which leaves
``rst_n`` high from the start, the same script fails at the first checked edge with the ready and valid
outputs unknown and exits with status 1, so the check does see an unreset design.

Reuse of an invalidated way
===========================

The coverage check's own build of ``+test=random +seed=2`` failed the sharer capacity rule on the RTL
before this fix, with unit 3 holding four lines of set 5 of bank 0 while three ways were enabled:

.. code-block:: text

   ERROR cycle 7124: unit 3 holds 4 lines of bank 0 set 5, which has 3 ways enabled
   BENCH FAIL: 7 errors in test random

The RTL before the grant register fails the same rule in seeds 38 and 103 of its coverage build. One
of the four lines had an L2 invalidate open that unit 3 had not yet accepted, while the way that the
invalidate cleared had already been filled again and its new line returned to unit 3. The tag pipeline
took the cleared way as an eligible invalid victim at once, since only an eviction kept its way,
through the open fill entry, until the sharers had acknowledged.

The cure is in the allocation rule (bank section, Replacement). Every invalidate entry records the way
that its invalidate or sweep cleared, and that way is not eligible as a victim until the entry frees,
so a miss that finds no other way waits at the head of the queue for the acknowledges. Retired ways
need no such hold, because they are never victims. The pipeline model checks the rule with the
capacity invariant "no unit holds more lines of a set than the set has ways". A copy of the model
without the rule fails that invariant after 2,966,039 states, with a unit that takes a new line into
the way of a line whose invalidate it has not acknowledged.

============================================================  ==============  ============
run                                                           before the fix  with the fix
============================================================  ==============  ============
coverage build, ``+test=random +seed=2``                      fail            pass
coverage build, seeds 3 to 14, 38 and 103                     pass            pass
coverage build before the grant register, seeds 38 and 103    fail            pass
sign-off coverage check                                       fail (seed 2)   pass
``+test=counterexamples``, refill phase                       fail            pass
============================================================  ==============  ============

The random runs met the fault only by chance, so the last phase of ``+test=counterexamples`` opens
the window on purpose. Unit 0 holds every enabled way of set 24 (25, 26, 27 in the later rounds) of a
bank, and the L2 invalidates one of its lines while unit 0 holds ``tu0_inv_ready`` low or holds back
``tu0_inv_ack``. Unit 0 and other units then miss on new lines of the set, once for each way, unit 0
first except in round 1. In round 0, with the hold, unit 0's miss evicts another of its lines at the
set's pointer, the later misses do the same, and the last one waits at the head of the queue until
the invalidate entry frees, so no line of the set reaches unit 0 before it acknowledges.

=====  ==========================================  ===================  ===================  ========
round  invalidate                                  unit 0 holds back    ways enabled         banks
=====  ==========================================  ===================  ===================  ========
0      L2 invalidate of the line in way 0          accept               4                    0 to 7
1      L2 invalidate of the line in way 3, after   acknowledge          4                    0 to 7
       evictions of ways 0 to 2 that take
       invalidate entries 0 to 2
2      L2 invalidate of the line in way 0          accept               3 (way 3 disabled)   6
3      flush-all                                   acknowledge          4                    6
=====  ==========================================  ===================  ===================  ========

Round 1 puts the invalidate into the table's last entry, and the first two rounds run in every bank,
because a mutant sits in one entry and, at the top, in one bank. The flush-all round cannot fail on
the RTL before the fix, since a flush holds every miss until its acknowledge. A way-disable sweep
clears only ways that stay disabled until its own acknowledge, so it has no round.

We built the same bench with the three bank files of commit 8c70d84 (``l15_bank.v``,
``l15_sharer_tracker.v``, ``l15_tag_pipeline.v``) in place of main's and the rest of the RTL
unchanged. The phase fails there in round 0 of bank 0, on the capacity rule and on its own check:

.. code-block:: text

   ERROR cycle 3747: unit 0 holds 5 lines of bank 0 set 24 (0 until an acknowledge), which has 4 ways enabled
   ERROR cycle 3883: cleared way, round 0: unit 0 got a new line of bank 0 set 24 before acknowledging

It fails the same way in every bank, and the run stops at the bench's limit of 20 errors in round 1
of bank 1 with ``unit 0 holds 5 lines of bank 1 set 25 (4 until an acknowledge)``. With the
capacity rule as it was, which dropped a line at the accept, round 1 would fail only on the phase's
own check. An earlier form of the phase, which ran each round once in bank 6, also failed round 2
there with ``unit 0 holds 4 lines of bank 6 set 26 (0 until an acknowledge), which has 3 ways
enabled``. On main's RTL every round passes.

In the same plain builds (not coverage builds), ``+test=random`` with seeds 3 to 40 and 103 passes on
both RTLs with the capacity rule that counts a line until its acknowledge. The old RTL's failures were
all seen in coverage builds, so the random runs alone cannot be relied on to find this fault.

Not covered
===========

* Scan shift and ``test_mode`` are not exercised here, since the RTL holds ``scan_out`` at 0.
* A double tag error is injected only in the two phases described under Coverage, and no set has
  every enabled way retired.
* The generator settings written by a packet cannot be read at the ports. They are read instead from
  the clock generator model, which keeps the value that it captured in ``l15_clkgen_pkg::captured_cfg``.
* Which lines a way disable invalidates is checked only by their number, through the sharer capacity
  rule and the count of lines kept, since the way of a line is not visible at the ports.
* A unit that drops a line on its own, and acknowledge delays beyond the top's limit of 16 open
  invalidates per unit, are not generated.
* The order of returns and invalidates is checked in general only through the data and acknowledge
  checks. The direct check that an invalidate never comes before the words of its line runs only in
  the counterexample phases that watch one line.
* The droop run takes the lookup edge (3 after acceptance) from the specification's pipeline table,
  since the lookup itself is not visible at the ports.
