=================================================================
top_route_64: the electrical ECO on estimated and extracted wires
=================================================================

The electrical ECO at commit 533d2a8 (``make top-final``, the ECO at 12 threads) on top_route_60's
database after the Vt ECO, with the route's extraction: the clock buffer of the synchronizer, the slew
repair on nets that carry either their extraction or, where the repair adds or changes them, their
placement estimate, setup repair by Vt alone, hold repair, the grid edit of top_route_62, and a new
detailed route of every signal net on the stored guides. The session ended during that route, and the
machine that held the build folder was replaced, so the route, the final stage and the sign-off never
ran and no database of this run survives. The figures below are those of the ECO's log, read before
the route began.

The ECO
=======

=================================  =====================  =====================
the ECO's estimate, SS             before                 after the repair
=================================  =====================  =====================
setup, worst                       -16.7 ps               -16.7 ps
hold, worst                        +11.0 ps               +7.1 ps
=================================  =====================  =====================

- ``ref_clk_sync_buffer`` (BUFx4, SLVT) between the ``ref_clk`` port and the synchronizer's flops,
  made before the estimate.
- ``repair_design`` with a slew margin of 15% found 336 slew violations and inserted 391 buffers on 332
  nets, 8 cells resized. Every added cell's output net carries a wire. Legalization moved them by
  38.1 um at most.
- With the late derate of 1.10 on the 4,770 cells and 9,540 nets into the banks' 2,048 ``fill_data``
  pins the worst setup read -31.7 ps. The repair by Vt alone changed 111 cells and left one endpoint
  below its margin: ``u_l2.buffer[1].u_buffer.entry[1].match_q`` from ``u_bank1/miss_valid``, at
  -16.7 ps, as before the ECO. top_route_62's repair closed that path with 3 cells sized up, 2 clones
  and one pin swap, which this session cannot make (below).
- Hold repair: -4.3 ps after the slew repair, 9 buffers, +7.1 ps.
- The grid edit as in top_route_62; a second legalization moved the hold buffers by 0.9 um at most.
- 745 nets changed; every one of the 62,010 signal nets was routed again.

Three things stopped this stage before it took this form, each in a session of its own:

- With the estimate made before the clock buffer, ``repair_design`` stopped on EST-0104 (an
  inconsistent parasitics state).
- With the estimate in place, the setup repair stopped on GRT-0703 (a pin without a segment of its
  route) at its first move, with the global router's session still holding the slew repair's nets. With
  those nets legalized and globally routed first, the same repair stopped again on GRT-0703. A probe of
  the repair with sizing allowed and pin swaps and cloning left out (a probe session on the same
  database) stopped on GRT-0703 as well, so setup is repaired by Vt changes alone, which keep every pin
  in place.
- Ending the router's session with the slew repair's cells not yet legalized did not end within
  20 minutes (one thread in the global router's maze routing), and the stage was stopped.

What followed
=============

The ECO could not reach the one setup miss it inherited, and every form of it needed a new detailed
route of the whole top. The flow of commit a5e99c3 therefore makes the synchronizer's clock buffer
in the tree stage and the grid's via-stack cut in the grid stage, so that the layout's own route
carries both, and leaves the electrical ECO outside the default chain (top_route_65).
