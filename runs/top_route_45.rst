===========================================================================
top_route_45: top_route_40 routed to the end, extracted, its ECO and checks
===========================================================================

The detailed route of top_route_40's global route (runs/top_route_35.rst) ran to the router's own end
in ``build/l15_top_r45``, with the committed route stage at eight threads, 64 rounds at most and three
antenna rounds, on bank_route_8's views. top_route_41, the same route, had been stopped by the end of
a session in its second iteration; its first iteration left the same 20,705 violations as this one.
Extraction, the ECO in its Vt mode and the final stage followed with the same settings as make's
(``TOP_ECO=vt``). The layout is in runs/top_route_45.png, and the congestion map of its global route in
runs/top_route_40_congestion.png.

Detailed route
==============

==========  ===================  ===========  ==============
iteration   violations after it  wall time    peak memory
==========  ===================  ===========  ==============
0           20,705               1 h 18 min   22.4 GB
1           3,175                1 h 39 min   23.5 GB
2           2,083                24 min       23.5 GB
3           122                  13 min       23.5 GB
4           35                   3 min        23.5 GB
5           0                    1 min        23.5 GB
==========  ===================  ===========  ==============

The router stopped by itself with no violation after its sixth iteration, in 3 h 38 min (3 h 44 min for
the stage, 24.1 GB resident at most). The antenna check found no net and no pin over its ratio, so no
repair round ran. This is the first route of the top that leaves no marker; top_route_5 (top_final_3)
was stopped after two rounds with 2,451.

ECO
===

The ECO reads the routed database with its extracted SPEF and the bank's abstract. Its own report,
at SS and FF with derates:

=====================  ===================  ===================
figure                 before the ECO       after the Vt mode
=====================  ===================  ===================
setup at SS            -97.7 ps, -3.28 ns   -17.3 ps, -0.042 ns
hold                   -15.2 ps             -15.2 ps
slew and load          88 pins over         86 pins over
=====================  ===================  ===================

134 cells changed their Vt and no cell changed its layout, so every wire was kept (``ECO apply: 134 of
134 changes of master applied``). Setup went from -16.0 ps on the global route's estimate to -97.7 ps
on the extracted route: the routed wires of the long strip nets are longer and slower than the
estimate, which is the gap the Vt mode was kept for.

The ECO's repair mode was tried on the same routed database (top_route_46, ``build/l15_top_r46``,
four threads). On its own view it inserted 122 slew buffers in 131 nets, changed the Vt of 118 cells
for setup (+0.5 ps after, on the placement estimate of the nets it changed) and inserted 17 hold
buffers (-19.2 ps to +6.1 ps, with ``scan_en`` free), leaving 275 nets to route again. Its first run
was killed by the machine's memory limit while the sign-off ran beside it (11.1 GB resident); the
second was stopped in the router's first iteration, which works over the whole die and had not
reached a tenth of it after 25 minutes. No routed result of this mode exists.

Own checks
==========

Run on this layout's final database, netlist and SPEF with bank_route_8's final netlist and SPEF
inside (``make check-clock check-flat-timing check-utilization check-slvt check-keepout check-ir`` with
``CHECK_TOP_*`` and ``CHECK_BANK_*`` set to the two folders, ``build/checks_top45``):

=============================  ==================  ==========================================================
check                          limit               result
=============================  ==================  ==========================================================
flat insertion at SS           595 ps              522.9 ps at ``u_l2.grant_q[6]`` (pass)
flat skew at SS                100 ps              92.4 ps, from 430.5 ps at the request crossbar's column 6 (pass)
flat insertion and skew at FF  595 ps and 100 ps   395.6 ps and 78.4 ps (pass)
flat setup, func, SS           0                   -23.3 ps at ``u_bank3/u_boundary.fill_data_q[4]``, 10 endpoints,
                                                   TNS -84.8 ps (fail)
flat hold, func, FF            0                   -4.1 ps at ``u_l2.buffer[7].u_buffer.entry[0].data_q[22]/SI``,
                                                   2 endpoints (fail)
flat setup, shift, SS          0                   +830.4 ps (pass)
flat hold, shift, FF           0                   +4.6 ps (pass)
generator rail IR drop         1.5%                VDDCG 0.144%, VSSCG 0.055% (pass)
SLVT share                     35%                 top 4.4%, bank 9.2% (pass)
bank utilization               52% +/- 3           53.5% (pass); top 67.7% with the macros (reported)
keep-out                       no cell, no shape   no cell; only the generator's own 31 nets (pass)
=============================  ==================  ==========================================================

The flat clock targets are met for the first time: top_final_3 read 752.0 ps and 200.8 ps at SS. The
worst flat setup path runs from the L2 interface's ``fill_data_q[4]`` (clocked at 512.3 ps on the north
strip's west register tree) to bank 3 through three wire buffers (125, 78 and 127 ps), a crossing
buffer (BUFx4, 153.3 ps into 43.8 fF with a 150.8 ps slew) and the bank's pin buffer (182.6 ps on that
slew), and then through four buffers of the bank's own input path (146 ps), which the bank's hold
budget put there. The Vt mode cannot size the crossing buffer, since sizing changes its layout.

Worst paths on the route
========================

The eight worst setup paths at SS on the routed and extracted database before the ECO (a session of
its own on ``route.odb`` and ``route.spef``, with each stage's net read for its pins' span) fall into
three groups:

- Bank 1's ``miss_valid`` into the miss buffers' match registers (-97.7 ps and -77.0 ps). After the
  crossing buffer the net passes seven slew buffers in series (``wire46239`` to ``load_slew46226``),
  each driving six to nine loads within 14 um, about 35 ps each: a chain that the global-route
  stage's slew repair strung along the net's Steiner tree after the chains were taken out, as on
  top_route_40's global route.
- Bank 4's return data into the return crossbar's lane 1 (-96.8 ps and -57.7 ps). The bank sits at
  x = 101 um and lane 1's registers at x = 191 um, but the lane's column select sits at x = 458 um,
  so the data crosses the south strip east through four 100 um wire stages and comes back west through
  six 42 um stages.
- Miss buffer 3's read pointer into the L2 request registers (-84.8 ps to -62.8 ps), over wires of
  78 to 128 um along the north strip.

On the global route's estimate no path of the stage was worse than -16.0 ps, so each of these is
42 to 82 ps slower on the extracted route. The estimate of long wires at the global-route stage
is optimistic against the extraction, as the layer probe of runs/top_route_35.rst showed on one
path; calibrating it per layer against the extracted SPEF of this route is the next step, before
the repair margins are set.

Estimate against extraction
===========================

A comparison of every net's total wire capacitance and resistance between the global-route stage's
estimate (``global_route_repair_SS.spef``, written before the stage's second repair, in the rebuild
of top_route_40, ``build/l15_top_mk``) and this route's extraction (``route.spef``), over the 54,472
nets in both (a script of the session, not committed):

=========================  ======  =========================  =========================
estimated capacitance      nets    extracted / estimated C    extracted / estimated R
=========================  ======  =========================  =========================
below 2 fF                 32,545  0.67 median, 1.00 at p90   0.73 median, 0.95 at p90
2 to 5 fF                  4,366   0.95, 1.15                 0.86, 1.01
5 to 10 fF                 5,019   0.98, 1.19                 0.85, 1.02
10 to 20 fF                6,344   1.05, 1.26                 0.89, 1.03
20 to 40 fF                6,191   1.12, 1.53                 0.96, 1.02
=========================  ======  =========================  =========================

The estimate is close in resistance but short in the capacitance of long nets, by 12% at the median
and 53% at the 90th percentile of the longest class. Our reading, not yet tested, is the coupling of
wires packed into the strips, which a capacitance per layer and micron cannot follow. Nets that the second repair changed
carry that repair's own estimate and are not in this comparison.

A trial on this reading (top_route_47, not kept): the global-route stage of top_route_40 again on
top_cts_28's tree, with the capacitance of M2 to M7 raised by a fifth for the stage's estimates only.
Before its repair the stage read -257.5 ps of setup, and after it -71.8 ps (TNS -2.16 ns) with hold
at +15.2 ps and no overflow, with 1,264 slew buffers in the first repair. If the raised estimate
stood for the route, the route would still miss by about 70 ps, since the long wires come from where
the cells sit (the return data's detour to x = 458 um, the L2 interface's spread along the north
strip), which no repair at this stage moves. The flow keeps the platform's estimate.
