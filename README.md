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

RTL freeze is declared at commit 5115781. Since then the RTL has changed once: `cg_rst_n` now reaches
the clock generator through a two-stage reset synchronizer on `ref_clk` (commit 6f2a2e8), because the
generator's view times its `rst_n` against `ref_clk` (setup 250 ps, hold 80 ps) and the asynchronous
port went straight to it. The resets run releases `cg_rst_n` at 200 phases of a reference period,
and the generator model checks each release against the view; the run fails on the top without the
synchronizer and passes with it. On this RTL both benches pass, coverage is above 99% at both
levels (top lines 99.816% and branches 99.324%, bank 99.733% and 99.133%), and CI now runs coverage
at both levels.

The bank is signed off on bank_route_8: `signoff run signoff/l15_bank.toml --record` gives SIGNOFF
PASS with 27 groups (bank_full_8r, commit 0449927), and runs/signoff.csv holds that run's figures.
The committed hand-off views are bank_route_9's (runs/rebuild_2.rst). Built again from an empty
folder on this machine (bank_route_10, runs/rebuild_3.rst), the same flow gives a close but not
equal bank: its sign-off (so_bank_2, commit 8ca86aa) passes 29 groups with setup +5.9 ps and hold
+6.1 ps, and rebuilt fails because its Liberty views differ from the committed ones by more than
1% in 468 to 649 entries (arcs by up to 6.6 ps), while its LEF is equal. The budget file waits for
the top's final database.

The top is not signed off. It is now built and timed on the bank's committed views, so it no longer
waits for the bank's build before its final stage. With the synchronizer, its global route ended at
-44.9 ps of setup on the estimate (top_route_58), worst the command decoder's argument into the
banks' `cmd_addr`; the SDC now gives that path two cycles, with the written argument in its section
Bank command address, and the stage ends at -37.8 ps (TNS -0.52 ns), hold -0.3 ps and two tiles over
capacity by one track (top_route_59, runs/top_route_58.rst), worst the L2 request path.
Routed from top_route_59 to no violation in nine iterations at eight threads, then extracted and
given the ECO's Vt mode (96 cells), the layout top_route_60 (runs/top_route_60.png) reads setup
-90.8 ps before the ECO and -16.7 ps after it on one L2 endpoint, with hold +11.0 ps (the ECO's
report). A sign-off run without drc and the long function groups (top_p1, on the flow of commit 8ca86aa)
passes 17 groups (crossings with the reset scheme, lvs, ir and routing among them) and leaves slack,
clocks and electrical open and goals failing; its items are not yet read into `signoff/pending`, which
still gives top_route_45's figures. Our checks on it: flat insertion 547.8 ps and skew 90.5 ps at SS
(met), SLVT 4.9%, keep-out and generator IR met; flat timing passes seven of its eight checks and fails
setup at SS by 471.0 ps into bank 3's cmd_addr register, because the SDC's two cycles name the bank
pins as endpoints, which they are not in the flat netlist; the flat script now gives the two cycles
through those pins, not yet run again. The generator's reset release meets the view at SS with
+166.6 ps of hold and 9,421 ps of setup (clock-interface report).

Our flat timing check now times setup and hold at both SS and FF in each mode (four checks a mode);
on top_route_45 only setup at SS and hold at FF had been run. The last routed layout with a sign-off
run, top_route_45 (runs/top_route_45.rst), has no synchronizer and so no longer describes the
design; its figures stay in the table below with its name.

`make handoff` builds every hand-off view from the final databases. The integration notes
(doc/integration.rst) carry top_route_45's figures where they still stand, and say where the
synchronizer's figures are not yet measured. CI runs its independent steps side by side: 909 s and
11 steps passed on a clean clone at commit 8ca86aa. The figures below come from the commits and runs
that each row names, up to this commit.

| target | limit | measured | run |
| --- | --- | --- | --- |
| words per cycle, spread workload | at least 7.8 | 8.000 | bench `+test=workload`, runs/bank_mutants_3.rst |
| hit latency, uncontended | at most 10 cycles | 10 | bench `+test=latency`, runs/bank_mutants_3.rst |
| droop stall | at most 3 cycles | 3 (zero-delay RTL) | bench `+test=droop` |
| words per cycle, random hash | none | 4.673 and 4.586 | bench `+test=random` seeds 1 and 2 |
| mutants caught | 85% (control 70%) | bank 93.3% (95%), top 100% (95%) | bank_mutants_3 |
| line and branch coverage, bank | 90% | 99.733% and 99.133% | coverage at commit 8ca86aa (`--only coverage`, CI) |
| line and branch coverage, top | 90% | 99.816% and 99.324% (one reasoned exclusion) | coverage at commit 8ca86aa (`--only coverage`, CI) |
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
| top WNS at SS, global-route estimate | 0 | -37.8 ps (TNS -0.52 ns) with the synchronizer and two cycles into `cmd_addr`, worst the L2 request path (open); -44.9 ps without the two cycles; -20.6 ps on the bank's build abstract before the synchronizer | top_route_59; top_route_58; top_route_55 |
| top hold at SS and FF, global-route estimate | 0 | -0.3 ps (top_route_59); +6.3 ps (top_route_58); +19.6 ps on the build abstract (top_route_55) | top_route_59; top_route_58; top_route_55 |
| top register leaf means, global-route estimate | within the port skew | 629.3 to 685.0 ps without derates (56 ps) | top_route_30, top_route_40 |
| top global-route overflow | none | two tiles over capacity by one track on the south strip (top_route_59, open); none on top_route_40 | top_route_59; top_route_40 |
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
| flat timing across both levels | no negative slack in both modes at SS and FF | top_route_45, setup at SS and hold at FF only: setup -23.3 ps at SS (func, 10 endpoints), hold -4.1 ps at FF (func, 2 endpoints), shift setup +830.4 ps and hold +4.6 ps; hold at SS and setup at FF not run there; the top's sign-off on the same layout failed hold at SS by 12.2 ps (func) and 15.2 ps (shift) (open) | own flat timing on top_route_45 after the ECO's Vt mode; top_full_7 |
| SLVT share of cells | at most 35% | 4.4% top, 9.2% bank | own SLVT check on top_route_45 and bank_route_8 |
| scan chains shifted | 40 | 40 of 40 on the final netlists, 44,239 flops | own scan check on top_final_3 and bank_route_8 |
| top static IR drop | 1.5% | passes | top_route_45 (top_full_7) |
| generator rail IR drop | 1.5% | 0.144% and 0.055% | own IR check on top_route_45 |
| Murphi models | no error | none at their sizes, with the cleared-way rule | `make model`, doc/model_check.rst |

Closed: the specification and interface (with the partners' obligations on invalidates and return
FIFO depth, and the cycles around resets, commands and bank hash changes), the review tables, both
Murphi models, the RTL of both levels with the generator's reset synchronizer, the testbench with
eleven runs, its mutant bars and coverage at both levels (in CI), the four-state reset check, the
scan chains of both levels, the bank's sign-off on bank_route_8 (SIGNOFF PASS), the hand-off views,
and our own checks for what the sign-off does not measure (scan shift, utilization, SLVT share,
keep-out, generator IR drop, flat insertion and skew, flat timing at both corners), each seen to
fail on a bad input.

Open, with each sign-off miss in `signoff/pending`: the top is not signed off, and no routed layout
with the synchronizer has a sign-off run yet (see above). The bank's rebuild on this machine does not
reproduce bank_route_9's Liberty views, so the bank's rebuilt group fails until the cause is found or
the views are committed anew with a top built on them. The two-cycle path into `cmd_addr` rests on its
written argument: a testbench assertion of it ran and failed on a bad decoder, but the sign-off's
design check does not allow a bench to read inside the design. The abstract's setup arcs read about
20 ps better than flat timing on bank inputs that the bank pads for hold (top_route_45), which no flow
margin covers yet. Found by reading the RTL and not simulated: a bank hash change never ends while a
miss to a set whose every enabled way is retired holds a bank's queue, since the drain waits for the
queue to empty. The reference model's generator-reset check still depends on the order of events when
`cg_rst_n` rises exactly on a core clock edge, which the resets run does not do. Release 1.0 is not made.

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
| `make ci` | the test command, about 15 minutes on this machine, its independent steps side by side: bench and mutants at both levels, coverage at both levels, the four-state check, the bank flow through global placement with its constraint, macro and supply checks, the floorplan and scan check of the placed bank, an abstract of the placed bank, top synthesis and the early sign-off of both levels |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make bank-gds`, `make top-gds` | a level to its final database, netlist, SPEF and GDS; each stage is keyed on the content of its inputs |
| `make top-global-route`, `make top-route`, `make top-extract`, `make top-eco` | the top's global route, detailed route, extraction and ECO one stage at a time; the ECO repairs setup by Vt changes that keep every wire (with `TOP_ECO=repair` it also repairs slew and hold and routes the changed nets), and `make top-eco-electrical` (with `TOP_ECO_ELECTRICAL=1` for the final stage to take it) buffers the generator reset synchronizer's clock, repairs slew and what setup and hold are left, with a margin on the paths into the banks' `fill_data`, and routes the changed nets, which has not yet converged; the detailed route and the ECO run at `TOP_ROUTE_THREADS` (8), the other stages at `TOP_THREADS` (4) |
| `make bank-layout-image`, `make top-layout-image`, `make top-congestion-image` | pictures of a final GDS and of the top's congestion map after global routing |
| `make signoff` | both levels to GDS, the bump file's check against the grid, the hand-off views, the full sign-off of each, then our own checks (hours, outside CI) |
| `make handoff` | the hand-off views from both levels' final databases into `build/handoff`: merged top GDS, netlists, SPEF at SS, TT and FF, SDC by mode, the bank's LEF, Liberty and port budgets, the generator's views; `make handoff-commit-views` copies the committed ones into place |
| `make clock-interface-report` | the generator pins, resets (the route from `cg_rst_n` into the generator's reset synchronizer, and the setup and hold of its release into `u_clkgen/rst_n`), `link_clk`'s phase and port slacks of a final top, one corner a session, for doc/integration.rst |
| `make check-scan-shift` and the other `check-*` targets | our own checks, on the final databases |

Set `build/` to a link into a cache folder before long runs; `make` rebuilds every result from the
committed files.
