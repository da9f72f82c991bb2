===============================
Kuchipudi-L15 design review
===============================

The plan was reviewed before any design work, and again later, by reviewers who had only the
requirements and the plan. Each finding below is one they could show with a failing case. The table
gives our fix and the bench run, model-check property or flow run that covers it, and whether that has
passed yet. Bench runs are named by their plusargs, as the testbench prints them. The states
are those of commit a050129 and the runs they name.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 30 22 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - Unit 5 has no return credits, bank 3 hits line X for it and the words wait. An invalidate of X
       reaches unit 5 first, the L2 is acknowledged, then the old X is delivered.
     - high
     - A bank sends a unit invalidate only after every word it committed to that unit before the
       invalidate's lookup has left its return register, and the top's invalidate path is at least as
       long as its return path.
     - bench ``test=races``; message model invariant "no unit receives data older than an acknowledged invalidate"
     - bench passed; message model passed
   * - R2
     - Way 2 holds V with sharer unit 1 and is chosen as victim. Unit 3 hits V during the
       back-invalidate and gets a sharer bit that the fill overwrites.
     - high
     - The allocating tag write marks the victim invalid, and the set-conflict stall orders every
       later lookup of the set after that write, so the victim's sharers are read after it.
     - bench ``test=races``; pipeline model
     - bench passed; pipeline model passed
   * - R3
     - Entry 0 is open on way 0, and entry 1 takes way 0 again. The second fill overwrites the first
       line without invalidating its sharers.
     - high
     - Ways with an open fill entry are not eligible as victims. A miss with no eligible way waits at
       the head of the request queue.
     - bench ``test=conflicts``; pipeline model
     - bench passed; pipeline model passed
   * - R4
     - A's fill waits for a slow victim when an L2 invalidate of A marks the entry stale. The entry is
       written and answered with old data after the L2 was acknowledged.
     - high
     - The stale mark is tested at the line write and at every answer. A stale entry discards its
       beats and requests the line again after the invalidate is acknowledged.
     - bench ``test=races``; message model
     - bench passed; message model passed
   * - R5
     - A hit reads set 9 at edge 3, a fill writes way 0's tag at edge 4, and the hit's replacement
       update writes back the old row.
     - high
     - Every tag write is a read-modify-write inside the lookup pipeline under the set-conflict stall.
       Hits write no tag, because replacement is a round-robin pointer updated at allocation.
     - pipeline model; bench ``test=conflicts``
     - pipeline model passed; bench passed
   * - R6
     - Banks hold words for a busy unit in order while other ports idle, which saturates near five
       words a cycle.
     - high
     - Return slots are granted per unit at lookup, with no landing buffers, so later hits for free
       units go ahead.
     - bench ``test=workload`` (``words_per_cycle``) and ``test=random`` (random-hash figure)
     - bench passed, 8.000 and 4.924
   * - R7
     - rst_n in mid-traffic clears the L1.5 while the L2 still holds a fill for id {2,1} and a unit
       still owes an acknowledge.
     - high
     - rst_n resets both ends of every link, credits are given again only after the tag clear, and the
       bench resets its partner models with rst_n.
     - bench ``test=resets``
     - bench passed
   * - R8
     - A miss allocates into way 2 after the way-disable sweep has passed its set, or an old-bank
       refetch installs a line after a hash change.
     - medium
     - Allocation (or intake) stops first, the affected fill entries close, then the sweep runs and the
       command is acknowledged.
     - bench ``test=config``
     - bench passed
   * - R9
     - One flipped tag bit hides line A, so an invalidate of A misses while unit 4 holds A.
     - medium
     - SECDED check bits on each way's tag and valid bit, corrected on every read. A double error is a
       listed limitation: the way matches every invalidate of its set and is retired.
     - bench ``test=ecc``
     - bench passed
   * - R10
     - The rule that SRAM outputs go straight to a register left no place for the way select.
     - medium
     - The way select is allowed before the register. Latency is counted port edge to port edge and is
       10 cycles in this design, one of them for the return grant's register in the top.
     - bench figure ``hit_latency_cycles`` at most 10
     - bench passed, 10 cycles
   * - R11
     - 4 x 175 + 3 x 12 = 736 um against a 730 um top, and the strips are too thin for their wires.
     - high
     - Strips sized from cut counts, top about 760 x 345 um, banks near 1.4:1, derived again from the
       first synthesis.
     - top floorplan and global-route congestion map
     - the global router took M7 over the banks away with the bank's M6 obstruction; with a routing
       view of the bank and crossing buffers, 349 overflowing edges on M2, M4 and M6 are left
       (top_route_1); open until the detailed route
   * - R12
     - The route to bank 7's clock pin is at least 787 um, 350 to 420 ps of trunk in RVT or LVT,
       against 300 ps.
     - high
     - SLVT trunk on double-width M6 and M7, split 330 ps trunk, 220 ps bank, 45 ps margin.
     - own insertion and skew script after clock tree synthesis
     - trunk built, bank pins at 345 to 351 ps at SS against 330 (top_cts_2); the global router took
       the north spine's double-width rule off (top_route_1); flat script not yet run on a routed top
   * - R13
     - 50 ps in a bank, 20 ps at the pins and 5% derates on 500 ps of separate path give 120 ps.
     - medium
     - Skew judged on propagated arrivals at each corner with derates, in-bank skew at most 40 ps.
     - own skew script, flat
     - in-bank skew 94 ps against 40 (bank_route_1); flat script not yet run on a routed top
   * - R14
     - Landing registers at every column would be 8,704 flops, and the SRAM inputs need about 2,500
       hold buffers per bank as placed.
     - medium
     - No landing buffers, hold buffers in the bank's estimate, size counted as placed.
     - cell count at first synthesis and at placement, with ``FILL_ENTRIES`` set from it
     - counted at synthesis and placement (bank_fill_entries); the bank's tree and hold repair added
       5,117 hold buffers, 30,111 cells as routed (bank_route_1)
   * - R15
     - The warning changes 150 ps after the edge, while a balanced register sees that edge about 450 ps
       later.
     - medium
     - Superseded by S6 below: the first register stays on the balanced tree and is timed as a
       same-edge capture.
     - bench figure ``droop_stall_cycles`` at most 3; flat hold at FF on the droop path
     - bench passed, 3 cycles; flat hold not run yet
   * - R16
     - The locked cell count of 48,000 lets synthesis reach twice the estimate.
     - medium
     - None to the limit, which is a ceiling. The estimate is held by ``FILL_ENTRIES`` and our own
       cell report.
     - cell report against 24,000 and 18,000
     - bank within, 22,028 (bank_place_2); top over its ceiling, 38,648 (top_place_4)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 30 22 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - Unit 3 holds V, a miss evicts V and its back-invalidate waits on unit 3. An L2 invalidate of V
       misses in the tags and would be acknowledged while unit 3 still holds V. Flush-all has the same
       window.
     - high
     - The eviction's address stays in the invalidate table until its sharers acknowledge. Every L2
       invalidate is compared with the table and waits for a matching eviction, and flush-all waits for
       every open eviction.
     - bench ``test=races``; message model
     - bench passed; message model passed
   * - S2
     - An entry marked stale by an L2 invalidate of X refetches X before unit 3 acknowledges, and the
       L2, which updates X only after the acknowledge, answers with old data.
     - high
     - No miss request or refetch for a line while an L2 invalidate of it or a flush-all is open. The
       top releases the banks in the cycle it acknowledges the L2.
     - bench ``test=races``; message model
     - bench passed; message model passed
   * - S3
     - Port delays count from ``core_clk``, which is generated inside the block, so the units and the
       L2 have no clock with that phase.
     - high
     - ``link_clk`` output from a leaf of the balanced tree beside the port registers, and the port
       delays are constrained from it.
     - top constraints and the early sign-off run
     - early sign-off passed (top_early_1); link_clk phase not measured until the tree is built
   * - S4
     - Bank 3 has hits queued for units 0 and 1, both arbiters grant it in one cycle, and its single
       return port cannot serve both.
     - high
     - Words carry their unit, the bank serves grants one at a time, and each arbiter takes words only
       from its granted bank with its own unit number, with at most two slots open.
     - bench ``test=conflicts``
     - bench passed
   * - S5
     - rst_n clears the sharer bits while unit 2 still holds X, so a later invalidate of X skips unit 2.
     - high
     - rst_n also invalidates every line held in the texture units, and the bench's unit models drop
       their lines on it.
     - bench ``test=resets``
     - bench passed
   * - S6
     - The warning may change at any time from the edge to 150 ps, and an early-tap register samples
       inside that window.
     - medium
     - The first droop register is on the balanced tree and is timed as a same-edge capture, setup from
       150 ps and hold against the next edge.
     - top constraints; bench ``test=droop``; flat hold at FF
     - bench passed; droop path +210 ps at placement (top_place_4); flat hold not run yet
