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

The bank is signed off on bank_route_8: `signoff run signoff/l15_bank.toml --record` gives SIGNOFF
PASS with 27 groups (bank_full_8r, commit 0449927), and runs/signoff.csv holds that run's figures.
Built again from an empty folder under a plain environment (bank_route_9, runs/rebuild_2.rst), with
its SRAM taps in name order, the bank's `--record` run at commit 42c30cc passes the lock and 28 groups;
rebuilt fails only for the port budget file, which comes from the top's final database. The committed
Liberty views are now bank_route_9's, and its LEF is byte for byte the committed one.

The top is not signed off. Its best routed layout is top_route_45 (runs/top_route_45.rst): the router
ended with no marker, and the sign-off run on it (top_full_7) passes lvs, ir and routing. After the
ECO's Vt mode it misses setup by 17.3 ps on five L2 endpoints, hold by 15.2 ps on three port
endpoints, and leaves 86 pins over the slew limit and 44 clock pins over 60 ps at TT; its flat
insertion (522.9 ps) and skew (92.4 ps) meet the 595 and 100 ps limits, and flat setup misses by
23.3 ps. Its DRC was not run to its end. The review tables are brought up to this layout (R11, R12,
R13, R15, S3, S6 and the clock plan review), with `link_clk` 28.3 ps after the port registers' mean at
SS and the droop register 230.8 ps clear of setup from the 150 ps point.

The flow at this commit answers what top_route_45 showed, each change judged at global route
(runs/top_route_48.rst, top_route_48 to top_route_54): the tree stage gives a clock net of buffers
that spans more than 50 um one more level and buffers loads farther than 50 um from their driver, a
register in a column channel joins the nearer strip's tree, and the trunk's feed takes a buffer every
110 um (clock pins over 60 ps on the estimate fell from 189 to 82 in top_route_48); the L2 fill's
control, the request and the command stand in the middle of the north span, which took the L2
request path off the top of the list; the global route's estimate takes M7's capacitance 1.4 times
the platform's, after the crossing nets over the banks carried 22 to 71% more extracted than
estimated; and hold is padded to 30 ps where setup allows, since the route read hold 30 ps worse
than the estimate. Built from an empty folder on bank_route_9, the stage ends at -20.6 ps of setup (TNS -0.15 ns) and
+19.6 ps of hold on its estimate, with no overflow (top_route_55), against -16.0 and +14.4 ps on the
platform's RC (top_route_40); the new estimate is the more pessimistic, and how it compares with the
extraction is what the route in progress will show. The ECO's Vt mode with the flops' Vt free gave nothing on top_route_45 (top_route_49).

`make signoff SIGNOFF_ARGS=--record` runs from an empty folder in a clean clone (rebuild_2): the bank
is done; the top at this flow's commit (9cd3226) has passed its tree and global-route stages
(top_route_55) and is in its detailed route, with the ECO, final stage, hand-off views, both sign-off
runs and our own checks to follow.
Its first attempt, at 42c30cc, stopped in the global route at the resizer's hold buffer cap
(RSZ-0060), which is now a tenth of the cells.

`make handoff` builds every hand-off view from the final databases. The integration notes and the
note to the clocking team (doc/integration.rst) are measured on top_final_3, with the L2 pin order
now given as this floorplan places it. CI runs its independent steps side by side: 888 s on a clean
clone at commit 7c9baf9. The figures below come from the commits and runs that each row names, up
to this commit.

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
| bank WNS at SS, routed and extracted | 0 | +7.3 ps (bank_route_9: +5.8 ps) | bank_route_8 (bank_full_8r); bank_route_9 (rebuild_2) |
| bank hold at FF, routed | 0 | +6.4 ps in both modes (bank_route_9: +6.0 ps) | bank_route_8 (bank_full_8r); bank_route_9 (rebuild_2) |
| bank utilization | 52% | 53.5% routed | own utilization check on bank_route_8 (`build/checks_top3`) |
| bank clock insertion and skew | 220 ps and 55 ps (re-derived share) | flops and SRAM pins 175.3 to 214.6 ps at SS; 51.0 ps at SS and 44.7 ps at FF from the earliest early arrival | bank_route_8 |
| bank static IR drop | 0.5% of the 2% | 0.45% and 0.36% | bank_route_8 (bank_full_8r) |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 groups, on bank_route_8; on bank_route_9, built from an empty folder, 28 groups and the lock pass and rebuilt fails only for the budget file that the top's final database gives (open) | bank_route_8 (bank_full_8r, commit 0449927); bank_route_9 (rebuild_2, commit 42c30cc) |
| bank slew and load | within the limits | met at every corner and mode | bank_route_8 (bank_full_8r) |
| top cells synthesized | at most 1.5 x 36,000 | 27,955 | top_place_10 |
| top WNS at SS, placed / after the tree | better than -55 ps / 0 | -28.4 ps / -7.0 ps (open) | top_place_28 / top_cts_28 |
| top die area | at most 285,000 um2 | 283,931 um2, 790.080 x 359.370 um (2.199:1) | top_place_28 |
| top WNS at SS, global-route estimate | 0 | -16.0 ps after the stage on the platform's RC (top_route_40); -20.6 ps (TNS -0.15 ns) with M7 at 1.4 times its capacitance, worst the command's arguments into banks 3 and 2 (open) | top_route_40; top_route_55 (rebuild_2, commit 9cd3226) |
| top hold at SS and FF, global-route estimate | 0 | +14.4 ps (top_route_40); +19.6 ps with pads to 30 ps (top_route_55) | top_route_40; top_route_55 |
| top register leaf means, global-route estimate | within the port skew | 629.3 to 685.0 ps without derates (56 ps) | top_route_30, top_route_40 |
| top global-route overflow | none | none, before and after the stage's repair | top_route_40 |
| top router violations | none | none after six iterations, no antenna repair (closed on this layout) | top_route_45 |
| top DRC | no class beyond a stock block's | 1,324 markers in 19 rules, in 569 windows (open); top_route_45's not run to its end | top_final_3 (top_full_6) |
| top LVS | no short or open | passes (the sign-off's trace of metal and vias to the cells' pins) | top_route_45 (top_full_7) |
| top WNS at SS and hold at FF, routed and extracted | 0 | -97.7 ps before the ECO, -17.3 ps after its Vt mode (134 cells); hold -15.2 ps (open) | top_route_45 (the ECO's report) |
| top slew at SS | 320 ps | 86 pins over, worst 401.0 ps (open) | top_route_45 (top_full_7) |
| top port skew at SS | 55.5 ps | passes; clock-pin slew 157.0 ps at TT against 60 on 44 of 5,223 pins (open); on the global route's estimate 189 clock pins over 60 ps at SS on top_route_40's tree and 82 with the tree stage's slew passes (top_route_48) | top_route_45 (top_full_7); top_route_48 |
| top sign-off | SIGNOFF PASS | no verdict on top_route_45, whose run was stopped before drc reported: lvs, ir and routing pass; slack, electrical and clocks open. Before: SIGNOFF OPEN with 22 groups passing on top_final_3 | top_route_45 (top_full_7, commit 6563879's pending rows); top_final_3 (top_full_6, commit 2b61daf) |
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

Open, with each sign-off miss in `signoff/pending`: the top is not signed off. On top_route_45 it
misses setup by 17.3 ps on the top's view after the ECO's Vt mode (23.3 ps flat), hold by 15.2 ps
(4.1 ps flat), leaves 86 pins over their slew limit and 44 clock pins over 60 ps at TT, and its DRC
has not been run to its end. The flow's answers to these are judged only at global route so far; the
build from an empty folder at this commit (rebuild_2) is to route, extract and sign off both levels,
and its own checks then judge flat timing, insertion and skew. The bank's `--record` run on
bank_route_9 waits for the top's budget file. The abstract's setup arcs read about 20 ps better than
flat timing on the bank inputs that the bank pads for hold (u_bank3's fill data on top_route_45),
which no flow margin covers yet. Release 1.0 is not made.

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
