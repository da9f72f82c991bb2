==============================
Kuchipudi-L15 specification
==============================

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array, in ASAP7 at 900 MHz. It sits between
eight texture units on its south edge and the L2, which it reaches over one link on its north edge.
It holds 128 KB in eight address-hashed banks of 16 KB. The cache is inclusive and tracks, for every
line, which texture units hold it, so an invalidate from the L2 or an eviction reaches exactly the
units that may have the line.

Each bank is a hardened partition, ``l15_bank``, placed eight times. The top level, ``l15_top``, holds
the texture ports, the request and return crossbars, the invalidate fan-out, the L2 interface, the
command decoder and the clock generator interface, beside the clock generator ``clkgen``. What the
block does at its ports is specified in the Kuchipudi-L15 interface. The bank and the top are described
in the sections "Bank partition" and "Top level" of this specification (separate documents of the
same title), and their floorplans in "Bank floorplan" and "Top floorplan".

Normal operation
================

A texture unit sends a line request with a line address, a first word and a tag. The configured hash
picks the bank. The top registers the request at the port, arbitrates among the units that want the
same bank, and registers it again below the bank's column. The bank looks up its tag SRAM, and on a hit
it asks the unit's return arbiter for a four-word slot. The arbiter grants when the unit has four
credits. The bank then reads the four words from the hit way's data SRAM, one a cycle, and sends them
over the return crossbar to the unit's column and port registers.

On a miss the bank allocates a fill-buffer entry and a victim way and sends a miss request to the L2.
The L2 answers with two 256-bit beats. When both are in and the victim's sharers have acknowledged
their back-invalidates, the line is written into the data SRAM, its tag is written valid and the
waiting requests are answered. Later requests to the same line join the open entry, and hits to other
lines go ahead while a fill entry is free (hit under miss). A miss that finds all four entries of its
bank open waits at the head of the bank's request queue, and every later request of that bank waits
behind it until an entry closes.

An L2 invalidate comes over the command channel. The top sends it to the bank that holds the address,
which looks it up, invalidates the way, and sends an invalidate to every unit whose sharer or
fill-pending bit is set. An open fill for the line is marked stale. The L2 is acknowledged once every
named unit has acknowledged.

Pipeline and hit latency
------------------------

=====  ==============  ============================================================================
edge   where           what happens
=====  ==============  ============================================================================
0      top             request accepted into the port register
1      top             bank hash and per-bank round-robin arbitration, registered below the column
2      bank boundary   request registered into the bank
3      bank            queue bypass, tag and sharer SRAMs read
4      bank            ECC check, tag compare and hit way registered, return slot request registered
                       at the bank's output
5      top             the unit's return arbiter picks a bank and registers the grant beside the
                       arbiters in the middle of the south strip
6      bank boundary   grant registered at the bank boundary
7      bank            data SRAM read of the first word from the hit way
8      bank boundary   word registered at the bank's return port
9      top             word registered at the unit's column, which drives ``tuN_ret``
10     unit            the unit takes the first word
=====  ==============  ============================================================================

Latency is counted as the texture unit's latency FIFO sees it, from the edge at which the request is
transferred to the edge at which the first word is transferred. An uncontended hit takes 10 cycles,
which is the units' limit. The column register sits beside the unit's pins in the south strip and is
the port's output register, so the return path has no second register in the top.

The plan's first estimate sent the slot request speculatively at edge 3, to be released by a miss. We
request the slot only once the hit is known, because a speculative slot blocks the unit's port for four
cycles on every miss, and because a grant that is registered at the bank boundary cannot also address
the SRAM in the same edge.

The grant has its own register in the top (edge 5). From a north-row bank at either end of the die
to the arbiters and back is about 1 mm of wire, so the round trip through the arbiter in one cycle
was the worst setup path of the placed top (top_place_1, top_cts_1) and could not be closed by
placement. With the register, the slot request and the arbiter take one cycle and the grant's wire
the next. This uses the cycle that the pipeline had left for a wire stage, so the hit path has no
room for another register.

Throughput
----------

Each bank returns one 128-bit word per cycle, so a line takes four cycles of its return port, and a
lookup can start every cycle that its set is free. When every unit's open requests go to a different
bank, the eight banks and eight return ports all run at one word per cycle, eight words per cycle in
all. Hashed traffic collides on banks and is reported without a limit.

A hit whose unit has no credits waits in the bank's return queue while later hits for other units go
ahead, because slots are granted per unit. Two arbiters can grant one bank in the same cycle. The bank
serves its grants one at a time and marks each word with its unit, and an arbiter keeps at most two
slots of its unit open, granting the second in the cycle in which the first slot's first word arrives.
The cost is at most one line time for the second unit, and the spread workload never meets it.

Memories
========

===========  ======================  ========  ============================================================
memory       macro                   per bank  organization
===========  ======================  ========  ============================================================
data         ``fakeram_256x128``     4         one SRAM a way, address {set, word}, 16.72 x 84 um
tag          ``fakeram7_64x256``     1         64 sets of four 64-bit ways: tag, valid, SECDED check bits,
                                               and the set's replacement pointer, 33.25 x 46.8 um
sharer       ``fakeregfile_64x64``   1         per set four ways of 8 sharer bits and 8 fill-pending bits,
                                               written by way under mask, 8.36 x 28 um
===========  ======================  ========  ============================================================

That gives 48 SRAMs in the block. The tag is ``{a[41:9], a[2:0]}``, 36 bits, so that a bank can rebuild
the full line address for a back-invalidate whatever the hash. With the valid bit and seven check bits
a way uses 44 of its 64 bits. The kit ships no usable model of the tag and sharer macros, so the project
has its own. The kit's views of all three macros are typical only, so they are derated 10% in timing,
and every figure that rests on them is an estimate.

Sizes
=====

=====================  =============  ==============  ==========================================
level                  planned cells  locked ceiling  set by
=====================  =============  ==============  ==========================================
``l15_bank``           24,000         48,000          ``FILL_ENTRIES``, counted as placed
``l15_top`` own logic  18,000         36,000          the ports and crossbars
=====================  =============  ==============  ==========================================

The locked ceiling is twice each estimate because synthesis settings alone move the count by half.
``FILL_ENTRIES`` sets the bank's size most: each entry holds a 512-bit line and its waiters. It is
chosen within 2 to 8 from the first synthesis so that a placed bank comes nearest 24,000 cells, hold and
repair buffers included, and the count and the choice are recorded in the runs. Outstanding misses per
bank equal ``FILL_ENTRIES``.

Clocks
======

=============  ======================  ==========  ===========================================
clock          source                  period      modes
=============  ======================  ==========  ===========================================
``core_clk``   ``u_clkgen/clk_out``    1.111 ns    func, and the top's registers in shift
``ref_clk``    port                    10 ns       func and shift, generator reference
``test_clk``   port                    10 ns       shift, selected by ``test_mode`` at the mux
=============  ======================  ==========  ===========================================

Insertion is at most 595 ps from ``u_clkgen/clk_out`` to every flop and SRAM clock pin at SS, and skew
at most 100 ps. Both are read on the rising edge at each corner without derates, over every flop and
SRAM clock pin of both levels, flat, and the same way inside a bank: insertion is the latest arrival of
the late analysis, and skew is that less the earliest arrival of the early analysis. The derates belong
to the timing checks. The shortest route from the mux to bank 7's clock pin is 818 um, and a repeated
M6 wire of SLVT buffers is 340 ps a millimetre at SS at best, so the trunk takes about 280 ps of wire
and 350 ps in all. The budget is 350 ps for the mux and the top trunk to each bank's clock pin, 220 ps
inside a bank, and 25 ps of margin (top floorplan, Clock plan). Skew is split as 55 ps inside a bank,
20 ps between the trunk's arrivals at the eight bank pins, and 25 ps for the top's own registers, which
are balanced to the banks' mean sink arrival. Port registers stay within 55 ps of their mean arrival
(5% of the period), because the port budgets count from that mean.

``link_clk`` leaves the block from a leaf of the balanced tree beside the south-west port registers,
so the texture units and the L2 link run on ``core_clk`` with the phase that their port budgets assume.

The crossings are the generator settings into ``u_clkgen/cfg`` (static while the generator leaves
reset), ``lock`` into a two-stage synchronizer, and the two reset inputs. ``rst_n`` enters a two-stage
synchronizer on ``core_clk`` and ``cg_rst_n`` a two-stage reset synchronizer on ``ref_clk``. Everything
else runs on ``core_clk``.

Droop warning
-------------

The warning is valid 150 ps after a ``clk_out`` edge and may change at any time from the edge to then.
The first droop register is therefore clocked from the balanced tree, about 520 ps after the edge, where
the warning of that edge is settled, and it is timed as a capture on the same edge: setup from the
150 ps, and hold against the change that can begin at the next ``clk_out`` edge. A register on an
early tap would sample inside the changing window. That register drives the eight banks' boundary
registers over one buffered net, and the lookup issue stage reads the boundary register directly. So
no lookup starts at the second edge after the warning, one edge inside the generator's three-cycle
stretch. In a zero-delay simulation the first register takes the warning one edge later than in
silicon, so the bench sees the stall from the third edge.

Resets
======

Core registers are reset synchronously, because ASAP7's scan flops have no asynchronous reset.
``rst_n`` is synchronized in the top by two stages and relayed by one register near each bank, whose
boundary registers it again. A bank then clears its tag and sharer rows in 64 cycles before it gives
its first request credits, and the top holds every port closed until all eight banks have done so.
``cg_rst_n`` resets the generator alone. The generator samples its ``rst_n`` on ``ref_clk`` with a
setup of 250 ps and a hold of 80 ps, so ``cg_rst_n`` clears a two-stage synchronizer on ``ref_clk`` at
once, and the generator's ``rst_n`` rises just after the second rising ``ref_clk`` edge after
``cg_rst_n`` rises. The generator therefore enters reset at once and leaves it on a timed ``ref_clk``
path. The minimum lengths and the behaviour of each reset at the ports are in the Kuchipudi-L15
interface, section Resets.

Test
====

Every flop is a scan flop except the two of the generator's reset synchronizer, which need an
asynchronous clear that no scan flop of the kit has. Each bank has four chains of about 1,000 flops and
the top has eight chains of its own, 40 chains in all, each from a top port to a top port. No chain ends
on a synchronizer's first stage. Shift runs at 100 MHz on ``test_clk`` with ``test_mode`` and
``scan_en`` high. Clock gates are instantiated in the RTL through one wrapper that maps to
``ICGx1_ASAP7_75t_R``, with its test enable on ``scan_en``.

Power
=====

The static IR limit is 2% on each rail, shared as 0.5% inside a partition and 1.5% at the top, because
the two drops add. The grid is loaded with 1.5 mW for each data SRAM, 1 mW for each tag or sharer SRAM
and 2.1 mW (3 mA) for the generator, which has its own supply pair from two bumps above it.

Decisions taken from the review
===============================

The plan's review and a second review of the plan found faults that changed this specification. The
review table is in the document "Kuchipudi-L15 design review". The decisions that change what is seen
at the ports are these.

* The block exports ``link_clk``, because the units and the L2 must run on the clock that their port
  delays are counted from, and ``core_clk`` is generated inside the block.
* An L2 invalidate of a line that is being evicted is acknowledged only after the evicted copy's
  sharers have acknowledged. The bank compares every L2 invalidate with its open evictions.
* No miss request or refetch is sent for a line while an L2 invalidate of it, or a flush-all, is open.
  The L2 is only required to change a line after acknowledging its invalidate, so a request sent in
  that window could be answered with old data.
* Return words carry their unit at the bank boundary, and a bank serves simultaneous grants one at a
  time.
* ``rst_n`` also invalidates every line held in the texture units, since the L1.5 forgets its sharers.
* The first droop register is on the balanced tree, as described above.
