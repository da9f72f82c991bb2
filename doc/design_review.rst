===============================
Kuchipudi-L15 design review
===============================

The plan was reviewed before any design work, and again later, by reviewers who had only the
requirements and the plan. Each finding below is one they could show with a failing case. The table
gives our fix and the bench run, model-check property or flow run that covers it, and whether that has
passed yet. Bench runs are named by their plusargs, as the testbench prints them. The states
are those of the runs they name.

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
     - with a routing view of the bank and crossing buffers, 44 overflowing edges were left on
       top_route_5, and its two detailed-route rounds left 2,451 markers, most in the strips' middles
       (top_final_3); a lower placement density takes the south strip's worst M2 tile from 99.6% to
       84.7% (top_place_13); with the strips resized and the crossbars spread, top_route_40's global
       route has no overflow and its detailed route ended with no marker after six iterations
       (top_route_45); the sign-off's DRC on that layout has not been run to its end (open)
   * - R12
     - The route to bank 7's clock pin is at least 787 um, 350 to 420 ps of trunk in RVT or LVT,
       against 300 ps.
     - high
     - SLVT ``BUFx12f`` trunk on M6 and M7 at minimum width with double spacing (double width is not
       in the technology's width table), routed first and alone, a pair of buffers at every split;
       split 350 ps trunk, 220 ps bank, 25 ps margin (Clock plan review).
     - own insertion and skew script after clock tree synthesis and on the routed layout
     - bank pins at 341.7 to 346.1 ps on the placement estimate without derates (top_cts_9); on
       top_final_3, routed with the old trunk on M4, flat insertion 752.0 ps at SS; with the new trunk
       routed and extracted, flat insertion 522.9 ps at SS and 395.6 ps at FF (top_route_45, own clock
       check), met
   * - R13
     - 50 ps in a bank, 20 ps at the pins and 5% derates on 500 ps of separate path give 120 ps.
     - medium
     - Skew judged on propagated arrivals at each corner without derates, from the earliest early to
       the latest late arrival at both levels; in-bank share 55 ps, 20 ps between bank pins, 25 ps for
       the top's registers.
     - own skew script, flat
     - in-bank 51.0 ps at SS and 44.7 ps at FF (bank_route_8); flat 200.8 ps on top_final_3; with the
       new tree routed and extracted, flat 92.4 ps at SS and 78.4 ps at FF (top_route_45, own clock
       check), met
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
     - bench passed, 3 cycles; on top_route_45, routed and extracted, the droop register is clocked
       at 514.7 ps at SS and 368.3 ps at FF (late), with hold 587.9 ps at SS and 734.5 ps at FF for a
       change at 0 ps after the edge (clock interface report; top_final_3: 700.3 and 515.7 ps)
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
     - top constraints and the early sign-off run; link_clk's phase on the routed layout
     - early sign-off passed (top_early_1); on top_route_45, routed and extracted, ``link_clk`` is
       28.3 ps at SS, 19.5 ps at TT and 14.2 ps at FF after the port registers' mean (clock interface
       report; top_final_3: 24.4, 14.6 and 8.6 ps); that layout is not signed off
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
     - bench passed; on top_route_45, routed and extracted, setup 230.8 ps at SS, 163.9 ps at TT and
       124.7 ps at FF from the 150 ps point, and hold 587.9, 684.1 and 734.5 ps for a change at the
       edge (clock interface report; top_final_3: setup 401.0 ps at SS, hold 583.2 ps at FF)

Clock plan review
=================

The revised clock plan (top floorplan, Clock plan, with the specification's Clocks section) was given
with the requirements alone to a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 30 22 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - C1
     - Read with the 5% late derate, 378.2 + 214.6 ps of insertion is 622.4 ps, over 595.
     - high
     - Insertion and skew are read without derates, which belong to the timing checks, and the
       specification now says so. Without derates the trunk reaches the bank pins at 341.7 to 346.1 ps,
       and the budget is 350 ps trunk, 220 ps bank, 25 ps margin.
     - own flat clock check (nominal arrivals, one corner a session)
     - placement estimate 561 ps at the latest bank sink (top_cts_9); routed and extracted, 522.9 ps
       at SS to the latest sink of either level (top_route_45, own flat clock check), met
   * - C2
     - A port register 55 ps after the 572.5 ps target reaches 627.5 ps, over 595, and two port
       registers 110 ps apart break the 100 ps skew.
     - high
     - The top's registers get 25 ps of the skew budget around the banks' mean sink; the sign-off's
       55 ps port skew is a separate, looser bound. Every group is balanced to the target, and the flat
       check bounds the latest register at 595 ps.
     - own flat clock check; sign-off clocks group
     - 53 of 69 groups within 12 ps, registers at 468.7 to 580.4 ps on the placement estimate
       (top_cts_9); routed and extracted, flat insertion 522.9 ps and skew 92.4 ps at SS, and the
       sign-off's port skew passes (top_route_45, top_full_7), met on that layout
   * - C3
     - Two stages of 175 um or more, each driving both directions, cover the 350 um from the common
       point to each bank pin, so the trunk is about 50 ps above the wire's rate; the route to bank 3 is
       680 um, not 818.
     - medium
     - A pair of buffers with tied inputs, one per direction, at each split; the text now names bank 7
       alone for 818 um.
     - tree stage, bank pin arrivals
     - bank pins at 341.7 to 346.1 ps without derates (top_cts_9), from 359.1 to 363.5 ps
   * - C4
     - The north strip's feed puts two more input pins on the north spine than the south spine
       carries, 6 to 9 ps by Elmore.
     - medium
     - The feed is buffered beside each north half spine's buffer; the measured spread stands against
       the 20 ps share.
     - tree stage, bank pin arrivals
     - bank pins 341.7 to 346.1 ps without derates, the north row the later (top_cts_9)
   * - C5
     - A bank tree rebuilt faster leaves the top's target, a constant 195 ps after the pin, 20 ps
       late, and the placement's ideal arrivals (230 + 220 ps) treat the bank's latest sink as its mean.
     - medium
     - The target is the bank pin plus the bank registers' mean arrival that its abstract step
       measures (175.1 ps at SS, bank_route_8), to be taken again from any new bank tree. The
       placement's ideal arrivals follow the tree (345 and 520 ps).
     - tree stage; placement estimate
     - target done (top_cts_9); the placement's arrivals changed after top_place_13, not yet placed
   * - C6
     - "Most groups within 12 ps" bounds nothing, and a late ungated group has no remedy.
     - medium
     - The flat check bounds every sink; a late ungated tree would need its root moved or its tree
       split.
     - own flat clock check
     - open, see C2
   * - C7
     - ``link_clk`` is joined to a leaf after the balance, and its port load slows that leaf's
       registers by 11 to 22 ps.
     - medium
     - Measure its phase against the port registers on the routed layout (S3); a buffer of its own
       off the leaf's parent net if it misses.
     - S3 measurement on the extracted layout
     - 28.3 ps at SS, 19.5 ps at TT and 14.2 ps at FF after the port registers' mean on top_route_45
       (clock interface report); the integration notes give the port timing against ``link_clk``
       with this phase; no buffer added
   * - C8
     - The specification still gave 790 um, 330 / 220 / 45 ps at 300 ps a millimetre, port registers
       within 30 ps (5% is 55.6 ps) and the droop register at 450 ps.
     - medium
     - Specification, Clocks, rewritten from the revised plan.
     - document
     - done
   * - C9
     - The clock table gives ``core_clk`` to the top's registers in shift, while the mux passes
       ``test_clk`` there.
     - medium
     - The shift mode's SDC defines both clocks at the mux; the table is to be reworded to say which
       clock each sink sees in shift.
     - sign-off timing in the shift mode; own scan shift simulation
     - table open
   * - C10
     - The width rule is misstated: the width table is 1, 5, 9, 13 and 17 times the minimum, so 3 times
       is illegal too and 5 times is legal.
     - low
     - Text corrected. A 5x trunk rests on whether extraction scales the resistance with width, which
       is not yet checked.
     - document; extraction of a 5x wire
     - text done; extraction open
   * - C11
     - The larger buffers are slower for their intrinsic delay, not their input load (2.34 fF for all).
     - low
     - Text corrected.
     - document
     - done
   * - C12
     - ``INVx13`` is turned down for its slew without a stated limit.
     - low
     - The 60 ps clock-pin slew at TT is named as the bound.
     - document
     - done
   * - C13
     - The plan does not say that the 44 clock gates pass the clock in shift.
     - low
     - Every gate's test enable is ``scan_en``, which is high in shift; the scan shift simulation
       shifts through all 40 chains, gated registers included.
     - own scan shift simulation
     - 40 of 40 chains on top_final_3 (checks_top3)
   * - C14
     - The bank is 1.41:1, where the requirements ask for near-square partitions.
     - low
     - None. In a 2.2:1 top, square banks leave no room for the strips, so 1.4:1 is the nearest to
       square that the strips allow (R11).
     - top floorplan
     - no change
