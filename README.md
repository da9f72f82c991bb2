# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![top layout](runs/top_final_2.png)

The top's layout on the frozen RTL, from run top_final_2: the eight bank partitions (bank_route_7's
GDS) in two rows, the top's own logic in the strips and channels, and the clock generator in the
south-west corner. The congestion map of the next layout at global route is in runs/top_route_5_congestion.png.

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

The top on the frozen RTL is routed to GDS (top_final_2, flow of commit 5234b65): two detailed-route
rounds left 6,936 violations, and extracted setup is -173.3 ps at SS and hold -49.3 ps at FF. Its
full sign-off run top_full_4 (with bank_route_7's views, GDS and report) ran every group: 22 pass,
and routing (6,590 markers), drc (1,753 markers in the 532 windows drawn), LVS (445 shorts), IR drop
(14.6% and 28.9%), slack, clocks and electrical stand open in `signoff/pending`. Its record item
failed, since that run was made without `--record`, and a run with it (top_full_5) was killed for
memory (runs/top_final_2.rst). The top is not signed off.

The next layout (top_route_5, `build/l15_top_r3d`) carries the fixes that top_final_2 called for: a
south strip a quarter taller, M2 and M3 held back at global route, a bank grid halo of 0.5 um so
that the core's straps reach the rails beside the banks (the cause of the IR drop), repeaters on the
clock spines, the repair of `miss_entry[2]`'s constant net and a repeated split of long leaf clock
wires. At global route it has 44 overflowing edges, setup -135.6 ps and hold -34.6 ps, and two
detailed-route rounds left 2,451 markers against top_final_2's 6,936. The top's ECO stage now
repairs slew, setup and hold on extracted wires and routes the changed nets with the remaining
markers, as the bank's does. It was started on top_route_5 with bank_route_8's views, where the
extracted layout reads -112.4 ps of setup at SS and -32.7 ps of hold at FF before the repair, and
had not finished at this commit. The figures come from commits 5234b65 to this one and the runs
that each row names.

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
| bank utilization | 52% | 53.5% routed | own utilization check on bank_route_8 (`build/checks_top2r8`) |
| bank clock insertion and skew at SS | 220 ps and 40 ps | flops and SRAM pins 175.3 to 214.6 ps, late spread 39.3 ps; 51.0 ps from the earliest early arrival (open) | bank_route_8 |
| bank static IR drop | 0.5% of the 2% | 0.45% and 0.36% | bank_route_8 (bank_full_8r) |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 groups | bank_route_8 (bank_full_8r, commit 0449927) |
| bank slew and load | within the limits | met at every corner and mode | bank_route_8 (bank_full_8r) |
| top cells synthesized | at most 1.5 x 36,000 | 27,955 | top_place_10 |
| top WNS at SS, placed / after the tree | better than -55 ps / 0 | +23.2 ps / +4.3 ps | top_place_10 / top_cts_4 |
| top WNS at SS, global-route estimate | 0 | -135.6 ps on the next layout, bank 0's miss valid into the first L2 buffer (open) | top_route_5 |
| top hold at FF, global-route estimate | 0 | -34.6 ps (open) | top_route_5 |
| top global-route overflow | none | 44 edges on the next layout (open) | top_route_5 |
| top router violations | none | 6,936 after two rounds, 6,590 in sign-off's count (open); 2,451 after two rounds on the next layout | top_final_2 (top_full_4), top_route_5 |
| top DRC | no class beyond a stock block's | 1,753 markers in 19 rules, in 532 windows (open) | top_final_2 (top_full_4) |
| top LVS | no short or open | 445 shorts (open) | top_final_2 (top_full_4) |
| top WNS at SS and hold at FF, routed and extracted | 0 | -173.3 ps and -49.3 ps (open) | top_final_2 (top_full_4) |
| trunk to the bank clock pins | 330 ps | 499.2 ps to bank 0 on the route estimate, of which the feed to the common point takes 290 ps (open) | top_route_5 |
| insertion from the generator pin, flat | at most 595 ps | 729.9 ps at SS (open), 551.8 ps at FF | own clock check on top_final_2 |
| skew, flat | at most 100 ps | 229.2 ps at SS, 197.7 ps at FF (open) | own clock check on top_final_2 |
| flat timing across both levels | no negative slack | setup -173.3 ps at SS, hold -49.3 ps (func) and -37.9 ps (shift) at FF (open); shift setup +832.2 ps | own flat timing on top_final_2 |
| SLVT share of cells | at most 35% | 1.7% top, 9.2% bank | own SLVT check on top_final_2 and bank_route_8 |
| scan chains shifted | 40 | 40 of 40 on the final netlists, 44,239 flops | own scan check on top_final_2 and bank_route_7 |
| top static IR drop | 1.5% | VDD 14.6%, VSS 28.9% on the rails beside the banks (open) | top_final_2 (top_full_4) |
| generator rail IR drop | 1.5% | 0.144% and 0.055% | own IR check on top_final_2 |
| Murphi models | no error | none at their sizes, with the cleared-way rule | `make model`, doc/model_check.rst |

Closed: the specification and interface, the review table, both Murphi models, the RTL of both
levels (frozen), the testbench with eleven runs and its mutant bars at both levels, coverage at
both levels, the four-state reset check, the top's scan chains, the bank's sign-off (SIGNOFF PASS)
and its ECO through make, and our own checks for what the sign-off does not measure (scan shift,
utilization, SLVT share, keep-out, generator IR drop, flat insertion and skew, flat timing), each
seen to fail on a bad input.

Open, with each sign-off miss in `signoff/pending`: the bank's clock tree against its 220 ps and
40 ps share, and a rebuild of the bank from a clean checkout; the top's router violations, DRC,
slews, setup and hold, IR drop, port skew and LVS shorts on top_final_2; the next layout
(top_route_5) through the ECO, the final stage and a sign-off; the trunk's latency
against its 330 ps budget, and with it the insertion and skew limits, which the flat clock check on
top_final_2 misses at SS; flat setup and hold on the routed top. In top_route_5's global route the
router took the double-width rule off the north spine to relieve congestion, which the plan does
not allow.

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
| `make top-global-route`, `make top-route`, `make top-eco` | the top's global route, detailed route and ECO (extraction, and with `TOP_ECO=repair` a repair round) one stage at a time |
| `make bank-layout-image`, `make top-layout-image`, `make top-congestion-image` | pictures of a final GDS and of the top's congestion map after global routing |
| `make signoff` | both levels to GDS, the bump file's check against the grid, the full sign-off of each, then our own checks (hours, outside CI) |
| `make check-scan-shift` and the other `check-*` targets | our own checks, on the final databases |

Set `build/` to a link into a cache folder before long runs; `make` rebuilds every result from the
committed files.
