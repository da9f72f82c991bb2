==============
Bank partition
==============

A bank holds 16 KB of the cache: 64 sets of four ways, one 64 B line a way. Requests come from the
request crossbar into an eight-entry request queue and enter a tag pipeline that looks up the tag SRAM
and the sharer SRAM together. A hit is written into the return queue, asks the unit's return arbiter
for a slot and, once granted, reads its four words from the hit way's data SRAM. A miss joins an open
fill-buffer entry for its line or allocates a new entry and a victim way, and the miss requester sends
it to the L2. Invalidates to the units, from an eviction, an L2 invalidate or a sweep, go through the
invalidate table, which keeps them behind the return words that they must follow and collects the
units' acknowledges.

The ports and their protocol are given in the Kuchipudi-L15 interface, section "Bank partition ports".
This section describes what happens inside, cycle by cycle, fully enough to model the tag pipeline and
the sharer tracker from it.

Units
=====

=======================  ==================================================================
module                   contents
=======================  ==================================================================
``l15_bank``             partition top
``l15_bank_boundary``    input and output registers of every port, reset register
``l15_request_queue``    8 entries, credits, bypass
``l15_tag_pipeline``     issue, tag SRAM, compare, SECDED, replacement, row write
``l15_sharer_tracker``   sharer SRAM, invalidate table, acknowledge FIFOs, stale marks
``l15_fill_buffer``      ``FILL_ENTRIES`` entries with line data, address, state, waiters
``l15_miss_requester``   miss requests, miss credits, hold for open commands
``l15_command_control``  L2 invalidate, flush, drain and flush, way sweep, ``cmd_done``
``l15_data_return``      data SRAMs, line write, return queue, return sequencer
=======================  ==================================================================

The SECDED encoder, decoder and corrector, the age order and the three SRAM wrappers
(``l15_data_ram``, ``l15_tag_ram``, ``l15_sharer_ram``) are small modules of their own. Clock gates
are instances of ``l15_clock_gate``.

Boundary
========

Every input is registered once at the boundary before any logic uses it, and every output comes
straight from a register. Below, a signal with the suffix ``_q`` is the boundary register of the port
of that name. ``rst_n`` is registered too, so bank state is cleared at the second edge that sees
``rst_n`` low, and the tag clear starts at the second edge after it rises.

Two inputs reach logic that cannot wait a cycle more, and they are used straight from their boundary
register: ``ret_grant_q`` addresses the data SRAM in the same cycle (see Return sequencer), and
``droop_warn_q`` stops the issue stage in the same cycle.

Memories
========

Data
----

Each way has its own ``fakeram_256x128`` (``l15_data_ram``). The address is ``{set, word}``, so
one line is four consecutive rows. The kit's model reads the addressed row at every edge where
``ce_in`` is high, also during a write, in which case it returns the old row, and makes the output
unknown after an edge where ``ce_in`` is low. The bank therefore takes a read word into its return
register at the edge right after the read and uses no held output. Note that the kit's model ORs a
written word into the stored one instead of replacing it, so a line that refills a way reads back
wrong in simulation with that model. A testbench that refills ways needs a data SRAM model that
overwrites.

Tag
---

The tag SRAM (``fakeram7_64x256``, ``l15_tag_ram``) holds one row per set. Each way has a 64-bit field
at bits ``64*w+63`` to ``64*w``:

=========  ========================================================================
bits       field
=========  ========================================================================
35:0       tag, ``{a[41:9], a[2:0]}`` of the line address ``a``
36         valid
42:37      Hamming check bits ``c[5:0]`` over tag and valid
43         overall parity over bits 42:0
44         replacement pointer bit (way 0 holds bit 0, way 1 holds bit 1)
62:45      zero
63         retired
=========  ========================================================================

So bits 45 and 44 of way 0 and way 1 are zero, except that bit 44 of ways 0 and 1 together form the
set's two-bit round-robin pointer. The pointer and the retired flags lie outside the code, because a
flip of either does no harm: a wrong pointer still picks among eligible ways, a good way marked
retired only loses capacity, and a bad way whose flag is lost is found and retired again at its next
read. The all-zero row is a valid code word for every way, so the tag clear writes zeros.

The model reads the addressed row at an edge with ``ce_in`` high and ``we_in`` low and holds
``rd_out`` until the next such read. A write leaves ``rd_out`` unchanged.

Sharer
------

The sharer SRAM (``fakeregfile_64x64``, ``l15_sharer_ram``) holds one row per set, both ports on
``clk``, with a bit write mask. Each way has a 16-bit field:

==================  ==================================================
bits                field
==================  ==================================================
``16*w+7:16*w``     sharer bit of each unit, bit ``u`` for unit ``u``
``16*w+15:16*w+8``  fill-pending bit of each unit
==================  ==================================================

A read at the same edge as a write to the same row returns the row as it was before the write. The
set-conflict stall (below) keeps every read of a set after the last write to it, so the design never
depends on this.

Tag pipeline
============

The pipeline has three stages: issue (I), compare (C) and write (W). The registers between them are
S1 (loaded at the end of I, together with the SRAM address) and S2 (loaded at the end of C). One
operation can enter per cycle.

=====================  ==============================================================================
edge (bypassed hit)    what happens
=====================  ==============================================================================
2                      request in the boundary register ``req_*_q``
3 (end of I)           issue mux picks an operation, tag and sharer SRAMs capture its set, S1 loaded,
                       fill-buffer CAM result registered in S1
4 (end of C)           ECC check, tag compare, victim choice and outcome registered in S2; a hit is
                       written into the return queue and ``ret_slot`` is set; a miss takes its fill
                       entry; the request's queue entry is freed and ``req_credit`` is set
5 (end of W)           the tag row (read-modify-write) and the masked sharer write are captured by
                       the SRAMs; an invalidate table entry is created; the top's return arbiter
                       registers its grant
6                      ``ret_grant_q`` loaded
7                      data SRAM captures the first word's address
8                      first word in ``ret_data``; words 2 to 4 follow at edges 9 to 11
=====================  ==============================================================================

From ``req_valid`` sampled at the bank boundary (edge 2) to the first ``ret_valid`` (edge 8) is six
cycles when the arbiter grants in the cycle after the slot request. The top adds two cycles before the
boundary (its port and crossbar registers) and two after the return register (its column register,
which drives ``tuN_ret_*``, and the unit's capture), so a hit takes 10 cycles port to port.

Operations
----------

=============  ========================================  ==========================================
operation      source                                    writes at W
=============  ========================================  ==========================================
lookup         request queue entry or bypassed request   hit: sharer bit; join: fill-pending bit;
                                                         allocation: tag row and sharer field
install        fill entry whose line is written          tag row, sharer field
invalidate     command control, L2 invalidate            tag row and sharers if a way matches
sweep          command control, one set and way          tag row and sharers if the way is valid
correction     any operation that finds an ECC error     corrected tag row
=============  ========================================  ==========================================

Issue
-----

The issue stage takes the highest-priority candidate that passes its own checks. The order is:

#. install, lowest fill entry first,
#. the command control's operation (invalidate or sweep),
#. the oldest request queue entry that is not in the pipeline, or, when every valid entry is in the
   pipeline, the request in ``req_*_q`` (bypass).

If the oldest request queue entry is blocked (see Outcomes), no request issues, neither from the queue
nor by bypass, so a blocked request waits at the head.

No operation issues in a cycle where any of these holds:

* the tag clear is running,
* ``droop_warn_q`` is high,
* S2 holds an operation with a tag write, because that write uses the single tag port at the next edge.

A candidate is also held when its set equals the set of the operation in S1, or the set of the
operation in S2 if that one writes the tag or sharer SRAM (set-conflict stall). Operations on one
set therefore issue three cycles apart when the first one writes, and two cycles apart when it does
not, and every read of a set sees every earlier write to it. This makes each operation's read-modify-write atomic for its set. It
also covers the fill buffer: every change to a fill entry's address, way or open state, and every
stale mark, is made by a pipeline operation on that entry's set, so the CAM result registered at
issue is still true at compare.

A lookup or install also needs room in the return queue: the free entries, less the entries the
operation in S1 may take (one for a lookup, its waiter count for an install), must be at least one
for a lookup and at least the waiter count for an install.

Fill-buffer CAM
---------------

At issue the operation's line address is compared with every open fill entry, and the result is
registered in S1 with the operation. S1 holds: a match bit and the matching entry, that entry's way,
its waiter count, and the set of ways of this set that have an open entry. The compare stage then only
combines these registered bits with the tag SRAM output, and no chain over the fill entries follows
the SRAM.

Compare
-------

The compare stage decodes SECDED for each way, compares each way's tag with the operation's tag, and
forms the hit way from valid, not retired and matching. Retired ways never hit. An ECC error counts
only in a way that is not retired. Any error (single or double) in the row turns the operation into a
correction: the row is written back with single errors corrected and double-error ways marked
retired, and the operation is cancelled and issued again later. The outcomes of each operation,
without an error, are:

=============  ===========================================  =========================================
operation      condition                                    outcome
=============  ===========================================  =========================================
lookup         a way hits                                   hit, committed to the return queue
lookup         no hit, CAM match, waiters below 4           join: waiter added to the entry
lookup         no hit, CAM match, entry has 4 waiters       cancelled, blocked
lookup         no hit, no match, a free entry, an           allocation
               eligible way, and if the victim is valid
               with sharers, a free invalidate entry
lookup         no hit, no match, otherwise                  cancelled, blocked
install        entry stale                                  cancelled, entry refetches
install        entry not stale                              committed, waiters answered
invalidate     invalidate needed and no free entry          cancelled, issued again
invalidate     otherwise                                    committed
sweep          invalidate needed and no free entry          cancelled, issued again
sweep          otherwise                                    committed
=============  ===========================================  =========================================

A free invalidate entry here means that the table has a free entry even after the one that the
operation in S2 will create at the same edge.

A committed or joined lookup frees its request queue entry and sends a request credit at the end of
C. A cancelled lookup stays in its entry and can issue again. A blocked entry does not issue until a
fill entry closes, an invalidate entry frees or ``cfg_way_disable_q`` changes, which clears the blocked
mark of every entry.

The blocked mark is set at the end of C. When a fill entry closes or an invalidate entry frees at that
same edge, the wake-up wins and the entry is not marked, because its outcome was decided from the state
before that edge. A wake-up at an earlier edge cannot be lost either. The number of free fill entries,
the number of free invalidate entries, the ways that they hold and ``cfg_way_disable_q`` are read at
compare, so they already include every entry that closed or freed before the edge that ends C. The rest
of the decision (the CAM's waiter count and open ways, and the tag and sharer rows) was read at issue,
but it concerns only the lookup's own set. An entry of that set closes only at the end of C of an
install of that set. A lookup issued before the install is marked before that edge and woken by it, and
a lookup issued after it is held by the set-conflict stall and the tag-port stall until the install has
left S2, so it reads the closed entry. A new ``cfg_way_disable_q`` counts as a wake-up at the edge
after the one that loads it, which covers a lookup that compared with the old value in the cycle
before.

Write
-----

The W stage builds the new tag row from the row registered in S2 and the outcome, and writes it with
the masked sharer write at the end of W. Only one way changes per operation, and its 44-bit code word
is encoded again from its new tag and valid bit. The other ways and the spare bits are written back
as read, which is safe because a row with an error has been turned into a correction.

=============  =================================================  ======================================
outcome        tag row                                            sharer field of the way
=============  =================================================  ======================================
hit            none                                               sharer bit of the unit set
join           none                                               fill-pending bit of the unit set in
                                                                  the entry's way
allocation     victim way: new tag, valid 0; pointer = victim+1   sharers 0, fill-pending = the unit
install        entry's way: entry's tag, valid 1, retired 0       sharers = fill-pending read,
                                                                  fill-pending 0
invalidate     matching way: valid 0                              matching way's sharers 0
sweep          swept way, if valid and not retired: valid 0       sharers 0
correction     corrected row, retired set for double errors       none
=============  =================================================  ======================================

Replacement
-----------

A way is eligible as a victim when it is enabled in ``cfg_way_disable_q``, not retired, has no open
fill entry (from the registered CAM) and is not held by the invalidate table. An invalidate or sweep
that clears a valid way records it in the invalidate entry that it creates, and the way takes no
allocation until every unit named has acknowledged. A unit may use the old line until then, and a
refill returned to it would leave it holding more lines of the set than there are ways. The held
ways come from the table's registers and the set in S1, so they are ready long before the tag row.
The victim is the lowest-numbered eligible invalid way, or, when every eligible way is valid, the
first eligible way at or after the set's pointer, counting upward and wrapping. Every allocation sets
the pointer to the way after the victim. Hits change nothing, so hits need no tag write.

Request queue
=============

The queue has eight entries of ``{addr, word, tag, unit}`` with an age order. A request in
``req_*_q`` is written into a free entry at the next edge. Each entry has three flags: valid, in the
pipeline, and blocked. The issue stage takes the oldest valid entry that is not in the pipeline; if
there is none, a request in ``req_*_q`` issues directly (bypass) and is written into its entry already
marked in the pipeline. An entry leaves the queue when its lookup commits or joins, and a
``req_credit`` pulse is sent for it. The top may therefore have at most eight requests in the bank,
counting those in the pipeline. After the tag clear the bank sends eight ``req_credit`` pulses, one a
cycle.

Misses and the fill buffer
==========================

Allocation
----------

An allocation takes the lowest free fill entry at the end of C, from the compare result, and records
the line address, the victim way, the request as waiter 0 and state REQ. If the victim is valid and
has sharers, the entry is marked victim-busy at that same edge. At the end of W the same operation
marks the victim invalid in the tag row, clears its sharer bits and sets the requesting unit's
fill-pending bit, and a victim with sharers gets an eviction entry with its line address and sharer
bits in the invalidate table. The victim-busy mark stays until that eviction entry frees. The miss
requester can send the new entry from the cycle after the end of C. Because of the set-conflict stall,
the sharer bits read by the allocation are the final ones for the victim, and no later lookup can hit
the victim, so no unit can become a sharer of the evicted line after its sharers were read.

The entry is taken at the end of C rather than of W because two misses to different sets can compare
in consecutive cycles, and the set-conflict stall does not keep them apart. The second one then sees
the first one's entry as taken. Taken at the end of W, both would pick the same lowest free entry.

A later lookup of the same line finds the entry through the CAM and joins it as long as it has fewer
than four waiters. Joining sets the unit's fill-pending bit in the entry's way.

Fill entry states
-----------------

=========  ======================================================================================
state      meaning
=========  ======================================================================================
IDLE       free
REQ        miss request to be sent
WAIT       request sent, beats due; each beat sets its beat flag and fills its half of the line
READY      both beats in
WRITE      line being written into the way's data SRAM, four cycles
INSTALL    line written; the install operation is to be issued or is in the pipeline
=========  ======================================================================================

Each entry also holds the stale mark, the victim-busy flag, two beat flags, the waiter count and up to
four waiters ``{unit, tag, word}``.

============  =================================================  ==================================
from          condition                                          to
============  =================================================  ==================================
IDLE          allocation                                         REQ
REQ           miss request sent (clears the stale mark)          WAIT
WAIT          second beat in, not stale                          READY
WAIT          second beat in, stale                              REQ, beat flags cleared
READY         stale                                              REQ, beat flags cleared
READY         line write starts                                  WRITE
WRITE         fourth word written                                INSTALL
INSTALL       stale and no install operation in the pipeline     REQ, beat flags cleared
INSTALL       install operation commits                          IDLE
============  =================================================  ==================================

A beat for an entry that is not in WAIT is ignored. A stale entry in REQ needs nothing more, because
its request is held until ``cmd_release`` and the mark is cleared when the request goes.

Line write
----------

One write engine writes lines into the data SRAMs. It starts, at most once every five cycles, on the
lowest entry in READY that is not stale and not victim-busy, when no return queue entry refers to the
victim's set and way, and when the return sequencer is not reading that way beyond the current cycle.
It writes words 0 to 3 on four consecutive cycles. The return queue check covers a hit committed
before an L2 invalidate cleared the way's sharers: its words must leave before the way is
overwritten. A cleared way takes no allocation until its invalidate has been acknowledged, which is
after those words, so the check is a second guard, and the pipeline model shows that it never holds
a write.

Install
-------

An install operation for an entry in INSTALL writes the tag valid and turns the way's fill-pending
bits into sharer bits. At the end of its C stage, if it commits, every waiter is written into the
return queue as a committed hit, and the entry closes. That edge is the moment the waiters count as
committed. An invalidate of the line that is looked up before it marks the entry stale, so the install
is cancelled and no waiter is committed with the old data. An invalidate looked up after it finds the
valid line with the waiters as sharers and the waiters in the return queue, so it waits for their
words.

Miss requester
==============

The miss requester sends, on ``miss_valid``, the lowest entry in REQ that is not held, when it has a
credit. It has two credits after reset and gets one back for each ``miss_credit`` pulse. An entry is
held while an L2 invalidate of its line is open, and every entry is held while a flush (op 1) is open
or the sweep of a drain and flush (op 2) has started. The hold lasts until ``cmd_release_q``. Refetches
are ordinary requests of entries in REQ, so they are held the same way. Misses that the bank sent
before its hold began wait in the top's miss buffers, where the top holds them for an L2 invalidate
of their line or a flush-all.

Return queue and sequencer
==========================

Return queue
------------

=========  ======  ===================================================
field      width   meaning
=========  ======  ===================================================
valid      1       entry in use
granted    1       a slot has been granted for it
unit       3       unit to return to
tag        6       request tag
word       2       first word
way        2       hit way
set        6       set
=========  ======  ===================================================

The queue has eight entries with an age order. Up to four entries (an install's waiters) are written at
one edge. ``ret_slot[u]`` is set at an edge where some entry for unit ``u`` is valid and not granted
afterwards. A grant for unit ``u`` in ``ret_grant_q`` marks the oldest ungranted entry of unit ``u``
granted. Grants are served in the order they were registered, and grants of one cycle in unit order.
A grant for a unit with no ungranted entry is ignored.

The top registers each grant beside its arbiter, so a grant reaches ``ret_grant_q`` at the second edge
after the ``ret_slot`` that it answers, and the ``ret_slot`` registered at that same edge still shows
the entry. The bank needs nothing for the delay. An entry stays valid and ungranted until its grant
comes, because it frees only after its fourth word, and the arbiter makes no second grant for the same
entry while ``ret_slot`` is behind (Kuchipudi-L15 interface, section "Return slots").

Return sequencer
----------------

The sequencer reads one word a cycle. When it is idle it starts the oldest pending grant, or, if no
grant is pending, a grant arriving in ``ret_grant_q`` in that cycle, so the first word's address
reaches the data SRAM in the cycle after the grant is registered. It reads words ``w``, ``w+1``,
``w+2``, ``w+3`` (mod 4) of the entry's line on four consecutive cycles. Each word goes through the
way select into ``ret_data`` at the next edge with ``ret_valid``, ``ret_unit`` and ``ret_tag``. The
entry frees at the edge that loads its fourth word into the return register. A start is held while the
write engine writes that way or starts writing it in the same cycle, so a line write wins against a
return that has not started.

Invalidate table
================

The table has four entries:

=============  ======  ==================================================================
field          width   meaning
=============  ======  ==================================================================
valid          1       entry in use
addr           42      line address sent on ``inv_addr``
units          8       units to invalidate
return wait    8       return queue entries that must leave first
sent           1       sent on ``inv_valid``
pending        8       units that have not acknowledged
command        1       the open command waits for this entry
eviction       1       the entry is an eviction of fill entry ``owner``
owner          3       fill entry to release when the entry frees
cleared        4       way that the operation cleared, held until the entry frees
=============  ======  ==================================================================

An entry is created at the end of W of the operation that needs it, only when its units are not zero.
Its return wait is the set of valid return queue entries at that edge whose unit is in its units. A
return queue entry clears its bit in every invalidate entry when it frees. Every word committed to
those units before the lookup is then behind the entry, and the entry waits for all of them.

The table sends the lowest entry that is valid, not sent and has no return wait left, when it holds
the invalidate credit (one after reset, back with each ``inv_credit`` pulse). Since a return entry
frees at the edge that loads its last word into ``ret_data``, ``inv_valid`` comes at least one cycle
after that word. Sending sets pending to units and pushes the entry's number into the acknowledge FIFO
of every unit named. ``inv_ack_q[u]`` pops unit ``u``'s FIFO and clears bit ``u`` of pending in the
entry at its head. An entry that is sent and whose pending is zero frees at the next edge, and an
eviction entry clears its owner's victim-busy flag at that edge. Each FIFO is four deep, since an
entry is in a unit's FIFO at most once.

Units of an invalidate
----------------------

===========================  =============================================================
operation                    units
===========================  =============================================================
allocation with eviction     victim's sharers
invalidate                   matching way's sharers, fill-pending bits of the CAM entry's
                             way, sharers and fill-pending bits of every retired way
sweep                        swept way's sharers if it is valid and not retired, and its
                             fill-pending bits if a fill entry is open on it
===========================  =============================================================

An invalidate and a sweep also mark the CAM-matched fill entry (invalidate) or the entry open on the
swept way (sweep) stale at the end of C. The sweep's address is that entry's line address if there is
one, or else the line address rebuilt from the way's tag and the set. Fill-pending bits are not
cleared, because the waiters are still to be answered after the refetch.

Commands
========

At most one command is open. It is taken from ``cmd_*_q``, and ``cmd_done`` is pulsed once it has
taken effect. The bank keeps its miss hold until ``cmd_release_q``, then takes the next command.

=====  ====================  ==========================================================================
op     command               sequence
=====  ====================  ==========================================================================
0      invalidate            hold the line; one invalidate operation until it commits; then mark
                             every valid invalidate entry as command; done when none is left
1      flush                 hold all; sweep; mark; done as for op 0
2      drain and flush       wait until the request queue is empty, no fill entry is open and the
                             pipeline is empty; then as op 1
3      way sweep             wait until no fill entry is open on a disabled way; sweep only the
                             disabled ways; mark; done as for op 0; no hold
=====  ====================  ==========================================================================

The sweep issues one operation at a time for every set and way, way by way (set 0 to 63 of way 0,
then of way 1, and so on), so consecutive operations meet no set conflict. Each operation is issued
again until it commits. A cancelled operation creates no invalidate entry and can issue again from the
cycle after its C stage.

Every invalidate entry that a command operation creates is marked as the command's when it is
created, at the end of that operation's W stage. After the last operation commits at the end of its
C stage, the command control spends one cycle in its mark state and then, at the edge that ends the
last operation's W stage, marks every valid invalidate entry. The entry that the last operation
creates at that edge is marked too, so the command cannot find its table empty before its own
invalidate exists. An entry that frees at the mark edge is freed. For example, an L2 invalidate that
issues at edge 3 commits at edge 4, and its invalidate entry is written and the table is marked at
edge 5. ``cmd_done_d`` can then be high in the next cycle, so ``cmd_done`` is registered at edge 6 at
the earliest, and only when no marked entry is left.

The mark makes the command wait for every eviction open at that edge, which includes every eviction
of the invalidated line, as well as for its own entries. A way sweep spends one cycle on each enabled
way that it skips, so when it ends on enabled ways the mark comes one edge later for each of them and
still covers every entry that is valid then.

A flush clears the lines of the cache. Lines allocated after the sweep has passed their way cannot
bring back old data, because their requests are held until ``cmd_release``. An open entry met by the
sweep is marked stale.

SECDED
======

Each way's tag and valid bit (37 bits) are protected by six Hamming check bits and an overall parity
bit. Data bit ``k`` takes the ``k``-th code position from 3 upward that is not a power of two
(3, 5, 6, 7, 9, ...), so the positions run to 43. Check bit ``c[i]`` is the parity of the data bits
whose position has bit ``i`` set. The syndrome ``s`` is the recomputed check bits XOR the stored
ones, and ``p`` is the parity of all 44 bits.

===================  ==========================================================
``s``, ``p``         meaning
===================  ==========================================================
0, 0                 no error
any, 1               single error at position ``s`` (0 is the parity bit); a
                     position above 43 is taken as a double error
not 0, 0             double error
===================  ==========================================================

A single error is corrected by the correction operation, and the operation that found it issues again
and sees the corrected row. The bench can force one with the tag model's fault hook, the package
``l15_fault_pkg`` (variables ``tag_flip_enable``, ``tag_flip_set``, ``tag_flip_bit``): each rising
edge of ``tag_flip_enable`` seen at a clock edge flips the stored bit ``tag_flip_bit`` of row
``tag_flip_set``.

A double error cannot give the line address back. The way is marked retired: it never hits and is never
chosen as a victim, its sharer and fill-pending bits are kept, and every later L2 invalidate of its set
sends to them. This is a listed limitation. Units that hold the lost line are invalidated only by an L2
invalidate of its set, not by a flush, which cannot name the line. An install into a way that was
retired while its fill was open writes a fresh code word and clears the flag. Retirement therefore
needs no hold in the invalidate table: the allocation that opened that entry already cleared the way's
sharers, so the install brings back no unit's old line. A miss to a set in which every enabled way is
retired is blocked at the head of the request queue, so it stops every request of that bank until the
next reset, or until a way-disable command enables a way of that set that is not retired.

Droop, reset and test
=====================

``droop_warn_q`` stops the issue stage directly, so with the warning at the bank pin sampled at edge
``k``, no tag or sharer read is captured at edge ``k+1`` or later while it stays high. Operations
already in S1 or S2 complete, and returns, line writes and invalidates go on. The pin is driven
straight from the top's first droop register, which takes the generator's warning at the edge it
belongs to, so ``k`` is the first edge after the warning and the stall begins at the second.

``rst_n`` is synchronous and active low. The registered reset clears every register of the bank. The
tag clear then writes row 0 to 63 of the tag SRAM and the sharer SRAM with zeros, one row a cycle, and
the bank sends its eight request credits. The miss and invalidate credits (two and one) are held from
reset. No operation issues during the clear. The fill and command inputs are ignored until the clear
is done, since the top gives no fill credit and no command before it.

Every SRAM chip enable is held low while ``test_mode`` and ``scan_en`` are both high, so scan shift
does not write the SRAMs. ``scan_out`` is tied to zero in the RTL, since chains are stitched after
synthesis. The clock gates take ``scan_en`` on their test enable. Gated registers are the fill-buffer
line halves, the fill-entry and invalidate-entry addresses, the request queue entries, the fill input
data, the return data and the S2 row.
