======================================================================
top_route_34 to 44: buffer chains, a second repair, the detailed route
======================================================================

top_route_30 left -48.4 ps of setup after its global-route stage (runs/top_route_24.rst). Its
worst paths were read again on its log and on fresh sessions of its database, and three changes to
the stage were judged on top_cts_28's tree (``build/l15_top_r30``), each in a folder of its own,
with four threads and bank_route_8's views. The detailed route of top_route_30 was started first,
at eight threads, and stopped for the route of the best of these.

Causes
======

- Chains of repair buffers. The placement stage's slew repair buffers a net along its Steiner
  tree, one buffer every few taps, so a signal that fans out along a strip passes a chain of them.
  On top_route_30 the L2 command's hold decode (``_36390_``, an OR4 at x = 503.8 um) reached miss
  buffer 5's counter at x = 324.9 um through six buffers 35 um apart (``wire39005`` to
  ``load_slew39000``), 185 ps from the decode's output to the last of them. Bank 4's miss push into
  the miss buffer's address select passed eight slew buffers of seven or eight loads each, 264 ps
  (top_route_35's report). The timing repair does not undo these, since its buffer removal stays
  off (in the placement stage it took away the bank pin and crossing buffers).
- The estimate inside the repair. The stage repairs on the route's parasitics read back as a SPEF,
  and every net that the repair changes carries the placement estimate until the route is estimated
  again. On top_route_30 the repair ended at -20.5 ps on its own view, and the route's estimate after
  the stage read -48.4 ps.
- The hold buffers and pads come after the setup repair, with no setup repair behind them.

Changes
=======

==============  =========================================================================================
change          where
==============  =========================================================================================
setup again     flow/top/global_route.tcl: a setup repair after the hold pads (top_route_35)
second repair   flow/top/global_route.tcl: after the incremental route, the route is estimated and written
                as a SPEF again, the SDC is read again (the input budgets' reference register is picked on
                the new estimate), and setup, hold and the pads are repaired once more in a second
                incremental route (top_route_36)
buffer chains   flow/top/buffer_chains.tcl: on the 300 worst failing setup paths, every run of three or more
                consecutive repair buffers (``wire``, ``load_slew``, ``rebuffer``, ``split``) is taken out
                before the repair, which then buffers those nets again, setup first (top_route_37)
third repair    as the second, once more (top_route_39)
slew first      the buffer chains as in top_route_37, with the slew repair and not a setup pass first
                after their removal (top_route_40)
chains again    as top_route_40, with the chains taken out and the slew repaired again in the second repair
                (top_route_42), and with a third repair after that (top_route_43)
M2 and M3       as top_route_40, with the placement estimate of the nets that a repair changes on M2 and
                M3 (``set_wire_rc -signal -layers {M2 M3}``) in place of the platform's (top_route_44)
==============  =========================================================================================

Results
=======

Global-route stage, on the route's own estimate at SS and FF with derates. Every run had no
overflow on the route of every net and after the repair, and kept the trunk on M6 and M7.

=============  ============================  ==================  ===========  =======================
run            flow                          after the stage     hold after   hold buffers, pads
=============  ============================  ==================  ===========  =======================
top_route_30   committed at e02adf8          -48.4 ps, -0.83 ns  +5.5 ps      137, 926
top_route_35   setup again                   -41.9 ps, -0.70 ns  +5.5 ps      137, 926
top_route_36   as top_route_35, second       -36.6 ps, -0.37 ns  +11.9 ps     137 and 5, 926
               repair
top_route_37   as top_route_36, buffer       -20.6 ps, -0.09 ns  +15.3 ps     15 and 7, 930
               chains
top_route_39   as top_route_37, third        -22.5 ps, -0.12 ns  +15.3 ps     15, 7 and 3, 930
               repair
top_route_40   as top_route_37, slew first   -16.0 ps, -0.10 ns  +14.4 ps     87 and 4, 27
top_route_42   chains again                  -69.1 ps, -0.58 ns  +15.2 ps     87 and 8, 27
top_route_43   chains again, third repair    -25.5 ps, -0.11 ns  +15.2 ps     87, 8 and 1, 27
top_route_44   M2 and M3                     -22.5 ps, -0.09 ns  +5.5 ps      91 and 5, 920
=============  ============================  ==================  ===========  =======================

Read by run:

- top_route_35: the repair after the pads resized one cell and added one buffer, and gained 6.5 ps.
  The worst path stayed the L2 command into miss buffer 5's counter, through the same six buffers.
- top_route_36: the second repair began at -41.9 ps on the route's estimate, ended at -24.9 ps on
  its own view, and the route's estimate after it read -36.6 ps. The gap between the repair's view
  and the route shrank from 28 to 12 ps.
- top_route_37: 407 chain buffers came out on the 300 worst paths, which took the stage's reading
  before the repair from -152.7 to -96.5 ps and its failing endpoints from 359 to 196. The first
  setup pass after the removal then ended at -434.6 ps on its own view; the slew repair after it
  (594 buffers in 234 nets) and the next setup pass brought it to +5.1 ps. Why that first pass went
  so far wrong was not found. The resizer's hold repair needed 15 buffers against 137.

A trial before top_route_37, in a fresh session on top_route_35's database (placement estimate on
the stage's repaired nets, so its figures are not the stage's), took out 141 chain buffers on the
300 worst paths: -59.1 to -38.0 ps, and after the setup repair, the slew repair and a second setup
repair +5.3 ps, with -43.7 ps of hold left for a hold repair that the trial did not run.

Two attempts of top_route_37 stopped. In the first the chains were removed inside the router's
incremental mode, and ``remove_buffers`` crashed in ``GlobalRouter::removeNet`` under
``dbNet::mergeNet``; the chains now come out before the incremental route starts, and each net that
remains is reconnected at one pin, which the router counts as a change. The second stopped on a
wrong method name in that procedure.

- top_route_39: a third repair gave nothing more (-22.5 ps against -20.6 after the second), so what
  is left after the second is not the repair's estimate.
- top_route_40: without the setup pass between the removal and the slew repair, the first repair's
  own view ended at +3.4 ps and the route's estimate after it read -87.2 ps (the unbuffered long
  nets carried the placement estimate); the second repair then took it to -16.0 ps. The resizer's
  hold repair needed 87 buffers and the pads 27, against 15 and 930 in top_route_37, whose first
  setup pass had sized 668 cells up. This is the committed stage.
- top_route_42 and 43: the slew repair that follows the removal strings new chains (top_route_40's
  worst path, from miss buffer 2's read pointer, passes five buffers of that repair in a row, then
  four). Taking them out again in the second repair left 74 buffers' nets on the placement estimate
  with no repair on the route after it (-69.1 ps); a third repair brought that to -25.5 ps, worse
  than top_route_40. Not kept.
- top_route_44: on top_route_40's database that worst path reads +34.4 ps with the platform's
  placement estimate, +72.8 ps on M4 to M7, +15.0 ps on M2 to M4 and -35.0 ps on M2 and M3, against
  -16.0 ps on the route, so the estimate of the repaired nets is optimistic. With M2 and M3 the first
  repair's result on the route came to -47.4 ps against -87.2, but the stage ended at -22.5 ps with
  920 pads. Not kept.

top_route_37 and top_route_40 are the first global routes of this floorplan within about 20 ps of
setup. Their worst paths are a miss buffer's read pointer into the L2 request registers and the
L2 command into the miss buffers and the arbiter's priority mask.

Detailed routes
===============

- top_route_34, the detailed route of top_route_30 at eight threads (``build/l15_top_r34``): its
  first iteration left 20,955 violations in 1 h 34 min (22.2 GB at most), against 22,624 for
  top_route_20; in the second iteration it read 14,896 at 20%. It was stopped there, so that
  top_route_37 could be routed.
- top_route_38, the detailed route of top_route_37 at eight threads (``build/l15_top_r38``), read
  11,197 violations at half of its first iteration after 51 min, and was stopped for top_route_40's.
- top_route_41, the detailed route of top_route_40 at eight threads (``build/l15_top_r41``), with the
  committed route stage: its first iteration left 20,705 violations in 1 h 26 min (22.3 GB at most),
  most of them end-of-line keep-outs on M2 (4,125) and shorts on M2, M4, M6 and M7 (1,034, 988,
  846 and 946). It was still routing when this record was written; the extraction, the ECO and the
  final stage are queued behind it.

Static IR drop, estimated before the route
==========================================

The sign-off's IR check needs routed nets, so it cannot judge a global route. As a probe, the
resizer's power and the grid's analysis (``analyze_power_grid``) were run at SS (0.63 V) on
top_route_40's database, and, for comparison, on top_final_3's final database with its SPEF: input
activity 0.1 (``set_power_activity -input -activity 0.1``), each bank at 29.08 mW (its own sign-off
figure, bank_full_8r) by ``psm::set_inst_power``, M8 and M9 at the extraction rules' resistance,
and the analysis's own bump array (``set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size
16``) in place of the sign-off's feed points. top_route_40's signal wires carry the placement
estimate.

===============  ==============  ===================  ======================================
layout           VDD drop        VSS drop             worst place
===============  ==============  ===================  ======================================
top_final_3      1.13% (1.794%)  1.40% (1.706%)       VDD (386.4, 73.2) um, VSS (291.2, 338.0)
top_route_40     0.65%           0.97%                VDD at the banks' pins, VSS (669.1, 337.5)
===============  ==============  ===================  ======================================

The sign-off's figures for top_final_3 are in parentheses. Scaled by the ratio between the two on
top_final_3, top_route_40 would read about 1.0% and 1.2% against the 1.5% limit. This is an
estimate by another method, not a sign-off figure; the grid is unchanged until a routed layout is
judged.
