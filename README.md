# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![top layout](runs/top_route_65.png)

The top's layout from run top_route_65 (routed without a marker; sign-off verdict below): the eight
bank partitions in grey, the top's own cells in blue and its wires on M3 (green), M4 (orange) and
M6 (purple), with the rails, straps and the M7 to M9 mesh left out or pale. The texture units'
crossbars fill the south strip, the L2 interface the north strip, and the clock generator sits in
the south-west corner. The congestion map of an earlier global route, without overflow, is in
runs/top_route_40_congestion.png.

## Status

RTL freeze is declared at commit 5115781. Since then the RTL has changed once: `cg_rst_n` now reaches
the clock generator through a two-stage reset synchronizer on `ref_clk` (commit 6f2a2e8), because the
generator's view times its `rst_n` against `ref_clk` (setup 250 ps, hold 80 ps) and the asynchronous
port went straight to it. The resets run releases `cg_rst_n` at 200 phases of a reference period,
and the generator model checks each release against the view; the run fails on the top without the
synchronizer and passes with it. On this RTL both benches pass, coverage is above 99% at both
levels (top lines 99.816% and branches 99.324%, bank 99.733% and 99.133%), and CI runs coverage
at both levels.

Both levels were built again from an empty folder on this machine by `make bank-gds bank-abstract`
and `make top-gds` (runs/top_route_65.rst). Every figure of the two layouts below comes from that
build.

The bank is signed off on bank_route_8: `signoff run signoff/l15_bank.toml --record` gives SIGNOFF
PASS with 27 groups (bank_full_8r, commit 0449927), and runs/signoff.csv holds that run's figures.
The committed Liberty and LEF views are bank_route_9's (runs/rebuild_2.rst). The bank of this build,
bank_route_11, gives SIGNOFF OPEN (the bank's sign-off run after `make handoff`, commit f5fa055): 29
groups pass, with setup +6.0 ps and hold +4.2 ps, and rebuilt stays open because its three Liberty
views differ from the committed ones by more than 1% in 731 to 929 entries, while its LEF is equal
and the port budgets, committed anew from this build, are equal. The three rows stand in
`signoff/pending`. The same flow from the same files gave bank_route_10 on another machine, which
differed from bank_route_9 in the same way; the stage at which such builds part was not found.

The top's layout is top_route_65, built by make on the bank's committed views with the flow of
commit aac6599. The tree stage puts a clock buffer, `ref_clk_sync_buffer`, between the `ref_clk`
port and the generator reset synchronizer's two flops; the grid stage cuts the grid's M5-to-M8 via
stacks to 8 rows, within the deck's M6 width; the global route's clock balance counts `core_clk`'s
leaves only. The detailed route ended with no violation after five iterations (1 h 18 min at 12
threads), and the ECO's Vt mode, with a setup margin of 5 ps, changed 123 cells and kept every wire:
setup +5.4 ps and hold +7.9 ps on the flow's own extraction.

A full sign-off run on it (top_full_9, at commit f5fa055) passes 28 groups, DRC, LVS, IR,
routing, slack, clocks, crossings and the function groups among them. The clock tree items in both modes and the port buffer item, which failed on
top_route_60 for the synchronizer's flops on the bare `ref_clk` port, pass, and their rows have left
`signoff/pending`, as have the setup row and the two DRC rows of the grid's via stacks (no marker
of M6.W.2 or V7.M7.EN.1 in the deck's 576 windows). Setup reads +5.4 ps and hold +7.9 ps. What is
left:

- electrical: slew, 53 pins over 320 ps at SS (worst `pin_buffer_1358/A`, 389.1 ps), 5 at TT and 1
  at FF in each mode, against 65, 9 and 3 pins up to 477.0 ps on top_route_60; open in
  `signoff/pending`. The flow repairs slew at global route only.
- levels: open, because the bank's own run is OPEN (its rebuilt views above).
- record: failed in top_full_9 because runs/signoff.csv held the figures of top_final_3. The same
  full run with `--record` (top_full_10, commit a49e786) wrote top_route_65's figures there and gives
  SIGNOFF OPEN: 28 groups pass, electrical (slew) and levels are open, and record is not compared.

Top IR drop is 1.269% on VDD and 1.258% on VSS (limit 1.5%), and 0.759% and 0.938% on the
generator's rails.

The electrical ECO (`flow/top/eco_electrical.tcl`) is outside the default chain and CI. It put the
synchronizer's clock buffer, slew and setup repair and the via-stack cut on a routed database, and
then routed again; it runs on a database of the flow at commit 533d2a8 (`make top-eco-electrical
TOP_ECO_ELECTRICAL=1`). No finished layout came from it (top_route_61 to top_route_64), and
top_route_65 needs none of it.

Our flat timing check times setup and hold at SS and FF in each mode, on the banks' own netlist and
extraction. On top_route_65 (build/checks_top65) seven of its eight checks pass and setup in func at
SS fails by 19.4 ps on 25 `fill_data` boundary registers, those listed in banks 0 and 3 (worst
`u_bank3/u_boundary.fill_data_q[46]`), a miss that stands in `signoff/pending` as our own row. On
top_route_60 the bank's view read those pins about 22 ps better than flat timing; that comparison
was not repeated on top_route_65. The generator's reset release meets the view's setup and hold at
every corner: setup 9,424.2, 9,524.0 and 9,579.7 ps and hold +161.6, +80.2 and +34.1 ps beyond the
view's 250 and 80 ps at SS, TT and FF (clock-interface report, build/checks_top65).

`make handoff` builds every hand-off view from the final databases, and `build/handoff` now holds
top_route_65 with bank_route_11. The integration notes (doc/integration.rst) carry top_route_65's
figures. CI runs its independent steps side by side: 11 steps passed on a clean clone in 508 s at
commit a5e99c3 and in 474 s at commit 7340dd7 (later commits change only the README). The figures below come from the commits and runs that each row names, up to
this commit.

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
| bank WNS at SS, routed and extracted | 0 | +7.3 ps (bank_route_9: +5.8 ps; bank_route_11: +6.0 ps) | bank_route_8 (bank_full_8r); bank_route_9 (rebuild_2); bank_route_11 (the bank's sign-off run after `make handoff`) |
| bank hold at FF, routed | 0 | +6.4 ps in both modes (bank_route_9: +6.0 ps; bank_route_11: +4.2 ps) | bank_route_8 (bank_full_8r); bank_route_9 (rebuild_2); bank_route_11 |
| bank utilization | 52% | 53.5% routed | own utilization check on bank_route_8 (`build/checks_top3`) and on bank_route_11 (`build/checks_top65`) |
| bank clock insertion and skew | 220 ps and 55 ps (re-derived share) | flops and SRAM pins 175.3 to 214.6 ps at SS; 51.0 ps at SS and 44.7 ps at FF from the earliest early arrival | bank_route_8 |
| bank static IR drop | 0.5% of the 2% | 0.45% and 0.36% | bank_route_8 (bank_full_8r) |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 groups, on bank_route_8; on bank_route_11, built from an empty folder, SIGNOFF OPEN: 29 groups pass and rebuilt is open for the three Liberty views (731 to 929 entries beyond 1% of bank_route_9's) | bank_route_8 (bank_full_8r, commit 0449927); bank_route_11 (commit f5fa055) |
| bank slew and load | within the limits | met at every corner and mode | bank_route_8 (bank_full_8r) |
| top cells synthesized | at most 1.5 x 36,000 | 27,955 | top_place_10 |
| top WNS at SS, placed / after the tree | better than -55 ps / 0 | -28.4 ps / -7.0 ps (open) | top_place_28 / top_cts_28 |
| top die area | at most 285,000 um2 | 283,931 um2, 790.080 x 359.370 um (2.199:1) | top_place_28 |
| top WNS at SS, global-route estimate | 0 | -41.7 ps after the stage's repair (closed after the detailed route by the Vt ECO); -37.8 ps on top_route_59 | top_route_65; top_route_59 |
| top hold at SS and FF, global-route estimate | 0 | +18.5 ps | top_route_65 |
| top register leaf means, global-route estimate | within the port skew | 629.3 to 685.0 ps without derates (56 ps) | top_route_30, top_route_40 |
| top global-route overflow | none | none | top_route_65 |
| top router violations | none | none after five iterations at 12 threads (1 h 18 min) | top_route_65 |
| top DRC | no class beyond a stock block's | passes: no marker beyond the 17 rules that stock blocks break too, in 576 of 2,880 windows; no M6.W.2 or V7.M7.EN.1 marker after the grid stage's via-stack cut | top_route_65 (top_full_9) |
| top LVS | no short or open | passes (the sign-off's trace of metal and vias to the cells' pins: 0 shorts, 0 of 61,238 nets open) | top_route_65 (top_full_9) |
| top WNS at SS and hold, routed and extracted | 0 | -81.6 ps before the ECO; after its Vt mode (123 cells, margin 5 ps) setup +5.4 ps and hold +7.9 ps, and every slack item passes at sign-off (setup +5.355 ps, hold +7.872 ps) | top_route_65 (the ECO's report; so_top_q65b and top_full_9) |
| top slew | 320 ps | 53 pins over at SS, worst 389.1 ps, 5 at TT and 1 at FF (open; top_route_60: 65 pins, 477.0 ps) | top_route_65 (top_full_9) |
| top port skew and clock-pin slew | 55.5 ps; 60 ps at TT | both pass in both modes (port skew 28.4 ps at SS, 33.1 ps at FF; clock-pin slew 43.5 ps at TT), and the clock tree passes in both modes with the synchronizer's clock buffer | top_route_65 (top_full_9) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 groups pass; electrical (slew) and levels (the bank's OPEN run) are open in `signoff/pending`; record wrote this layout's figures to runs/signoff.csv | top_route_65 (top_full_10 with `--record`, commit a49e786; top_full_9, commit f5fa055, the same but for record) |
| trunk to the bank clock pins | 350 ps (re-derived) | 343.8 to 347.6 ps on the trunk's own global route without derates, not yet routed in detail (open); 442.7 to 455.7 ps on the route of every net; 499.2 ps to bank 0 on top_route_5's route estimate | top_route_30's database; top_route_5 |
| insertion from the generator pin, flat | at most 595 ps | 547.4 ps at SS, 404.0 ps at FF (met) | own clock check on top_route_65 (`build/checks_top65`) |
| skew, flat | at most 100 ps | 84.4 ps at SS, 75.5 ps at FF (met) | own clock check on top_route_65 |
| flat timing across both levels | no negative slack in both modes at SS and FF | setup in func at SS -19.4 ps on 25 `fill_data` registers, those listed in banks 0 and 3 (open, own pending row); setup in func at FF +188.6 ps; hold in func +13.4 ps at SS and +4.2 ps at FF; shift setup +925.9 ps at SS and +1,049.9 ps at FF, hold +22.8 ps at SS and +7.1 ps at FF | own flat timing on top_route_65 (`build/checks_top65`) |
| SLVT share of cells | at most 35% | 3.8% top, 9.2% bank | own SLVT check on top_route_65 and bank_route_11 |
| scan chains shifted | 40 | 40 of 40 on the final netlists; the coverage check fails for the 2 flops of the generator reset synchronizer, which are on no chain (44,239 of 44,241 top flops; open, own pending row) | own scan check on top_route_65 and bank_route_11 (`build/checks_top65`) |
| top static IR drop | 1.5% | 1.269% VDD, 1.258% VSS | top_route_65 (top_full_9) |
| generator rail IR drop | 1.5% | 0.144% and 0.055% | own IR check on top_route_65 |
| Murphi models | no error | none at their sizes, with the cleared-way rule | `make model`, doc/model_check.rst |

Closed: the specification and interface (with the partners' obligations on invalidates and return
FIFO depth, and the cycles around resets, commands and bank hash changes), the review tables, both
Murphi models, the RTL of both levels with the generator's reset synchronizer, the testbench with
eleven runs, its mutant bars and coverage at both levels (in CI), the four-state reset check, the
scan chains of both levels, the bank's sign-off on bank_route_8 (SIGNOFF PASS), the hand-off views,
the synchronizer's clock buffer and the release into `u_clkgen/rst_n` on the routed top, and our own
checks for what the sign-off does not measure (scan shift, utilization, SLVT share, keep-out,
generator IR drop, flat insertion and skew, flat timing at both corners), each seen to fail on a bad
input.

Open, with each sign-off miss keyed by item in `signoff/pending`: the top is not signed off. On
top_route_65, slew (53 pins at SS, worst 389.1 ps) is open, and levels stays open while the bank's
own run is OPEN. The flow repairs slew at global route only; the electrical ECO that repairs it on
the routed database gave no finished layout. Flat timing misses 19.4 ps on 25 `fill_data`
registers, and the scan coverage check fails for the generator reset synchronizer's two flops, which
are on no chain (both our own pending rows). The bank's rebuild on this machine does not reproduce
bank_route_9's Liberty views, so the bank's rebuilt group stays open until the cause is found or the
views are committed anew with a top built on them, and the top is timed on bank_route_9's views while
its GDS holds bank_route_11. The two-cycle path into `cmd_addr` rests on its written argument: a
testbench assertion of it ran and failed on a bad decoder, but the sign-off's design check does not
allow a bench to read inside the design. On top_route_60 the bank's view read its `fill_data` inputs
about 22 ps better than flat timing, a comparison not repeated on top_route_65. Found by reading the
RTL and not simulated: a bank hash change never ends while a miss to a set whose every enabled way is
retired holds a bank's queue, since the drain waits for the queue to empty. The reference model's
generator-reset check still depends on the order of events when `cg_rst_n` rises exactly on a core
clock edge, which the resets run does not do. Release 1.0 is not made.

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
| `make top-global-route`, `make top-route`, `make top-extract`, `make top-eco` | the top's global route, detailed route, extraction and ECO one stage at a time; the ECO repairs setup by Vt changes that keep every wire, with a margin of 5 ps (with `TOP_ECO=repair` it also repairs slew and hold and routes the changed nets); the detailed route and the ECO run at `TOP_ROUTE_THREADS` (12), the other stages at `TOP_THREADS` (4) |
| `make top-eco-electrical TOP_ECO_ELECTRICAL=1` | outside the default chain and CI: the electrical ECO on the Vt ECO's database (the synchronizer's clock buffer, slew repair, setup repair by Vt, hold repair, the via-stack cut, and a new detailed route of every signal net at `TOP_ECO_ELECTRICAL_THREADS`, 12); it runs on a database of the flow at commit 533d2a8, where the tree and grid stages do not yet make the buffer and the cut, and gave no finished layout (top_route_61 to top_route_64) |
| `make bank-layout-image`, `make top-layout-image`, `make top-congestion-image` | pictures of a final GDS and of the top's congestion map after global routing |
| `make signoff` | both levels to GDS, the bump file's check against the grid, the hand-off views, the full sign-off of each, then our own checks (hours, outside CI) |
| `make handoff` | the hand-off views from both levels' final databases into `build/handoff`: merged top GDS, netlists, SPEF at SS, TT and FF, SDC by mode, the bank's LEF, Liberty and port budgets, the generator's views; `make handoff-commit-views` copies the committed ones into place |
| `make clock-interface-report` | the generator pins, resets (the route from `cg_rst_n` into the generator's reset synchronizer, and the setup and hold of its release into `u_clkgen/rst_n`), `link_clk`'s phase and port slacks of a final top, one corner a session, for doc/integration.rst |
| `make check-scan-shift` and the other `check-*` targets | our own checks, on the final databases |

Set `build/` to a link into a cache folder before long runs; `make` rebuilds every result from the
committed files.
