# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![top layout](runs/top_route_60.png)

The top's layout with the generator's reset synchronizer, from run top_route_60 (routed without a
marker, not signed off): the eight bank partitions in grey, the top's own cells in blue and its wires
on M3 (green), M4 (orange) and M6 (purple), with the rails, straps and the M7 to M9 mesh left out or
pale. The texture units' crossbars fill the south strip, the L2 interface the north strip, and the
clock generator sits in the south-west corner. The congestion map of an earlier global route, without
overflow, is in runs/top_route_40_congestion.png.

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
The committed Liberty and LEF views are bank_route_9's (runs/rebuild_2.rst). Built again from an
empty folder on this machine (bank_route_10, runs/rebuild_3.rst), the same flow gives a close but
not equal bank. Its sign-off (so_bank_2, commit 8ca86aa) passes 29 groups with setup +5.9 ps and
hold +6.1 ps, and rebuilt stays open because its Liberty views differ from the committed ones by
more than 1% in 468 to 649 entries (arcs by up to 6.6 ps), while its LEF is equal. These three
items stand in `signoff/pending`, since the stage at which the two builds part was not found. The
committed port budgets are now those closed in top_route_60, so the budget item passes (bank
sign-off `--only rebuilt`, so_bank_rebuilt2, on the tree committed as 71e1a21).

The top is not signed off. Its layout is top_route_60 (runs/top_route_60.rst), the first routed
layout with the generator's reset synchronizer, built by make from an empty folder on the bank's
committed views with the flow of commit 8ca86aa. It is routed with no violation, and after the
ECO's Vt mode (96 cells) setup reads -16.7 ps and hold +11.0 ps on the flow's own extraction.

A sign-off run of every group on it (top_full_8, commit e5ae948) was stopped during drc to give
drc more threads. Of the 27 groups that had ended, two do not apply and all others pass except slack,
clocks and electrical, which are open with every failing item keyed in `signoff/pending` with its
figure:

- slack: setup in func at SS, -16.7 ps on 2 of 13,584 endpoints (`u_bank1/miss_valid` into an L2
  miss-buffer match register). Every hold item passes.
- clocks: the tree in both modes, because `ref_clk` drives the synchronizer's two flops straight
  from the port. Port skew and clock-pin slew pass.
- electrical: slew in both modes, 65 pins over 320 ps at SS (worst 477.0 ps), 9 at TT and 3 at FF,
  and port buffers, for the same `ref_clk` port.

Equivalence, bench, coverage, gatesim, lvs, ir, crossings (with the synchronizer's reset scheme)
and the SDC groups pass. DRC, routing, mutants and the goals then ran in two runs of their own
(so_top_drc8 and so_top_rest8, commit 71e1a21). Routing, bench and mutants pass there. Goals passes its three bench
figures and gives an error for the die area, which is measured only with the size group (size passed
in top_full_8). DRC fails in two rules that stock blocks do not break, 724 markers of the M6 maximum
vertical width and 231 of the V7 enclosure by M7, over 576 of the die's 2,880 windows. Both stand in
`signoff/pending`.

An electrical ECO for the three open checks (`flow/top/eco_electrical.tcl`: a clock buffer for the
synchronizer's flops, slew repair, and setup repair with a margin on the paths into the banks'
`fill_data`) repaired all three on the route's extraction, but its route stayed at about 400
markers from its fifth iteration (top_route_61). It is left out of the default chain until that is
mended.

Our flat timing check times setup and hold at SS and FF in each mode. On top_route_60, once the
flat script gives the SDC's two cycles into the banks' `cmd_addr` through their hierarchical pins
(build/checks_top60b), seven of its eight checks pass and setup in func at SS fails by 20.2 ps on 37
`fill_data` boundary registers of banks 0 and 3. The bank's view reads those pins about 22 ps better
than flat timing (+2.2 ps against -20.2 ps at `u_bank3/fill_data[30]`), a miss that stands in
`signoff/pending` as our own row. The generator's reset release meets the view's setup and hold at
every corner, with 32.4 ps of hold to spare at FF (clock-interface report).

`make handoff` builds every hand-off view from the final databases, and `build/handoff` now holds
top_route_60 with bank_route_10. The integration notes (doc/integration.rst) carry top_route_60's
figures, the synchronizer's among them. CI runs its independent steps side by side: 11 steps passed on
a clean clone at commit 71e1a21 in 1,787 s beside a sign-off run, and in 654 s alone at commit
ccd1cf3. The figures below come from the commits and runs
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
| top router violations | none | none after nine iterations at eight threads | top_route_60 |
| top DRC | no class beyond a stock block's | two rules that stock blocks do not break: M6 maximum vertical width (724 markers) and V7 enclosure by M7 (231), in 576 of 2,880 windows (open) | top_route_60 (so_top_drc8, commit 71e1a21) |
| top LVS | no short or open | passes (the sign-off's trace of metal and vias to the cells' pins) | top_route_60 (top_full_8) |
| top WNS at SS and hold, routed and extracted | 0 | -90.8 ps before the ECO, -16.7 ps after its Vt mode (96 cells) on 2 endpoints (open); every hold item passes (+11.0 ps on the ECO's report) | top_route_60 (the ECO's report, top_full_8) |
| top slew | 320 ps | 65 pins over at SS, worst 477.0 ps, 9 at TT and 3 at FF (open) | top_route_60 (top_full_8) |
| top port skew and clock-pin slew | 55.5 ps; 60 ps at TT | both pass in both modes; the clock tree item fails for the synchronizer's two flops on the bare `ref_clk` port (open) | top_route_60 (top_full_8) |
| top sign-off | SIGNOFF PASS | no verdict: top_full_8 was stopped in drc with 27 groups ended, slack, clocks and electrical open and every other ended group passing; then, in runs of their own, routing, bench and mutants pass, drc fails in two rules (open), and goals passes its three bench figures | top_route_60 (top_full_8, commit e5ae948; so_top_drc8 and so_top_rest8, commit 71e1a21) |
| trunk to the bank clock pins | 350 ps (re-derived) | 343.8 to 347.6 ps on the trunk's own global route without derates, not yet routed in detail (open); 442.7 to 455.7 ps on the route of every net; 499.2 ps to bank 0 on top_route_5's route estimate | top_route_30's database; top_route_5 |
| insertion from the generator pin, flat | at most 595 ps | 547.8 ps at SS, 394.2 ps at FF (met) | own clock check on top_route_60 (`build/checks_top60`) |
| skew, flat | at most 100 ps | 90.5 ps at SS, 63.2 ps at FF (met) | own clock check on top_route_60 |
| flat timing across both levels | no negative slack in both modes at SS and FF | setup in func at SS -20.2 ps on 37 `fill_data` registers of banks 0 and 3 (open, own pending row); setup in func at FF +187.5 ps; hold in func +13.7 ps at SS and +7.1 ps at FF; shift setup +925.7 ps at SS and +1,049.8 ps at FF, hold +22.9 ps at SS and +7.3 ps at FF | own flat timing on top_route_60 after the ECO's Vt mode (`build/checks_top60b`) |
| SLVT share of cells | at most 35% | 4.9% top, 9.2% bank | own SLVT check on top_route_60 and bank_route_10 |
| scan chains shifted | 40 | 40 of 40 on the final netlists, 44,239 flops | own scan check on top_final_3 and bank_route_8 |
| top static IR drop | 1.5% | passes | top_route_60 (top_full_8) |
| generator rail IR drop | 1.5% | 0.144% and 0.055% | own IR check on top_route_60 |
| Murphi models | no error | none at their sizes, with the cleared-way rule | `make model`, doc/model_check.rst |

Closed: the specification and interface (with the partners' obligations on invalidates and return
FIFO depth, and the cycles around resets, commands and bank hash changes), the review tables, both
Murphi models, the RTL of both levels with the generator's reset synchronizer, the testbench with
eleven runs, its mutant bars and coverage at both levels (in CI), the four-state reset check, the
scan chains of both levels, the bank's sign-off on bank_route_8 (SIGNOFF PASS), the hand-off views,
and our own checks for what the sign-off does not measure (scan shift, utilization, SLVT share,
keep-out, generator IR drop, flat insertion and skew, flat timing at both corners), each seen to
fail on a bad input.

Open, with each sign-off miss keyed by item in `signoff/pending`: the top is not signed off. On
top_route_60, setup in func at SS (-16.7 ps), the clock tree and port buffer of the synchronizer's
`ref_clk` flops, and slew (65 pins at SS) are open, as are two DRC rules (M6 maximum vertical width
and V7 enclosure, whose markers sit at the power grid's M5-to-M8 via stacks under the M8 straps), and the electrical ECO that repairs the first
three does not yet route. Flat timing misses 20.2 ps on 37 `fill_data` registers.
The bank's rebuild on this machine does not reproduce bank_route_9's Liberty views, so the bank's
rebuilt group stays open until the cause is found or the views are committed anew with a top built
on them, and the top is timed on bank_route_9's views while its GDS holds bank_route_10. The two-cycle
path into `cmd_addr` rests on its written argument: a testbench assertion of it ran and failed on a
bad decoder, but the sign-off's design check does not allow a bench to read inside the design. The
bank's view reads its `fill_data` inputs about 22 ps better than flat timing (top_route_60), which
only the electrical ECO's derate covers. Found by reading the RTL and not simulated: a bank hash
change never ends while a miss to a set whose every enabled way is retired holds a bank's queue,
since the drain waits for the queue to empty. The reference model's generator-reset check still
depends on the order of events when `cg_rst_n` rises exactly on a core clock edge, which the resets
run does not do. Release 1.0 is not made.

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
