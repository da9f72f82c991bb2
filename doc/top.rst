=========
Top level
=========

``l15_top`` joins the eight banks to the eight texture units on the south edge and to the L2 link on
the north edge. It holds the texture-port registers, the request and return crossbars, the invalidate
fan-out, the L2 interface, the command decoder and the clock generator ``u_clkgen`` with its
interface. Every register in the top runs on ``core_clk``, the generator output after the test clock
mux, and is reset synchronously by the top's own copy of the synchronized ``rst_n``. The two flops of
the generator's reset synchronizer are the exception (see Clock generator interface).

Wires across the top are long (about 950 um from bank 7 to unit 0's column), so every path that
crosses the die starts at a register and passes only a select or a shallow arbiter before the next
one. The bank's side of every partition port is registered in the bank.

=========================  ==========================  =========================================
unit                       module                      placed in
=========================  ==========================  =========================================
texture ports              ``l15_texture_port`` x 8    south strip, west to east in unit order
request crossbar           ``l15_request_column`` x 8  south strip, below each bank column
return arbiters            ``l15_return_arbiter`` x 8  together in the middle of the south strip
return columns             ``l15_return_column`` x 8   south strip, at each unit's column
invalidate fan-out         ``l15_invalidate_fanout``   middle of the south strip
L2 interface               ``l15_l2_interface``        north strip
command decoder            ``l15_command_decoder``     north strip
clock generator interface  ``l15_clock_interface``     beside ``u_clkgen``, south-west corner
=========================  ==========================  =========================================

Pipeline
========

A hit that meets no contention takes 10 cycles from the edge that accepts the request to the edge
at which the unit takes the first word.

====  ====================  =========================================================
edge  register              what happens before it
====  ====================  =========================================================
0     port register (head)  request taken from ``tuN_req_*``, bank hashed
1     crossbar register     per-bank round-robin arbitration and 8:1 select
2     bank boundary         wire to the bank
3, 4  bank                  lookup, hit known, ``ret_slot`` registered at edge 4
5     arbiter grant         wire to the middle of the south strip, the unit's return
                            arbiter picks a bank
6     bank boundary         wire from the arbiter to the bank's ``ret_grant``
7     bank                  data SRAM read
8     bank return register  way select
9     column register       wire from the bank and 8:1 select by the arbiter's source,
                            then the word is presented on ``tuN_ret_*``
10    texture unit          the unit takes the first word
====  ====================  =========================================================

Texture ports
=============

Each port has a two-entry request buffer. Its head is the port register of edge 0 and the second
entry is a skid register, because ``tuN_req_ready`` is a register and is decided a cycle ahead. The
bank is hashed as the request enters, so the head presents a one-hot bank request to the eight
request arbiters straight from registers. ``tuN_req_ready`` is high only while there is room, every
bank has given its first request credit, the synchronized lock is high and no hash change holds
intake.

Return credit pulses are registered at the port. A pulse in the cycle in which ``tuN_req_ready`` is
first high after ``rst_n`` is counted, and earlier pulses are ignored. The count itself is kept in the
unit's return arbiter.

The invalidate side has one valid register per unit and the shared address bus from the fan-out.
Each accepted invalidate pushes its bank number into a 16-entry FIFO, and each ``tuN_inv_ack`` pops
the oldest entry and is routed to that bank's ``inv_ack`` bit. An acknowledge with the FIFO empty
is dropped.

``tuN_inv_ready`` arrives 500 ps into the cycle, so the transfer goes straight into the accept
register and the FIFO is pushed from that register one edge later. The bus bank is still valid
then, because the bus is not free before that edge. An acknowledge is sampled at the edge after the
transfer at the earliest and pops in the cycle after that, so it always finds its entry. The limit
of 16 open invalidates is kept exactly by counting the push still in the accept register. A unit
is full when its count is 16, or 15 with a push pending.

Request crossbar
================

Each bank column has a round-robin arbiter over the eight units, a credit counter and the crossbar
register that drives the bank's ``req_*`` ports. The counter starts at 0 after reset and counts the
bank's ``req_credit`` pulses (eight once its tag clear is done), less one for every grant. The first
pulse from each bank sets a flag, and the eight flags together are the top's "clear done".

The grant is registered in the column and reaches the unit one cycle later, when the unit pops its
head. The arbiter therefore ignores a unit in the cycle right after granting it, because that unit
still shows the request that was just taken. A unit can thus issue a request every second cycle,
which is twice what its return port can serve (a line takes four cycles). The request path itself
is a register, the wire to the column, the arbiter and the select.

Return crossbar
===============

Each unit has a slot arbiter. It grants one bank a four-word slot when the unit holds at least four
credits, spending four of them, and it keeps the bank that the unit's column takes words from in
its source register. It counts the words that carry its unit on the source bank's return bus, and
the fourth word closes the slot.

The arbiter registers its grant (``grant_q``), and that register drives ``ret_grant`` of every bank.
The slot request crosses from the bank to the arbiters and passes the pick in one cycle, and the grant
crosses back in the next. A single cycle for both was the worst setup path of the placed top
(top_place_1, top_cts_1), because a north-row bank at either end of the die is about 500 um from the
middle of the south strip (about 1,100 um there and back from bank 7 in top_place_1), and no
placement of the arbiters shortens both halves. The register adds no flop, because the arbiter
already kept ``grant_q`` for its counts.

The credit count, the open-slot count and the round-robin pointer are updated from ``grant_q`` one
edge after the pick, which keeps the counters off the long path. No slot is picked in the cycle in
which ``grant_q`` is high, so the counts are exact whenever a pick is made. The source registers take
the pick directly, since they are local to the arbiter. A bank's ``ret_slot`` shows a granted hit for
two edges after the pick, until its ``ret_grant`` register has been used. In the first of those
cycles ``grant_q`` holds the arbiter off, and in the second its open-slot count already includes the
new slot, whose first word cannot have come, so no hit is granted twice.

A next slot may be picked in the cycle in which the first word of the open slot is on its bank's
return bus, and at most two slots are open. This is safe because the grant register, the bank's
``ret_grant`` register and the data SRAM read put a slot's first word into a bank's return register
at the fourth edge after the pick (edges 5 to 8 above), while the open slot then has at most three
words left. For example, with the open slot's words in a bank's return register at edges 20 to 23,
the arbiter sees the first in the cycle after edge 20 and picks then, ``grant_q`` is loaded at edge
21 and the bank's ``ret_grant`` register at edge 22, and the next first word comes at edge 24 at the
earliest. A unit whose lines come from one bank is then served at one word per cycle. The word seen
on the bus therefore enters the pick, as the last gate before ``grant_q``, because it crosses the same
half of the die as ``ret_slot``. Picking from the registered word count, one edge later, would leave
one idle cycle in every line and cap the spread workload at 6.4 words per cycle, and waiting for all
four words would leave three and cap it near 4.6. The bank serves grants one at a time in the order
they came, so a second grant for a unit that is still receiving from the same bank simply follows the
first.

The column register takes the 8:1 select of the eight bank return buses by the source, and marks
its word valid only if that bus carries ``ret_valid`` with this unit in ``ret_unit``. There are no
landing buffers. The column register is placed beside the unit's pins in the south strip and drives
``tuN_ret_*`` directly, so it is the port's output register and the return path has no other
register in the top.

Invalidate fan-out
==================

Each bank has one entry, which it fills with ``inv_valid``. The entry is given back with an
``inv_credit`` pulse when it moves to the bus, and the bank holds that one credit after reset. The
bus takes one entry at a time, round-robin over the banks, and presents it to every unit in
``inv_units`` through the units' valid registers. It is free again once each named unit has taken
the invalidate, and a new one can start every third cycle. An entry that names a unit with 16 open
invalidates is not taken onto the bus until that unit acknowledges.

An invalidate passes three top registers from a bank's ``inv_valid`` to ``tuN_inv_valid`` (entry,
bus, port valid), and a return word one from a bank's ``ret_valid`` to ``tuN_ret_valid`` (the column
register). A word that a bank sent before an invalidate therefore always reaches the unit's port
first. Any change to either path must keep the invalidate's count at least that of the return.

L2 interface
============

Each bank has a two-entry miss buffer here, returned with ``miss_credit`` pulses, and the bank holds
both credits after reset. The miss arbiter loads the ``l2_req_*`` register, round-robin over the
banks, only while that register is empty. ``l2_req_ready`` then only clears the valid bit, and a
request can leave every second cycle, which matches two-beat fills at one beat per cycle.

While an L2 invalidate or a flush-all is open, the miss arbiter passes over the buffered misses
that the command covers, so they stay in their buffers. The banks hold the misses that they have
not sent yet, but those already in the top's buffers would otherwise still go out. The hold acts
only on the arbiter, before a request is loaded into the ``l2_req`` register. The command decoder's
two hold registers have a copy beside each miss buffer, loaded from the same next state, because the
one register's fan-out to eight buffers and the arbiter cost 260 ps at placement (top_place_7).

=============  ===========================  ==============================================
command        held at the accepting edge   held at later edges, until the cycle after
               and the next one             ``l2_cmd_ack``
=============  ===========================  ==============================================
1 invalidate   every miss                   misses for the line of the argument
2 flush-all    every miss                   every miss
other          none                         none
=============  ===========================  ==============================================

A bank hash change (opcode 3) holds nothing, because its drain waits for every open miss to be
answered, and the entries that its sweep meets are marked stale anyway. The release comes in the
cycle after ``l2_cmd_ack``, so a miss held by a command is loaded into the ``l2_req`` register at
the edge after the one at which the L2 takes the acknowledge, at the earliest.

A command that is accepted at an edge must stop the miss that would be loaded at that same edge,
so the decoder takes the opcode straight from ``l2_cmd_valid`` and ``l2_cmd_data[63:60]``. With the
600 ps input delay of the L2 link, that accept-edge hold has about 450 ps left, so it may pass only
a few gates before a register and never reaches a clock gate. The arbiter's grant is formed from
registers alone, and the hold enters at the end as one AND term in these places:

==========================  ========================================================================
register                    how the hold enters
==========================  ========================================================================
miss buffer count, read     pop is the bank's grant without the hold, so only a 2-bit count and a
pointer                     one-bit read pointer take it
``l2_req_valid``            loaded with any grant without the hold
miss arbiter rotation       the pointer moves only when the hold is low
``miss_credit``             the same pops, registered
==========================  ========================================================================

The ``l2_req`` address and id register is clock gated on any grant, with the hold left out. Under a
hold it can therefore load a miss whose valid bit stays low, and the buffer keeps that miss, so the
fields change only while ``l2_req_valid`` is low.

The miss buffer is a ring of two entries with a write and a read pointer. A push loads only the
entry under the write pointer, and a pop moves only the read pointer, so neither the wide entries
nor their clock gates depend on the pop. The line compare is kept off the arbiter path. Each entry
registers whether its line equals the command register, computed from the entry's next value, and
the read pointer selects the head's bit from the two registers. That bit is one cycle behind a new
command, which is why an invalidate holds every miss for the cycle after its accepting edge.

A request that is already presented on ``l2_req_valid`` when the command is accepted stays valid
until ``l2_req_ready``, since a valid/ready source must not withdraw it. Its fill is handled in
the bank like any fill that is open when the command arrives.

A fill beat is registered once at the port, with ``fill_valid`` already decoded per bank from
``l2_fill_id[5:3]``, and broadcast on the north strip to every bank. The banks accept a beat in
every cycle, so the top has no fill buffer. Once clear done is set, the top gives the L2 eight fill
credits, one per cycle, and one more for every beat that it takes after that.

Command decoder
===============

The decoder takes one packet at a time into a clock-gated command register. ``l2_cmd_ready`` is low
from the accepting edge until the acknowledge, and high again in the acknowledge cycle. The bank
commands are one-cycle ``cmd_valid`` pulses with a shared ``cmd_op`` and ``cmd_addr``. The top
collects each addressed bank's ``cmd_done`` pulse and then raises ``l2_cmd_ack`` and ``cmd_release``
in the same cycle.

=============  =================================================================  ============
opcode         sequence in the top                                                release
=============  =================================================================  ============
1 invalidate   ``cmd_op`` 0 to the bank of the line under the current hash        yes
2 flush-all    ``cmd_op`` 1 to all banks                                          yes
3 bank hash    stop intake at the edge after the accepting edge, wait for the     yes
               ports and crossbar registers to empty, ``cmd_op`` 2 to all banks,
               then change the hash and end the intake stop with the acknowledge
4 way disable  write ``cfg_way_disable``, then ``cmd_op`` 3 to all banks a cycle  yes, none
               later. A mask of all ones is acknowledged as opcode 5, without     for all ones
               effect
5 settings     write the settings register at the edge after the accepting edge,  no
               which also registers ``l2_cmd_ack``, so the L2 takes the
               acknowledge at the second edge after the accepting edge
other          acknowledge as opcode 5                                            no
=============  =================================================================  ============

``tuN_req_ready`` is a register loaded from the intake stop, so for a hash change it falls at the
second edge after the accepting edge and rises in the cycle after the ``l2_cmd_ack`` cycle. The idle
test for a hash change also requires every ``tuN_req_ready`` to be low, so a request taken at the edge
after intake stops is still drained under the old hash.

Clock generator interface
=========================

==============  ==========================================================================
item            design
==============  ==========================================================================
test clock mux  ``u_clock/u_clock_mux``, one ``AO22x2`` with an ``INVx2`` on ``test_mode``
``link_clk``    the mux output, connected by the flow at a leaf of the balanced tree
reset           ``rst_n`` through ``u_clock/u_reset_sync`` (two plain flops), then one
                register for the top's own logic and one relay per bank
lock            ``u_clock/u_lock_sync``, two plain flops
droop           ``u_clock/droop_sample`` on the balanced tree, driving the eight banks'
                ``droop_warn`` directly
settings        16-bit clock-gated register driving ``u_clkgen/cfg``
``cg_rst_n``    ``u_generator_reset_sync``, two flops on ``ref_clk`` with an asynchronous
                clear, driving ``u_clkgen/rst_n``
==============  ==========================================================================

The kit has no mux cell, and ``test_mode`` is static in each mode, so the test clock mux needs no
glitch-free switch. Fixed kit cells keep it out of synthesis and leave case analysis one arc to
select. A low synchronized lock clears every ``tuN_req_ready`` at the third edge at most.

The generator samples its ``rst_n`` on ``ref_clk`` with a setup of 250 ps and a hold of 80 ps, so
``cg_rst_n`` passes through its own reset synchronizer. Its fall clears both flops (``sync_first``
and ``sync_second``) at once and puts the generator in reset without waiting for a ``ref_clk`` edge.
After it rises, ``u_clkgen/rst_n`` rises just after the second rising ``ref_clk`` edge, from
``sync_second``, so the release is an ordinary path on ``ref_clk`` and is timed against the view's
setup and hold. The two flops stay off the scan chains, because the kit has no scan flop with an
asynchronous clear.

The first stage of each synchronizer is named ``sync_first``, for the constraints and so that no
scan chain ends on it. The reset relays (``u_clock/relay[b].u_reset_relay``) are built from a kit
flop (``DFFHQNx1``) and an inverter, because synthesis merges equal flops of its own kind, and the
eight copies must stay apart to be placed near their banks.

The droop warning settles 150 ps after a generator edge. It is sampled at that same edge's arrival
at the droop register, about 450 ps later on the tree, so the constraints time it as a same-edge
capture. The register drives one single-bit net to the eight banks, about 950 um to the farthest,
which the flow buffers and which has the whole cycle. Each bank's boundary register takes the
warning at the next edge, so no lookup starts at the second edge after the warning. In a
zero-delay simulation the droop register takes the warning one edge late, and the first stalled
lookup is at the third edge.

Registers
=========

===================  =====  ===========  ===========================================
register             width  after reset  meaning
===================  =====  ===========  ===========================================
hash                 2      0            bank hash, changed only by a hash command
``cfg_way_disable``  4      0            disabled ways, written before the way sweep
generator settings   16     0            drives ``u_clkgen/cfg``
request credits      4      0            per bank, free request queue entries
return credits       5      0            per unit, credits not yet spent on a slot
open slots           2      0            per unit, 0 to 2
open invalidates     5      0            per unit, 0 to 16
fill credits owed    4      0            credits still to send to the L2
===================  =====  ===========  ===========================================

Clock gates (``l15_clock_gate``, test enable on ``scan_en``) are on the command and settings
registers and on the wide registers that load only on a transfer: each port's head and skid
entries, each bank's invalidate entry, the invalidate bus, the miss buffers and the ``l2_req``
register. They replace the hold multiplexers of about 2,000 flops.

Resets
======

After ``rst_n`` every port is closed. ``tuN_req_ready`` and ``l2_cmd_ready`` stay low until every bank
has given its first request credit, and return credits are counted from the cycle in which
``tuN_req_ready`` is first high. The first of the eight fill credits is pulsed in the cycle after
``l2_cmd_ready`` first rises. The relay adds one edge before the bank's own boundary register, which the
interface's minimum reset length allows for. After ``cg_rst_n`` the top keeps running on the bypass
clock, every port except ``tuN_req_ready`` stays open, and transfers already accepted complete.

Size
====

A generic synthesis of the top with the banks and the generator as black boxes, mapped by ABC to
the RVT SS library without placement or buffering, gives 20,047 cells when flattened, 6,166 of them
flops. The units below are from the same run kept hierarchical (20,650 cells). Repeaters on the
crossbar wires will add to this as placed. That run had a return port register behind each column
register (1,080 flops) and eight droop relays, and no miss hold compare, and it has not been
repeated since.

=========================  =====  =====
unit                       cells  flops
=========================  =====  =====
texture ports              6,020  2,480
request crossbar           3,380  610
return crossbar            7,550  1,340
invalidate fan-out         1,030  550
L2 interface               2,300  1,080
command decoder            250    90
clock generator interface  100    40
=========================  =====  =====
