# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![top layout](runs/top_route_45.png)

The top's layout on the frozen RTL, from run top_route_45 (routed without a marker, not signed off):
the eight bank partitions in grey, the top's own cells in blue and its wires on M3 (green), M4
(orange) and M6 (purple), with the rails, straps and the M7 to M9 mesh left out or pale. The texture
units' crossbars fill the south strip, the L2 interface the north strip, and the clock generator
sits in the south-west corner. The congestion map of its global route, without overflow, is in
runs/top_route_40_congestion.png.

## Status

RTL freeze is declared at commit 5115781: `rtl/` and `macros/` have not changed since, and a later
RTL change needs a reason from a report, a review finding or a failing test. On this RTL the bench
passes at both levels, both Murphi models pass, coverage is above 99% at both levels and the mutant
bars are met (runs/bank_mutants_3.rst).

The bank is signed off: `signoff run signoff/l15_bank.toml --record` gives SIGNOFF PASS with 27
groups on bank_route_8 (bank_full_8r, commit 0449927), and runs/signoff.csv holds that run's
figures. Its flops and SRAM clock pins are clocked at 175.3 to 214.6 ps at SS, within the bank's
220 ps, and counted from the earliest early arrival, as the specification now counts skew at both
levels, they spread 51.0 ps at SS and 44.7 ps at FF, within the bank's re-derived 55 ps share.

The top on the frozen RTL was routed to GDS and had a full sign-off run with `--record`
(top_final_3, `build/l15_top_r3d_noeco`, top_full_6 from commit 2b61daf's tree): 22 groups pass
and routing, drc, LVS, IR drop, slack, clocks and electrical stand open in `signoff/pending` with
that run's figures. The top is not signed off, and that layout is the one the hand-off views and the
integration notes are measured on.

The top's clock distribution is rebuilt (doc/top_floorplan.rst, Clock plan; runs/top_cts_5.rst).
One characterized repeated segment gives 340 ps a millimetre on M6 at best, so the 818 um to bank
7's pin takes about 280 ps of wire; the trunk now lies on M6 and M7, is routed first and alone so
that no congestion round can take its rule off, and splits with a pair of buffers, one for each
direction. The top's 3,100 registers hang on sixteen local trees beside the bank taps, balanced to
the bank registers' mean arrival, and on the placement estimate without derates the bank pins arrive
at 342.1 to 346.2 ps (top_cts_11). The budget is split again to 350 ps for the trunk, 220 ps in a
bank and 25 ps of margin, and a fresh review of the revised plan is in doc/design_review.rst (Clock
plan review).

The new layout's global route has no overflow (top_route_11, top_route_12, top_route_20,
top_route_30; runs/top_route_9.rst, runs/top_route_12.rst, runs/top_route_18.rst and
runs/top_route_24.rst). The centre channel's 259 overflowing edges of top_route_8 came from the
global placer's timing-driven buffers, which it kept beside the bank pins; the placer now keeps
none, repair cells over a bank go to its edge rather than into a column channel, and the register
trees' upper nets may use M4. The global placement now fences the L2 interface and the command
decoder into the north strip under the L2 ports, as the architecture places them, and releases the
fence before the repair; the reset register sits at the die's centre; and the north strip is 20 um
high, a quarter more than its cut count, since at 16 um the strip overflowed with the L2 logic in it
(die 790.080 x 359.370 um, 283,931 um2). The tree stage now buffers the clock gates' loads itself,
since the resizer's `insert_buffer` had silently skipped every pin whose name has an escaped
bracket. Each clock gate now sits with its registers, with a copy for each further register tree
that its registers reach (20 copies); the global-route stage balances the register trees' leaves
again on the route's own estimate (`flow/top/route_balance.tcl`), since the trees came 114 to 217 ps
later there than on the placement estimate; hold is repaired only in that stage, since the tree
stage's hold buffers, placed on the placement estimate, lay on the paths that the route made
critical; and an endpoint that the resizer's hold repair cannot reach gets buffers at its own pin
(`flow/top/hold_pad.tcl`). Setup at the global route went from -87.2 to -48.4 ps (TNS -2.29 to -0.83
ns) and hold from -68.8 to +5.5 ps, and the register leaves' means now spread 56 ps there
(top_route_20 against top_route_30, runs/top_route_24.rst). The stage now also takes the chains of
repair buffers off the worst paths before its repair (`flow/top/buffer_chains.tcl`), repairs setup
again after the hold pads, and repairs once more on the repaired route's own estimate, which gives
-16.0 ps of setup (TNS -0.10 ns) and +14.4 ps of hold (top_route_40, runs/top_route_35.rst), within
the 20 ps at which a detailed route should start. The worst paths are a miss buffer's read pointer
into the L2 request registers and the L2 command into the miss buffers, where the input budget's
reference register takes the late derate and the capture register the early one; moving the L2
command's ports to the middle of the link was tried on top_route_30's flow and not kept
(top_route_33). The stage's estimate puts about 100 ps more on the trunk than its own route, which
the detailed router follows, gives it (343.8 to 347.6 ps at the bank pins without derates on the
trunk's own route). The detailed route of top_route_40 ran to the router's own end: no violation
after six iterations in 3 h 38 min at eight threads, and no antenna repair (top_route_45,
runs/top_route_45.rst), the first route of the top that leaves no marker. On its extracted layout
and the top's own view, setup read -97.7 ps before the ECO and -17.3 ps after the ECO's Vt mode (134
cells, every wire kept), hold -15.2 ps, and 86 pins stay over their slew limit. With bank_route_8
inside, flat insertion is 522.9 ps and skew 92.4 ps at SS (395.6 and 78.4 ps at FF), within 595 and
100 ps for the first time; flat setup misses by 23.3 ps on 10 endpoints, the L2 fill data into bank
3 through a small crossing buffer and the bank's input hold buffers, and flat hold by 4.1 ps on 2.
Detailed routes of top_route_11, top_route_12, top_route_20 and top_route_30 were begun as probes
and stopped; the last two left 22,624 and 20,955 violations after their first iteration of about 1 h
35 min (runs/top_route_9.rst, runs/top_route_18.rst, runs/top_route_24.rst, runs/top_route_35.rst).
Placing each unit's return column under its port span was tried and dropped (runs/top_place_12.rst).

Make rebuilds both levels from an empty folder: from synthesis to the global route, the top came out
equal to top_route_40 file for file in 54 minutes, and the bank equal to bank_route_8 through its
tree at two threads, now make's default for the bank (runs/rebuild_1.rst). Under a plain
environment the bank's tree took its SRAMs in another order, since a list of database handles was
sorted by address; such lists are now sorted by name, and the tree then comes out the same in both
environments, though no longer equal to bank_route_8's.

`make handoff` builds every hand-off view from the final databases, and the committed bank views
(`views/l15_bank`) and generator views pass sign-off's rebuilt items at both levels on bank_route_8
and top_final_3. The integration notes and the note to the clocking team (doc/integration.rst) are
measured by `make clock-interface-report` on top_final_3. CI runs its independent steps side by
side, 15.0 minutes on a clean clone under load. The figures below come from the commits and runs
that each row names, up to this commit.

| target | limit | measured | run |
| --- | --- | --- | --- |
| words per cycle, spread workload | at least 7.8 | 8.000 | bench `+test=workload`, runs/bank_mutants_3.rst |
| hit latency, uncontended | at most 10 cycles | 10 | bench `+test=latency`, runs/bank_mutants_3.rst |
| droop stall | at most 3 cycles | 3 (zero-delay RTL) | bench `+test=droop` |
| words per cycle, random hash | none | 4.673 and 4.586 | bench `+test=random` seeds 1 and 2 |
| mutants caught | 85% (control 70%) | bank 93.3% (95%), top 100% (95%) | bank_mutants_3 |
| line and branch coverage, bank | 90% | 99.73% and 99.13% | bank_mutants_3 |
| line and branch coverage, top | 90% | 99.82% and 99.32% (one reasoned exclusion) | bank_mutants_3 |
| bank cells synthesized | at most 1.5 x 48,000 | 22,569 | bank_route_8 (bank_full_8r) |
| bank netlist against its RTL | proved equal | passes | bank_route_8 (bank_full_8r) |
| bank cells as routed | plan 24,000 | 28,154 | bank_route_8 (bank_full_8r) |
| bank WNS at SS, routed and extracted | 0 | +7.3 ps | bank_route_8 (bank_full_8r) |
| bank hold at FF, routed | 0 | +6.4 ps in both modes | bank_route_8 (bank_full_8r) |
| bank utilization | 52% | 53.5% routed | own utilization check on bank_route_8 (`build/checks_top3`) |
| bank clock insertion and skew | 220 ps and 55 ps (re-derived share) | flops and SRAM pins 175.3 to 214.6 ps at SS; 51.0 ps at SS and 44.7 ps at FF from the earliest early arrival | bank_route_8 |
| bank static IR drop | 0.5% of the 2% | 0.45% and 0.36% | bank_route_8 (bank_full_8r) |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 groups | bank_route_8 (bank_full_8r, commit 0449927) |
| bank slew and load | within the limits | met at every corner and mode | bank_route_8 (bank_full_8r) |
| top cells synthesized | at most 1.5 x 36,000 | 27,955 | top_place_10 |
| top WNS at SS, placed / after the tree | better than -55 ps / 0 | -28.4 ps / -7.0 ps (open) | top_place_28 / top_cts_28 |
| top die area | at most 285,000 um2 | 283,931 um2, 790.080 x 359.370 um (2.199:1) | top_place_28 |
| top WNS at SS, global-route estimate | 0 | -16.0 ps after the stage (TNS -0.10 ns), a miss buffer's read pointer into the L2 request registers and the L2 command into the miss buffers (open) | top_route_40 |
| top hold at SS and FF, global-route estimate | 0 | +14.4 ps after the stage | top_route_40 |
| top register leaf means, global-route estimate | within the port skew | 629.3 to 685.0 ps without derates (56 ps) | top_route_30, top_route_40 |
| top global-route overflow | none | none, before and after the stage's repair | top_route_40 |
| top router violations | none | none after six iterations, no antenna repair (closed on this layout) | top_route_45 |
| top DRC | no class beyond a stock block's | 1,324 markers in 19 rules, in 569 windows (open) | top_final_3 (top_full_6) |
| top LVS | no short or open | passes (the sign-off's trace of metal and vias to the cells' pins) | top_route_45 (top_full_7, in progress at this commit) |
| top WNS at SS and hold at FF, routed and extracted | 0 | -97.7 ps before the ECO, -17.3 ps after its Vt mode (134 cells); hold -15.2 ps (open) | top_route_45 (the ECO's report) |
| top slew at SS | 320 ps | 86 pins over, worst 401.0 ps (open) | top_route_45 (top_full_7) |
| top port skew at SS | 55.5 ps | passes; clock-pin slew 157.0 ps at TT against 60 on 44 of 5,223 pins (open) | top_route_45 (top_full_7) |
| top sign-off | SIGNOFF PASS | in progress at this commit: lvs, ir and routing pass; slack, electrical and clocks open; drc not yet ended. Before: SIGNOFF OPEN with 22 groups passing | top_route_45 (top_full_7); top_final_3 (top_full_6, commit 2b61daf) |
| trunk to the bank clock pins | 350 ps (re-derived) | 343.8 to 347.6 ps on the trunk's own global route without derates, not yet routed in detail (open); 442.7 to 455.7 ps on the route of every net; 499.2 ps to bank 0 on top_route_5's route estimate | top_route_30's database; top_route_5 |
| insertion from the generator pin, flat | at most 595 ps | 522.9 ps at SS, 395.6 ps at FF (met) | own clock check on top_route_45 (`build/checks_top45`) |
| skew, flat | at most 100 ps | 92.4 ps at SS, 78.4 ps at FF (met) | own clock check on top_route_45 |
| flat timing across both levels | no negative slack | setup -23.3 ps at SS (func, 10 endpoints), hold -4.1 ps at FF (func, 2 endpoints) (open); shift setup +830.4 ps and hold +4.6 ps (met) | own flat timing on top_route_45 after the ECO's Vt mode |
| SLVT share of cells | at most 35% | 4.4% top, 9.2% bank | own SLVT check on top_route_45 and bank_route_8 |
| scan chains shifted | 40 | 40 of 40 on the final netlists, 44,239 flops | own scan check on top_final_3 and bank_route_8 |
| top static IR drop | 1.5% | passes | top_route_45 (top_full_7) |
| generator rail IR drop | 1.5% | 0.144% and 0.055% | own IR check on top_route_45 |
| Murphi models | no error | none at their sizes, with the cleared-way rule | `make model`, doc/model_check.rst |

Closed: the specification and interface, the review tables (the plan's two reviews and the clock
plan's), both Murphi models, the RTL of both levels (frozen), the testbench with eleven runs and its
mutant bars at both levels, coverage at both levels, the four-state reset check, the scan chains of
both levels, the bank's sign-off (SIGNOFF PASS) and its ECO through make, a full sign-off run of the
top with its figures recorded, the hand-off views with their rebuilt items, the integration notes,
and our own checks for what the sign-off does not measure (scan shift, utilization, SLVT share,
keep-out, generator IR drop, flat insertion and skew, flat timing), each seen to fail on a bad input.

Open, with each sign-off miss in `signoff/pending`: the top is not signed off. Its new layout
(top_route_45) routes without a marker and meets the flat insertion and skew, but misses setup by
17.3 ps on the top's view after the ECO's Vt mode (23.3 ps flat), hold by 15.2 ps (4.1 ps flat), and
leaves 86 pins over their slew limit; the causes are read in runs/top_route_45.rst. Its full
sign-off run is in progress at this commit (top_full_7). A rebuild from an empty folder showed that
the bank's tree depended on the session's memory layout; that is mended (runs/rebuild_1.rst), so
bank_route_8 and top_route_45 are not what make builds from this commit, and both levels are to be
built again from an empty folder and signed off. `make signoff` has not been run end to end from a
clean checkout, and release 1.0 is not made.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog of the bank (`rtl/bank`), the top (`rtl/top`) and the shared wrappers (`rtl/common`) |
| `macros/` | our models of the tag and sharer SRAMs, and the clock generator's LEF, Liberty and model |
| `tb/`, `model/` | the testbench and the port-level reference model; `model/murphi` holds the protocol models |
| `tests/` | the four-state reset check (`tests/xcheck`) and test inputs (`tests/cases`) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and our own Tcl stages for each level |
| `signoff/`, `designs/` | the sign-off configuration of each level, with the locked limits |
| `scripts/` | our own checks and the CI script |
| `doc/` | specification, interface, floorplans, verification plan, model check, review table, integration notes |
| `runs/` | the runs table (`runs/runs.csv`), the signed-off figures (`runs/signoff.csv`, written by `signoff run --record`), a record of each run that decided something, and pictures |

## Tools

Required: the `signoff` command (the project's sign-off, version 1.6d used here), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command, about 15 minutes on this machine, its independent steps side by side: bench and mutants at both levels, the four-state check, the bank flow through global placement with its constraint, macro and supply checks, the floorplan and scan check of the placed bank, an abstract of the placed bank, top synthesis and the early sign-off of both levels |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make bank-gds`, `make top-gds` | a level to its final database, netlist, SPEF and GDS; each stage is keyed on the content of its inputs |
| `make top-global-route`, `make top-route`, `make top-extract`, `make top-eco` | the top's global route, detailed route, extraction and ECO one stage at a time; the ECO repairs setup by Vt changes that keep every wire, and with `TOP_ECO=repair` it also repairs slew and hold and routes the changed nets; the detailed route and the ECO run at `TOP_ROUTE_THREADS` (8), the other stages at `TOP_THREADS` (4) |
| `make bank-layout-image`, `make top-layout-image`, `make top-congestion-image` | pictures of a final GDS and of the top's congestion map after global routing |
| `make signoff` | both levels to GDS, the bump file's check against the grid, the hand-off views, the full sign-off of each, then our own checks (hours, outside CI) |
| `make handoff` | the hand-off views from both levels' final databases into `build/handoff`: merged top GDS, netlists, SPEF at SS, TT and FF, SDC by mode, the bank's LEF, Liberty and port budgets, the generator's views; `make handoff-commit-views` copies the committed ones into place |
| `make clock-interface-report` | the generator pins, resets, `link_clk`'s phase and port slacks of a final top, one corner a session, for doc/integration.rst |
| `make check-scan-shift` and the other `check-*` targets | our own checks, on the final databases |

Set `build/` to a link into a cache folder before long runs; `make` rebuilds every result from the
committed files.
