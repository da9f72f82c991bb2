=====================
Protocol model checks
=====================

The sharer tracker decides what happens when a fill, an invalidate, an eviction and a hit meet on one
line, so we checked the protocol with two small Murphi models before its RTL is written. The message
model follows the messages between the L2, one bank and the texture units, one atomic step per
message or per bank decision. The pipeline model follows one bank's tag pipeline edge by edge, with
its tables, the stalls and the bypass of the section "Bank partition" of the Kuchipudi-L15
specification. Both are checked with rumur and run by ``make model`` (outside CI), which writes the
generated checkers and their logs to ``build/murphi/``.

A message that a state does not expect stops both models with an error, for example a fill beat for
an entry that is not waiting for one, an acknowledge with no invalidate open, or a return word for a
unit that has no request open.

Message model
=============

``model/murphi/messages.m`` holds the bank's tag, sharer and fill-pending bits, the fill-buffer
entries, the invalidate table with its acknowledge FIFOs, and the committed returns. Around it sit the
L2 (miss requests, fill beats and the command channel), the top's one-entry invalidate buffer and the
texture units. Each unit sees returns and invalidates on one ordered port, which is what the top's
register counts guarantee at ``tuN_ret`` and ``tuN_inv``.

The L2 keeps one value per line. Instead of a version number, every copy (a beat in flight, a beat in
an entry, a data way, a word on a unit port, a line held by a unit) carries a bit that says whether it
still equals the L2's value. The L2 answers each beat with its current value and changes a line at the
moment it takes the acknowledge of an invalidate of it, which clears that bit in every copy. Old data
can therefore really be sent, and a copy with the bit clear is data older than an acknowledged
invalidate.

=========================  ======================================================================
item                       size in the model
=========================  ======================================================================
texture units              2, each with one request open at most
lines                      2, in one set
ways                       2, any way without an open fill entry may be the victim
fill-buffer entries        2
invalidate table           2 entries
fill credits               2
unit port                  2 messages
L2 commands                invalidate of either line, flush-all, one open at a time
=========================  ======================================================================

A victim is any eligible way, so every position of the replacement pointer is covered, and a return
leaves the bank in any order once committed, so every grant order is covered.

Pipeline model
==============

``model/murphi/pipeline.m`` has one rule for the clock edge and environment rules that load the
bank's boundary registers between edges: a request, a fill beat, an acknowledge and a return grant
per unit, and an L2 command. At every edge the issue, compare and write stages read the registers as
they were before the edge. The model holds the tag rows with their pointer, the sharer and
fill-pending fields, the data ways, the S1 and S2 registers with the rows and the CAM result read at
issue, the fill-buffer entries and their states, the invalidate table with return waits,
acknowledge FIFOs and the way that each entry's invalidate or sweep cleared, the return queue with
its grants, the return sequencer, the line write engine, the request queue with ages, bypass and
blocked marks, and the command control with its hold.

A return grant can be loaded at any edge after its hit is committed, so the model covers a grant
that reaches the bank two edges after its slot request, as the top's grant register makes it. The
environment grants only while the return queue holds an ungranted entry of that unit, so the
arbiter's own duty not to grant one hit twice while ``ret_slot`` lags is checked by the bench, not
here.

The stalls are those of the specification: the set-conflict stall against S1 and against a writing
S2, the tag-port stall while S2 writes the tag, the return-queue room check, and blocked request
entries that wait for a fill entry to close or an invalidate entry to free. Victim choice skips a way
that an open invalidate entry records as cleared, as the bank section states under Replacement, so a
miss that finds no other way is blocked until that entry frees.

The allocation, the command mark and the blocked marks follow the bank's edges. An allocation takes
its fill entry and sets victim-busy at the end of compare, and the miss requester sees the entry from
the next edge. The command marks every valid invalidate entry at the edge after its last commit, which
also writes that operation's own entry. A blocked mark is set at the end of compare and loses against
a wake-up at the same edge, and an invalidate entry frees, with its wake-up and victim release, at the
edge after its last acknowledge was taken.

=========================  ======================================================================
item                       size in the model
=========================  ======================================================================
texture units              2, each with one request open at most
lines                      3, lines 0 and 2 in set 0 and line 1 in set 1
sets and ways              2 sets of one way
fill-buffer entries        2
invalidate table           2 entries
return queue               2 entries
request queue              2 entries
words per line             2
=========================  ======================================================================

Rumur's liveness check was far too slow on this state space, so the pipeline model checks deadlock
another way. At any time the environment may start to drain. It then sends no new request or command
and answers every grant, acknowledge and beat at once, so the clock edge is the only rule left. An
edge that changes nothing before the bank is idle is then reported as a deadlock by rumur. We checked
that this works by removing the wake-up of blocked request entries, which gave a deadlock after 17
rules.

What the models leave out
=========================

The models leave out the following, either to stay within five minutes or because another check
covers it:

* SECDED, the correction operation and retired ways,
* way disable with its sweep, drain-and-flush and the bank hash change,
* the droop stall, which only withholds issue (the environment already covers any delay of a
  request),
* the tag clear after reset, and reset itself,
* request, miss and fill credits in the pipeline model, where a request comes only while a queue entry
  is free and one beat arrives per cycle,
* more than one open request per unit, the request tag and the first word,
* the other seven banks, the 16-invalidate limit per unit and the rule that the write engine starts
  at most every five cycles,
* multi-way rows in the pipeline model, so the write-back of the ways that an operation does not
  change is checked only in the message model, where each decision is atomic,
* the hold of a way that an invalidate cleared, in the message model, which takes any way without an
  open fill entry as the victim. That model still reaches a line write that waits for a return from
  its way, which the pipeline model, with the hold, shows cannot happen.

The tables are smaller than in the bank (2 against 4 invalidate entries, 2 against 8 return and
request queue entries), so that a full table is reached.

Properties
==========

============================================  ===========================================================
property                                      how it is checked
============================================  ===========================================================
every line that a unit holds is present       invariant: the line is valid with the unit's sharer bit, or
with its sharer bit                           an open invalidate of it still waits for the unit
L2 acknowledge after every recorded sharer    error at the acknowledge if a unit still holds the line or a
                                              return of it is committed, which covers a unit with a fill in
                                              flight and one that holds an evicted copy
no unit receives data older than an           error when a unit receives a word whose bit is clear, and an
acknowledged invalidate                       invariant that no unit holds such a line
returns read the line they were committed     error when a return reads a way that has been overwritten
for
one fill entry for a line and for a way       invariant (pipeline model)
no valid line with an open fill entry         invariant (pipeline model)
no unit holds more lines of a set than the    invariant (pipeline model), counting a line until its
set has ways                                  acknowledge, which the first property alone lets pass
no return is committed from a way whose fill  invariant (pipeline model), so the write engine's check of
entry has a clear victim                      the return queue never holds a write
deadlock freedom                              liveness from every state back to idle (message model);
                                              drain check (pipeline model)
============================================  ===========================================================

Each model also has cover statements for the collisions that it must reach, for example an invalidate
that waits behind committed words, a full invalidate table, a stale entry that drops a beat, an L2
invalidate that waits for an eviction of its line, and, in the pipeline model, a miss blocked by a
way that an open invalidate cleared. The pipeline model's cover of a line write that waits for a
return from its way was removed, because with the hold of a cleared way it cannot be reached, and
the last invariant above now states that. The message model keeps a cover of that name. Every cover
was reached in the runs below.

Runs
====

The figures are from ``make model`` with two threads (``MURPHI_THREADS=2``), on the pipeline model
with the hold of a cleared way. The message model spends about 32 s exploring and the rest proving
liveness.

==========  ============  ============  =======  ===============
model       states        rules fired   seconds  result
==========  ============  ============  =======  ===============
messages    1,287,850     6,259,996     107      no error found
pipeline    10,905,386    23,185,118    177      no error found
==========  ============  ============  =======  ===============

The pipeline model without the hold had 12,811,054 states in 82 s with four threads.

Before its miss requester and its invalidate table were given the bank's timing (a new fill entry
seen one edge after its allocation, an invalidate entry freed one edge after its last acknowledge),
the pipeline model had 11,254,878 states.

Counterexamples
===============

The pipeline model found one fault in the bank specification as first written. The others below come
from runs of a model with one rule of the specification removed. Each shows the failure that the rule
prevents, and each is a testbench test. The first pipeline row was run with one thread, because with
more threads the number of states before the first error changes from run to run. The row without the
hold of a cleared way was run with two threads, so its count can change in the same way. A single way
is easiest to reach by first sending a way-disable command with mask ``4'b1110``, so that any two
lines of one set collide.

=========================================  =========  =====================================================
run                                        states     first error
=========================================  =========  =====================================================
pipeline, marking at the end of compare    436,241    L2 acknowledged while a return of the line is
                                                      committed
pipeline, no hold of a cleared way         2,966,039  no unit holds more lines of a set than the set
                                                      has ways
messages, no return wait                   7,088      L2 acknowledged while a return of the line is
                                                      committed
messages, command ignores evictions        5,651      L2 acknowledged while a return of the line is
                                                      committed
messages, no return check at line write    28,193     return reads a way that was overwritten
messages, stale mark only on beats         2,116      L2 acknowledged while a return of the line is
                                                      committed
messages, refetch at once                  199        fill beat for an entry that expects none
messages, no miss hold                     6,089      L2 acknowledged while a return of the line is
                                                      committed
=========================================  =========  =====================================================

Command done before its invalidate is written
---------------------------------------------

The specification marked every valid invalidate entry as the command's when the invalidate operation
commits at the end of compare, and called the command done when no marked entry is left. The entry
that the operation itself creates is written one edge later, at the end of write, so in the cycle
between the two the command control found nothing left and pulsed ``cmd_done``. In the trace unit 0
misses line X, and the L2 sends an invalidate of X while the install is in the pipeline. The install
commits unit 0's return, and the invalidate then hits X with unit 0 as its sharer and commits. At the
next edge, before its entry is written, the L2 is acknowledged while unit 0's return of X is still
committed. The bank RTL marks at the end of write, at the edge that also writes the entry, and the
specification now says so.

Test: unit 0 requests line X and receives its four words. The L2 sends an invalidate of X. The
testbench checks that ``tu0_inv_valid`` with X comes, that ``l2_cmd_ack`` comes only after
``tu0_inv_ack``, and that a later request of X by unit 0 returns the value that the L2 wrote after the
acknowledge.

Invalidate overtakes committed words
------------------------------------

Without the return wait, an invalidate is sent as soon as it is looked up. Unit 1 misses line X, the
fill is installed and unit 1's words are committed, but unit 1 has no return credits. The L2
invalidates X, the invalidate reaches unit 1 first, unit 1 acknowledges, the L2 is acknowledged and
changes X, and the old words of X are then delivered.

Test: unit 1 sends no return credits. Unit 1 requests X, and the L2 answers the miss. The L2 sends an
invalidate of X. The testbench checks that ``tu1_inv_valid`` with X does not come before it has
released four credits and the four words of X have been presented on ``tu1_ret``, and that
``l2_cmd_ack`` follows ``tu1_inv_ack``.

L2 invalidate during an eviction of the line
--------------------------------------------

If the command waits only for its own entry, an L2 invalidate of a line that is being evicted finds
the line neither in the tags nor in the fill buffer and is acknowledged at once, while units still
hold the evicted copy.

Test: with one way enabled, units 0 and 1 receive line X. Both hold back ``tuN_inv_ack``. Unit 2
requests line Y of the same set, so X is evicted and back-invalidates go to units 0 and 1. The L2 then
sends an invalidate of X. The testbench checks that ``l2_cmd_ack`` comes only after both units have
acknowledged the back-invalidates of X.

Line write over a way with a return still queued
------------------------------------------------

An L2 invalidate clears the sharer bits of its way, so a later allocation of that invalid way has no
eviction and no victim-busy flag. Without the return queue check, the new line is written over the
way while a return that was committed before the invalidate is still waiting for its slot, and that
return then reads the new line's data.

Test: with one way enabled, unit 1 sends no return credits and requests X, and the L2 answers. The L2
sends an invalidate of X. Unit 0 then requests Y of the same set, and the L2 answers at once. The
testbench releases unit 1's credits and checks that unit 1 receives the words of X, not of Y, then
the invalidate of X, and that unit 0 receives Y.

Stale mark tested only when a beat arrives
------------------------------------------

If the stale mark is tested only as beats arrive, an invalidate or flush that meets the entry after
both beats are in (waiting for its victim, or between line write and install) lets the install answer
the waiters with the old line after the L2 has been acknowledged.

Test: with one way enabled, unit 0 holds line V and holds back its acknowledges. Unit 1 requests X of
the same set, which evicts V, and the L2 sends both beats of X at once. While the back-invalidate of V
is still unacknowledged, the L2 sends an invalidate of X (and, in a second run, a flush-all). The
testbench then acknowledges everything and checks that the bank sends a second ``l2_req_valid`` for X
with the same id after ``l2_cmd_ack``, and that unit 1 receives only the value written after the
acknowledge.

Refetch before the first request's beats are in
-----------------------------------------------

A stale entry that asks again at once, while a beat of its first request is still due, reuses the
fill id, so a late beat of the old request lands in the new one.

Test: unit 0 requests X, and the L2 model sends beat 0 of the miss and holds beat 1. The L2 sends an
invalidate of X, and unit 0 acknowledges it. The testbench checks that no second ``l2_req_valid`` with
that id comes before the L2 has sent beat 1 of the first request, and that unit 0 receives the value
written after the acknowledge.

Miss sent while an invalidate of its line is open
-------------------------------------------------

Without the hold, a miss looked up after an L2 invalidate of its line is sent at once, the L2 answers
it with the value that it is about to change, and the line is installed and returned after the
acknowledge.

Test: unit 1 holds line X and holds back its acknowledge. The L2 sends an invalidate of X, and unit 0
then requests X. The testbench checks that ``l2_req_valid`` for X does not come before
``l2_cmd_ack``, and that unit 0 receives the new value.

Refill of a way whose invalidate is open
----------------------------------------

Before the hold, only an eviction kept its way, through the open fill entry, until the sharers had
acknowledged. A way that an L2 invalidate or a sweep cleared was an eligible invalid victim at once.
In the trace unit 0 holds line 2, the only line of set 0 in the model's one way, and the L2
invalidates it. The invalidate is sent to unit 0, which has not yet acknowledged it and so may still
use line 2. Unit 0 then requests line 0 of the same set, which is allocated into the cleared way, filled,
installed and returned, and unit 0 holds two lines of a one-way set. Every line that it holds is still
valid with its sharer bit or covered by the open invalidate, so the first property passes, and only
the capacity invariant fails. With both new invariants in the model and the hold removed, the return
invariant fails first, after 78,605 states, with a return committed from the cleared way while the
new fill entry's victim is clear.

Test: unit 0 holds every enabled way of a set and holds back its accept, or its acknowledge, of an L2
invalidate of one of them. Unit 0 and other units then miss into the set once for each way. The
testbench checks that unit 0 receives no line of the set and the L2 no ``l2_cmd_ack`` for 150 cycles,
that the sharer capacity rule holds, and that every miss is answered after the acknowledge. Two of
the rounds run in every bank, one of them with the invalidate in the last entry of the table, and
another runs with way 3 disabled.

What had to be decided
======================

These points are not settled by the interface or the bank section as first written, so the models
decide them as below. The first three are what the bank RTL does, and the bank section now states
them.

* The command becomes done only after the write stage of its last operation has created its own
  invalidate entry. The marking of every valid invalidate entry is at the end of write, not of
  compare.
* An allocation takes its fill entry and sets the victim-busy flag at the end of compare, from the
  compare result. If the entry were taken at the end of write, two misses to different sets in
  consecutive cycles would both see the same lowest free entry, since the second compares before the
  first writes. We did not run that variant.
* When a cancelled lookup is marked blocked at the same edge at which a fill entry closes or an
  invalidate entry frees, the wake-up wins and the entry is not blocked. A run in which the mark wins
  instead still found no error at this size (12,830,262 states), because another wake-up always
  followed, but a lost wake-up is possible in the bank. A wake-up at an earlier edge is never lost,
  because the free fill and invalidate entries are counted at compare and the rest of the decision
  concerns the lookup's own set, whose entries the set-conflict stall keeps from closing between
  issue and compare.
* Sharer bits are cleared by the operation that invalidates or evicts, and the open invalidate entry
  stands for them until the unit acknowledges. The first invariant is read that way. For the same
  reason a way that an invalidate or sweep cleared takes no allocation until its entry frees, since
  a refill returned to a unit that may still use the old line leaves it with more lines of the set
  than the set has ways.
* A unit may use a line until it acknowledges its invalidate.
* The L2 changes a line when it takes ``l2_cmd_ack``, and it answers every miss request that it
  accepts afterwards with the new value. The interface says only that the L2 changes a line after the
  acknowledge, and should say this as well.
* A fill beat for an entry that is not waiting is an error in the models. The bank section says that
  the bank ignores it, which is harmless, but the testbench should flag it.
* The return sequencer starts the lowest granted return entry. This covers the specified grant order.
* The invalidate outcome of the install operation ("entry stale, cancelled") is never reached. The
  set-conflict stall keeps every stale mark of an entry apart from its install, and a stale entry in
  INSTALL goes back to REQ before its install can issue. The check costs little and can stay.
* Naming the fill-pending units in an L2 invalidate is not needed by these properties. A run with
  those units left out found no error, because a stale entry answers nobody. The interface promises
  the invalidate to units with a request in flight, so the bank keeps it.
