=============================
Kuchipudi-L15 interface
=============================

Kuchipudi-L15 is the L1.5 texture cache of one shader array. It serves eight texture units on its
south edge and misses to the L2 over one link on its north edge. This document specifies what is seen
at the ports of ``l15_top`` and at the ports of the bank partition ``l15_bank``, fully enough to verify
the block from it. Internal structure is in the Kuchipudi-L15 specification.

All transfers are sampled on the rising edge of ``core_clk``, the clock that the block generates and
exports on ``link_clk``. A valid/ready transfer happens at an edge where both are high. A credit is a
one-cycle pulse that stands for one transfer.

Top-level ports
===============

``N`` is the texture unit number, 0 to 7. Units are placed west to east in unit order on the south edge.

Texture units
-------------

============================  =====  ======  ==========================================================
port                          dir    width   meaning
============================  =====  ======  ==========================================================
``tuN_req_valid``             in     1       line request
``tuN_req_addr``              in     42      line address (byte address bits 47 to 6)
``tuN_req_word``              in     2       first 128-bit word to return
``tuN_req_tag``               in     6       tag returned with every word of the line
``tuN_req_ready``             out    1       request accepted when valid and ready
``tuN_ret_valid``             out    1       return word
``tuN_ret_data``              out    128     word of the line
``tuN_ret_tag``               out    6       tag of the request that the word answers
``tuN_ret_credit``            in     1       one free slot in the unit's return FIFO
``tuN_inv_valid``             out    1       invalidate of one line
``tuN_inv_addr``              out    42      line address
``tuN_inv_ready``             in     1       invalidate accepted when valid and ready
``tuN_inv_ack``               in     1       the oldest accepted invalidate has taken effect
============================  =====  ======  ==========================================================

L2 link
-------

============================  =====  ======  ==========================================================
port                          dir    width   meaning
============================  =====  ======  ==========================================================
``l2_req_valid``              out    1       miss request
``l2_req_addr``               out    42      line address
``l2_req_id``                 out    6       fill id, {bank, fill-buffer entry}
``l2_req_ready``              in     1       request accepted when valid and ready
``l2_fill_valid``             in     1       fill beat
``l2_fill_id``                in     6       id of the miss request that the beat answers
``l2_fill_beat``              in     1       0 for bytes 0 to 31 (words 0 and 1), 1 for bytes 32 to 63
``l2_fill_data``              in     256     beat data, word 0 (or 2) in bits 127 to 0
``l2_fill_credit``            out    1       one free fill beat buffer
``l2_cmd_valid``              in     1       command packet
``l2_cmd_data``               in     64      packet, see Commands
``l2_cmd_ready``              out    1       packet accepted when valid and ready
``l2_cmd_ack``                out    1       the accepted packet has taken effect
============================  =====  ======  ==========================================================

Clocks, resets and test
-----------------------

============================  =====  ======  ==========================================================
port                          dir    width   meaning
============================  =====  ======  ==========================================================
``ref_clk``                   in     1       100 MHz reference of the clock generator, asynchronous
``rst_n``                     in     1       core reset, asynchronous, active low
``cg_rst_n``                  in     1       clock generator reset, asynchronous, active low
``link_clk``                  out    1       ``core_clk`` for the link logic of the units and the L2
``test_clk``                  in     1       100 MHz scan shift clock
``test_mode``                 in     1       selects ``test_clk`` at the generator output
``scan_en``                   in     1       scan shift enable
``scan_in``                   in     40      scan chain inputs
``scan_out``                  out    40      scan chain outputs
============================  =====  ======  ==========================================================

``link_clk`` is taken after the test clock mux from a leaf of the balanced clock tree beside the port
registers, so its edge at the port is within the port registers' skew of their mean clock arrival. Every
port delay of the functional mode is counted from that edge. While the generator is in reset or unlocked,
``link_clk`` runs at the reference frequency, and every port transfer still takes one cycle of it.

Scan chains 0 to 31 are the banks' (chain ``4*b + c`` is chain ``c`` of bank ``b``), and chains 32 to 39
are the top's own. Chains are stitched after synthesis, so in the RTL ``scan_out`` is held at 0.

Texture request
===============

A request asks for the whole 64 B line at ``tuN_req_addr``. The block returns the line as four words on
``tuN_ret``, starting with word ``tuN_req_word`` and wrapping (word 2 gives 2, 3, 0, 1), one word per
cycle on consecutive cycles, each with ``tuN_req_tag``. Every accepted request is answered exactly once.
The four words of one line are never interleaved with another line's words on one port. Lines to one
unit can come back in any order, so tags are the unit's to choose and may repeat.

``tuN_req_ready`` is low during reset and the tag clear that follows it, while the clock generator is
unlocked, during a bank hash change, and while the unit's request buffer is full, and high otherwise. It
can fall at any edge, so a unit keeps ``tuN_req_valid`` and the request fields steady until the transfer.
For a bank hash change it falls at the second edge after the edge that accepts the command. Requests
transferred up to that edge are served under the old hash. It rises again in the cycle after the
``l2_cmd_ack`` cycle.

The bank is chosen by the configured hash of the line address (``a`` is ``tuN_req_addr``):

========  ======================================================================
hash      bank
========  ======================================================================
0         ``a[2:0]`` (after reset)
1         ``a[2:0] ^ a[11:9]``
2         ``a[2:0] ^ a[11:9] ^ a[14:12] ^ a[17:15] ^ a[20:18]``
3         as 0
========  ======================================================================

The set inside a bank is always ``a[8:3]``. Requests that are spread over the banks (each unit's open
requests in a different bank) are served at one word per unit per cycle, eight words per cycle in all.

Return
------

The block sends a return word only against a credit. It counts the pulses on ``tuN_ret_credit`` and
spends one for each word. A pulse in the cycle in which ``tuN_req_ready`` is first high after ``rst_n`` is
counted, and earlier pulses are ignored. A unit may have at most 31 credits outstanding. A unit's return
FIFO has at least four slots, because a line is granted its four-word slot only while the unit holds
four credits, so a unit with fewer slots is never served.

Hit latency is counted from the edge at which the request is transferred to the edge at which the
unit takes the first word. A hit is served in 10 cycles when its bank and return port are idle, the
unit holds four credits and no droop warning is active. The texture units' latency FIFOs allow 10.

Invalidate
----------

The block sends ``tuN_inv_valid`` with a line address when unit ``N`` may hold that line or has a
request for it in flight. The unit must then drop the line if it holds it, and pulse ``tuN_inv_ack``
once the line can no longer be used. Acknowledges are given once for each accepted invalidate, in
acceptance order. An invalidate can name a line that the unit does not hold, since the sharer bits are
conservative, and it is acknowledged all the same.

A unit takes every invalidate and acknowledges it within a bounded time that never waits for one of its
own requests to be answered or for a return word, because a refetch waits for the L2's acknowledge and
the invalidate bus is shared by all units. For example, a unit that holds back the acknowledge of line X
until its own request for X is answered never gets that answer, since the request waits for a refetch of
X and the refetch waits for the acknowledge.

A unit holds a line once it has received its four words. It may drop a line at any time without telling
the block. ``rst_n`` resets the units' port logic together with the block, and it also invalidates every
line that the units hold, before they send their first request.

Ordering of returns and invalidates
-----------------------------------

For each unit, every word of a line that the block had committed to the unit before the lookup of an
invalidate of that line is presented on ``tuN_ret`` before the invalidate is presented on ``tuN_inv``.
Words that answer a request looked up after the invalidate carry data that the L2 sent after
acknowledging it.

L2 link
=======

Miss requests and fills
-----------------------

A miss request carries the line address and an id ``{bank[2:0], entry[2:0]}``. The block keeps
``l2_req_valid`` and the fields steady until ``l2_req_ready``. The L2 answers each request with exactly
two beats carrying its id, in either order, and beats of different ids may interleave. The L2 sends a
beat only against a credit from ``l2_fill_credit``. The block gives its first credits once the tag clear
after ``rst_n`` is finished, so no beat is taken while the logic behind the port is in reset.

The L2 must answer a request with the line's value at the time that it sends each beat, and it must
change a line only after the block has acknowledged an invalidate of that line. The acknowledge of a
flush-all or of a bank hash change counts as that of an invalidate of every line, except a line lost in
a way that a double tag error has retired (Bank partition, section SECDED). The block in turn
presents no new miss request for a line from the edge that accepts an invalidate of that line, or a
flush-all, to the edge of its ``l2_cmd_ack``. A request that was already presented on ``l2_req_valid``
when the command was accepted stays valid until ``l2_req_ready``. Its fill is either discarded, if the
command's lookup finds the fill-buffer entry still open, or installed before the lookup, which then
invalidates the line like any other. During a bank hash change misses go on, since the drain needs
them.

Commands
--------

The command channel carries one 64-bit packet per transfer. At most one command is open: ``l2_cmd_ready``
is low from the accepting edge until the command's acknowledge, which is a one-cycle pulse on
``l2_cmd_ack``. The opcode is ``l2_cmd_data[63:60]`` and the argument is given for each opcode below.
Every other bit of the packet is ignored.

=======  ================  =============  ================================================================
opcode   command           argument       acknowledged when
=======  ================  =============  ================================================================
1        invalidate        ``[41:0]``     the line is gone from the L1.5 and every unit that it recorded
                           line address   as a sharer or as having a fill in flight has acknowledged,
                                          including units that hold it through an eviction still open
2        flush-all         none           every line and every sharer is invalidated, open fill-buffer
                                          entries are marked stale, and all units have acknowledged
3        bank hash         ``[1:0]``      intake has stopped, the banks have drained, a flush-all has run
                                          until every fill-buffer entry closed, and the hash has changed
4        way disable       ``[3:0]``      the ways whose bits are set take no allocation, the entries
                           way mask       aimed at them have closed, and their lines are invalidated
5        generator         ``[15:0]``     at the second edge after the accepting edge, with the settings
         settings          settings       in the core registers that drive ``u_clkgen/cfg``
other    none                             at the second edge after the accepting edge, with no effect
=======  ================  =============  ================================================================

A way-disable mask with all four bits set is acknowledged at the second edge after the accepting edge,
without effect, so one way is always enabled.
A way whose bit is cleared takes allocations again at once. After ``rst_n`` the hash is 0, every way is
enabled and the generator settings are 0.

The block passes the 16 settings bits to ``u_clkgen/cfg`` unchanged, and their meaning is the clock
generator's. The generator model locks at 1.111 ns for every value. The generator takes its settings
only as it leaves reset on ``cg_rst_n``. They must be written, and the write acknowledged, at least two
reference clock cycles before ``cg_rst_n`` is released.

Requests that meet
==================

The outcome where requests meet on one address or one resource:

=========================================  ====================================================================
case                                       outcome
=========================================  ====================================================================
two units request one line                 both are answered; order free; both units become sharers
request meets an L2 invalidate of its      lookup order in the bank decides: a request looked up first
line                                       returns the old data and is followed on ``tuN_inv`` by the
                                           invalidate; one looked up later misses and is answered with data
                                           that the L2 sent after the acknowledge
request for a line with a miss open        joins the open fill-buffer entry, up to four requests an entry,
                                           and is answered from its fill
miss that finds every fill-buffer entry    it waits at the head of its bank's request queue, and every later
of its bank open (four), no replaceable    request of that bank, hits included, waits behind it until a
way in its set or no free invalidate       fill entry of the bank closes, an invalidate that the bank sent
entry for its victim's sharers, or a       is acknowledged by every unit named, or the way-disable mask
fifth request for one open entry           changes
L2 invalidate of a line with a fill in     the entry is marked stale, drops its beats and requests the line
flight                                     again after the invalidate is acknowledged
miss to a line with an L2 invalidate       the miss request waits for the acknowledge
or flush-all open
L2 invalidate of a line that is being      the acknowledge waits until every sharer of the evicted copy has
evicted                                    acknowledged its back-invalidate
two banks invalidate one unit              order free; the unit acknowledges in the order it accepted them
flush-all against traffic                  a request looked up before the sweep passes its set may hit; one
                                           looked up after it misses and is served after the acknowledge
way disable with misses in flight          allocation to the way stops first, entries aimed at it complete
                                           and their lines are then invalidated
bank hash change with misses in flight     intake stops, every open miss completes and is answered, the
                                           flush-all runs, then the new hash applies
fill beats of several ids                  any interleaving
eight units on one bank                    served one lookup per cycle in round-robin order of the units
=========================================  ====================================================================

Resets
======

==============  ================================================================  ===================
reset           what a reset of this domain alone does                            minimum low time
==============  ================================================================  ===================
``rst_n``       clears all core state, then every bank clears its 64 tag sets      100 ns
                and sharer bits (64 cycles). No port takes a transfer until
                the clear is done: ``tuN_req_ready`` and ``l2_cmd_ready`` stay
                low, and the first fill credits and the ``tuN_ret_credit``
                count start after it. The generator keeps running.
``cg_rst_n``    resets the generator alone, which enters reset at once and         40 ns
                leaves it two reference edges after the release. ``link_clk``
                falls back to the 100 MHz reference within two reference
                cycles, and ``lock`` falls. Every ``tuN_req_ready`` falls
                within three core cycles and stays low until lock returns.
                Transfers already accepted complete on the reference clock,
                and the L2 link and invalidates keep working.
==============  ================================================================  ===================

The ``rst_n`` minimum is ten cycles of the slowest core clock (the 10 ns reference while the generator is
in reset or unlocked). It covers the two-stage synchronizer, the two-stage reset relay to the banks and
the one edge that clears each register. ``rst_n`` also resets the units' port logic and the L2's link end,
and it invalidates the units' lines.

``cg_rst_n`` enters a two-stage synchronizer on ``ref_clk``. Its fall clears both stages at once, so
``u_clkgen/rst_n`` falls with it, and the generator takes the reset at the first or second ``ref_clk``
edge after it. After ``cg_rst_n`` rises, ``u_clkgen/rst_n`` rises just after the second rising ``ref_clk``
edge, 10 to 20 ns later, or one reference cycle later still if the rise falls in the first stage's
recovery window. The generator captures its settings at the next ``ref_clk`` edge, and its lock time
counts from that edge. ``link_clk`` switches to 1.111 ns at lock. ``cg_rst_n`` must stay low for four
reference cycles. The synchronizer keeps the generator in reset for two more edges after the
release, so the generator sees at least five edges in reset, more than the two that it needs before it
captures its settings.

Clock generator droop
=====================

The generator raises ``droop`` 150 ps after a ``clk_out`` edge at the latest when the supply sags, and
stretches the clock for three cycles. No bank starts a tag lookup at the third edge after the warning or
later while it stays high. Lookups already issued complete. In this design the stall begins at the
second edge (at the third in a zero-delay simulation of the RTL), so a hit accepted while the warning is
high is served late by about the length of the warning.

Bank partition ports
====================

``l15_bank`` is placed eight times as ``u_bank0`` to ``u_bank7``. Every partition port is registered at the
boundary, on both sides, so every signal between the top and a bank crosses in one cycle with a register
at each end. Flow control across the boundary is by credit, because a ready that is registered at both
ends arrives a cycle late. The request, return and invalidate pins are on the bank's south edge, the
fill, miss and command pins on its north edge, and ``clk`` at the middle of the south edge.

====================  =====  =====  ===================================================================
port                  dir    width  meaning
====================  =====  =====  ===================================================================
``clk``               in     1      ``core_clk`` in func, ``test_clk`` in shift
``rst_n``             in     1      synchronous reset from the top's reset relay, active low
``test_mode``         in     1      test mode
``scan_en``           in     1      scan shift enable, also the clock gates' test enable
``scan_in``           in     4      scan chain inputs
``scan_out``          out    4      scan chain outputs
``req_valid``         in     1      request from the request crossbar
``req_addr``          in     42     line address
``req_word``          in     2      first word
``req_tag``           in     6      tag
``req_unit``          in     3      requesting unit
``req_credit``        out    1      one request queue entry freed (8 entries, all given after the
                                    tag clear)
``ret_slot``          out    8      bit ``u``: a hit for unit ``u`` waits for a return slot
``ret_grant``         in     8      bit ``u``: unit ``u``'s return arbiter grants this bank one slot
``ret_valid``         out    1      return word
``ret_unit``          out    3      unit that the word goes to
``ret_tag``           out    6      request tag
``ret_data``          out    128    word
``inv_valid``         out    1      invalidate to the units in ``inv_units``
``inv_addr``          out    42     line address
``inv_units``         out    8      units to invalidate, one bit each
``inv_credit``        in     1      the top's invalidate buffer for this bank is free again
                                    (one entry, credit held by the bank after reset)
``inv_ack``           in     8      bit ``u``: unit ``u`` acknowledged the oldest invalidate that this
                                    bank sent it
``miss_valid``        out    1      miss request
``miss_addr``         out    42     line address
``miss_entry``        out    3      fill-buffer entry, the low part of the fill id
``miss_credit``       in     1      the top's miss buffer for this bank freed an entry (two entries,
                                    credits held by the bank after reset)
``fill_valid``        in     1      fill beat for this bank
``fill_entry``        in     3      fill-buffer entry
``fill_beat``         in     1      beat number
``fill_data``         in     256    beat data
``cmd_valid``         in     1      bank command
``cmd_op``            in     2      0 invalidate, 1 flush, 2 drain and flush, 3 way sweep
``cmd_addr``          in     42     line address of an invalidate
``cmd_done``          out    1      the command has taken effect in this bank
``cmd_release``       in     1      the top has acknowledged the open L2 command, so misses and
                                    refetches held for it may go
``cfg_way_disable``   in     4      disabled ways, steady while no way sweep is open
``droop_warn``        in     1      droop warning from the top's droop register
====================  =====  =====  ===================================================================

Return slots
------------

A bank raises ``ret_slot[u]`` while it has a hit for unit ``u`` that has no slot yet, and lowers it only in
the cycle after a grant that leaves none. The return arbiter of unit ``u`` grants one bank for one
four-word slot when the unit holds at least four credits. A bank can be granted by several arbiters in
one cycle. It serves its grants one at a time, in the order they came, and marks each word with
``ret_unit``, so the column of unit ``u`` takes from the granted bank only words whose ``ret_unit`` is
``u``. The four words of a slot leave the bank on consecutive cycles, and the first leaves at the
earliest at the second edge after the grant is registered at the bank boundary.

``ret_grant`` comes from a register in the top beside the arbiters, so a grant is loaded into the
bank's boundary register at the second edge after the ``ret_slot`` that it answers. The bank's
``ret_slot`` at those two edges still shows the granted hit, and the arbiter must not grant it a
second time. It makes no grant in the cycle after a grant, and in the cycle after that its count of
open slots already holds the new one, whose first word cannot have come yet. A grant therefore
always finds an ungranted hit of its unit in the bank, since a hit leaves the return queue only after
its four words.

At most two slots of one unit are open. The arbiter grants the second in the cycle in which the first
word of the open one is on that bank's ``ret_valid`` with ``ret_unit`` ``u``. The open slot then has at
most three words to send, and the second slot's first word comes at least four cycles later, so the
two never meet on the unit's column and the unit is fed one word per cycle. For example, with the open
slot's words on the bank's return port at edges 20 to 23, the second grant is decided in the cycle
after edge 20, loaded into the top's register at edge 21 and into the bank's at edge 22, and its first
word leaves the bank at edge 24 at the earliest. An arbiter that waited one cycle more would leave the
port idle one cycle in five, and one that waited for all four words would leave it idle three cycles
in every line.

Invalidates from a bank
-----------------------

A bank sends an invalidate to the units in ``inv_units`` only when each of those units has received
from this bank every word committed to it before the invalidate's lookup (the last of them has left the
bank's return register). The top's path from ``inv_valid`` to ``tuN_inv_valid`` has at least as many
registers as the path from ``ret_valid`` to ``tuN_ret_valid``, so the words reach the port first. The top
presents the invalidate on one shared bus to every unit named, takes each unit's ``tuN_inv_ready``
separately, and routes each ``tuN_inv_ack`` back to the bank that sent that unit's oldest open
invalidate. Each unit has at most 16 invalidates open, and the top holds the bus while a named unit is at
that limit.

Bank commands
-------------

The top sends an L2 invalidate to the bank that the current hash selects, and a flush, drain-and-flush or
way sweep to all eight banks. ``cmd_done`` is a one-cycle pulse. The top acknowledges the L2 once every
bank addressed has answered, and pulses ``cmd_release`` to all banks in the same cycle as ``l2_cmd_ack``.
A bank holds miss requests and refetches for the lines that an open command covers: the line of an
invalidate, and every line for a flush. It presents no ``miss_valid`` for such a line from the second
edge after the edge that samples ``cmd_valid``, and presents a held miss again at the earliest at the
second edge after the edge that samples ``cmd_release``. A drain and flush holds every line from the
end of its drain, when the bank has no fill entry open, and a way sweep holds nothing.
