# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![top layout](runs/top_final_3.png)

The top's layout on the frozen RTL, from run top_final_3: the eight bank partitions (bank_route_8's
GDS) in two rows, the top's own logic in the strips and channels, and the clock generator in the
south-west corner. The congestion map of this layout at global route is in runs/top_route_5_congestion.png.

## Status

RTL freeze is declared at commit 5115781: `rtl/` and `macros/` have not changed since, and a later
RTL change needs a reason from a report, a review finding or a failing test. The freeze brings two
changes that the physical runs called for. The return grant is registered beside the arbiters, so
a hit takes 10 cycles, and a way that an open invalidate has cleared is kept from allocation until
its units acknowledge (doc/verification.rst, Reuse of an invalidated way). On this RTL the bench
passes at both levels, both Murphi models pass, coverage is above 99% at both levels and the
mutant bars are met (runs/bank_mutants_3.rst).

The bank is signed off: `signoff run signoff/l15_bank.toml --record` gives SIGNOFF PASS with 27
groups on bank_route_8 (bank_full_8r, commit 0449927), and runs/signoff.csv holds that run's
figures. bank_route_8 rebuilt bank_route_7's tree so that it meets the bank's own clock target on
the extracted layout: flops and SRAM clock pins are clocked at 175.3 to 214.6 ps at SS, within
220 ps, and the late arrivals spread 39.3 ps, within 40. Counted from the earliest early arrival,
as our flat clock check counts skew, the spread is 51.0 ps at SS, so the pending row stays. Its
abstract's LEF is byte for byte bank_route_7's. Make built it from bank_route_7's placed database
through the tree, routing, ECO, final layout and abstract. A rebuild from a clean checkout has not
been run.

The top on the frozen RTL is routed to GDS and has had a full sign-off run with `--record`
(top_final_3, kept in `build/l15_top_r3d_noeco`, runs/top_final_3.rst). Its layout carries the fixes that
top_final_2 called for: a south strip a quarter taller, M2 and M3 held back at global route, a bank
grid halo of 0.5 um so that the core's straps reach the rails beside the banks, repeaters on the
clock spines, the repair of `miss_entry[2]`'s constant net and a repeated split of long leaf clock
wires. Two detailed-route rounds left 2,451 markers (top_route_5). `signoff run
signoff/l15_top.toml --record` on it with bank_route_8's views, GDS and report (top_full_6, from
commit 2b61daf's tree) ran every group: 22 pass, the record item wrote runs/signoff.csv, and
routing (2,087 markers and 319 shorts), drc (1,324 markers in 569 windows), LVS (114 shorts), IR drop
(1.794% and 1.706% against 1.5%), slack (setup -97.0 ps at SS, hold -32.7 ps at FF), clocks (port
skew 86.0 ps) and electrical (175 slew pins) stand open in `signoff/pending`. The top is not signed
off. That layout had no ECO repair: the ECO's first run wrote the routed database back unchanged (a
variable clash with the SDC, fixed at 2b61daf). Its full repair then sent 2,636 nets back to the
router, whose first round left 12,332 markers, and was stopped. The ECO's new Vt mode repairs setup
by Vt changes alone and keeps every wire. On the same layout it brings setup to -3.8 ps at SS
(289 cells changed) in a sign-off run limited to slack, electrical, LVS and clocks (top_vt_1), while
hold (-32.7 ps at FF), slew (171 pins) and LVS (114 shorts) stay as they were. Hold repair belongs
before detailed routing, at global route, in the next layout. The figures come from commits 2b61daf
to this one, or from the earlier commits and runs that each row names.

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
| bank clock insertion and skew at SS | 220 ps and 40 ps | flops and SRAM pins 175.3 to 214.6 ps, late spread 39.3 ps; 51.0 ps from the earliest early arrival (open) | bank_route_8 |
| bank static IR drop | 0.5% of the 2% | 0.45% and 0.36% | bank_route_8 (bank_full_8r) |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 groups | bank_route_8 (bank_full_8r, commit 0449927) |
| bank slew and load | within the limits | met at every corner and mode | bank_route_8 (bank_full_8r) |
| top cells synthesized | at most 1.5 x 36,000 | 27,955 | top_place_10 |
| top WNS at SS, placed / after the tree | better than -55 ps / 0 | +23.2 ps / +4.3 ps | top_place_10 / top_cts_4 |
| top WNS at SS, global-route estimate | 0 | -135.6 ps on the next layout, bank 0's miss valid into the first L2 buffer (open) | top_route_5 |
| top hold at FF, global-route estimate | 0 | -34.6 ps (open) | top_route_5 |
| top global-route overflow | none | 44 edges on the next layout (open) | top_route_5 |
| top router violations | none | 2,451 after two rounds; in sign-off's count 2,087 markers and 319 shorts (open) | top_route_5, top_final_3 (top_full_6) |
| top DRC | no class beyond a stock block's | 1,324 markers in 19 rules, in 569 windows (open) | top_final_3 (top_full_6) |
| top LVS | no short or open | 114 shorts, one of them VDD to VSS (open) | top_final_3 (top_full_6) |
| top WNS at SS and hold at FF, routed and extracted | 0 | -97.0 ps and -32.7 ps without the ECO (open); -3.8 ps and -32.7 ps after the ECO's Vt mode (open) | top_final_3 (top_full_6; `--only` run top_vt_1) |
| top slew at SS | 320 ps | 175 pins over, worst 498.8 ps (open) | top_final_3 (top_full_6) |
| top port skew at SS | 55.5 ps | 86.0 ps (open) | top_final_3 (top_full_6) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 groups pass, 7 open in `signoff/pending`, figures recorded | top_final_3 (top_full_6, commit 2b61daf) |
| trunk to the bank clock pins | 330 ps | 499.2 ps to bank 0 on the route estimate, of which the feed to the common point takes 290 ps (open) | top_route_5 |
| insertion from the generator pin, flat | at most 595 ps | 752.0 ps at SS (open), 555.3 ps at FF | own clock check on top_final_3 (`build/checks_top3`) |
| skew, flat | at most 100 ps | 200.8 ps at SS, 149.5 ps at FF (open) | own clock check on top_final_3 |
| flat timing across both levels | no negative slack | setup -97.0 ps at SS, hold -37.4 ps (func) and -32.7 ps (shift) at FF (open); shift setup +832.3 ps | own flat timing on top_final_3 without the ECO |
| SLVT share of cells | at most 35% | 1.8% top, 9.2% bank | own SLVT check on top_final_3 and bank_route_8 |
| scan chains shifted | 40 | 40 of 40 on the final netlists, 44,239 flops | own scan check on top_final_3 and bank_route_8 |
| top static IR drop | 1.5% | VDD 1.794%, VSS 1.706% at leaf clock buffers in the centre channel (open) | top_final_3 (top_full_6) |
| generator rail IR drop | 1.5% | 0.144% and 0.055% | own IR check on top_final_3 |
| Murphi models | no error | none at their sizes, with the cleared-way rule | `make model`, doc/model_check.rst |

Closed: the specification and interface, the review table, both Murphi models, the RTL of both
levels (frozen), the testbench with eleven runs and its mutant bars at both levels, coverage at
both levels, the four-state reset check, the scan chains of both levels, the bank's sign-off
(SIGNOFF PASS) and its ECO through make, a full sign-off run of the top with its figures recorded,
and our own checks for what the sign-off does not measure (scan shift, utilization, SLVT share,
keep-out, generator IR drop, flat insertion and skew, flat timing), each seen to fail on a bad input.

Open, with each sign-off miss in `signoff/pending`: the bank's skew counted from its earliest early
arrival, and a rebuild of either level from a clean checkout (`make signoff` has not been run end
to end); on the top, the router's remaining markers in the middle of both strips with the DRC
markers and LVS shorts they bring, setup (-3.8 ps after the Vt ECO) and hold (-32.7 ps at FF), 175
slew pins, port skew, clock-pin slew, and IR drop just over its limit; the trunk's latency against
its 330 ps budget, and with it the flat insertion and skew limits, which the flat clock check
misses at SS; flat setup and hold. In top_route_5's global route the router took the double-width
rule off the north spine to relieve congestion, which the plan does not allow. The Vt ECO's layout
(`build/l15_top_r3d`) has had only the limited sign-off run, not a full one.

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
| `make ci` | the test command, about 26 minutes on this machine: bench and mutants at both levels, the four-state check, the bank flow through global placement with its constraint, macro and supply checks, the floorplan and scan check of the placed bank, an abstract of the placed bank, top synthesis and the early sign-off of both levels |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make bank-gds`, `make top-gds` | a level to its final database, netlist, SPEF and GDS; each stage is keyed on the content of its inputs |
| `make top-global-route`, `make top-route`, `make top-extract`, `make top-eco` | the top's global route, detailed route, extraction and ECO one stage at a time; the ECO repairs setup by Vt changes that keep every wire, and with `TOP_ECO=repair` it also repairs slew and hold and routes the changed nets |
| `make bank-layout-image`, `make top-layout-image`, `make top-congestion-image` | pictures of a final GDS and of the top's congestion map after global routing |
| `make signoff` | both levels to GDS, the bump file's check against the grid, the full sign-off of each, then our own checks (hours, outside CI) |
| `make check-scan-shift` and the other `check-*` targets | our own checks, on the final databases |

Set `build/` to a link into a cache folder before long runs; `make` rebuilds every result from the
committed files.
