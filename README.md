# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![top congestion](runs/top_route_3_congestion.png)

The top's congestion map after global routing, from run top_route_3 (the RTL with the return grant
register): use of each layer's tracks in 20 um tiles, pale blue under 25% to dark red over 100%,
with the eight banks hatched. M7 carries the wires that cross the banks. The bank's routed layout
(bank_route_4) is in runs/bank_route_4.png.

## Status

RTL freeze is declared at commit 5115781: `rtl/` and `macros/` have not changed since, and a later
RTL change needs a reason from a report, a review finding or a failing test. The freeze brings two
changes that the physical runs called for. The return grant is registered beside the arbiters, so
a hit takes 10 cycles, and a way that an open invalidate has cleared is kept from allocation until
its units acknowledge (doc/verification.rst, Reuse of an invalidated way). On this RTL the bench
passes at both levels, both Murphi models pass, coverage is above 99% at both levels and the
mutant bars are met (runs/bank_mutants_3.rst).

The bank on the frozen RTL is routed to GDS (bank_route_6), and its full sign-off run ends FAIL
with 24 groups passed: slew, load and IR drop are now met, while setup at SS (-13.5 ps), hold at FF
(-5.9 ps) and the clock tree's insertion stand open in `signoff/pending`. Its detailed route and
final stage were run by hand on the stage scripts, without the ECO, whose route did not converge,
so `make bank-gds` has not yet rebuilt that layout end to end. The top's first layout (top_final_1,
RTL before the freeze, bank_route_4's abstract) is routed to GDS with 7,592 router violations after
two rounds, and its full sign-off run (top_full_1) was still running at this commit: 14 groups had
passed, and structure, crossings, electrical and slack had failed. The top rebuilt on the frozen RTL
is through global route (top_route_3) with 127 overflowing edges and -167 ps of setup at SS on the
estimate. Nothing is signed off. The figures come from commits 101a99c to f0b8875 and the runs that
each row names.

| target | limit | measured | run |
| --- | --- | --- | --- |
| words per cycle, spread workload | at least 7.8 | 8.000 | bench `+test=workload`, runs/bank_mutants_3.rst |
| hit latency, uncontended | at most 10 cycles | 10 | bench `+test=latency`, runs/bank_mutants_3.rst |
| droop stall | at most 3 cycles | 3 (zero-delay RTL) | bench `+test=droop` |
| words per cycle, random hash | none | 4.673 and 4.586 | bench `+test=random` seeds 1 and 2 |
| mutants caught | 85% (control 70%) | bank 93.3% (95%), top 100% (95%) | bank_mutants_3 |
| line and branch coverage, bank | 90% | 99.73% and 99.13% | bank_mutants_3 |
| line and branch coverage, top | 90% | 99.82% and 99.32% (one reasoned exclusion) | bank_mutants_3 |
| bank cells synthesized | at most 1.5 x 48,000 | 22,569 | bank_route_6 |
| bank netlist against its RTL | proved equal | passes | bank_route_6 |
| bank cells as routed | plan 24,000 | 29,201 | bank_route_6 |
| bank WNS at SS, routed and extracted | 0 | -13.5 ps (open) | bank_route_6 |
| bank hold at FF, routed | 0 | -5.9 ps in both modes, one scan-in path (open) | bank_route_6 |
| bank utilization | 52% | 53.9% routed | own utilization check on bank_route_4 (top_final_1 record) |
| bank clock insertion and skew at SS | 220 ps and 40 ps | flops 175.8 to 250.5 ps (open) | bank_route_6 |
| bank static IR drop | 0.5% of the 2% | 0.37% and 0.30% | bank_route_6 |
| bank DRC, LVS, routing | clean | pass | bank_route_6 |
| bank slew and load | within the limits | met at every corner and mode | bank_route_6 |
| top cells synthesized | at most 1.5 x 36,000 | 27,955 | top_place_10 |
| top WNS at SS, placed / after the tree | better than -55 ps / 0 | +23.2 ps / +4.3 ps | top_place_10 / top_cts_4 |
| top WNS at SS, global-route estimate | 0 | -167 ps, bank 4's slot requests (open) | top_route_3 |
| top hold at FF, global-route estimate | 0 | -62.7 ps (open) | top_route_3 |
| top global-route overflow | none | 127 edges on M4 and M6 | top_route_3 |
| top router violations | none | 7,592 after two rounds (open) | top_final_1 |
| top WNS at SS and hold at FF, routed and extracted | 0 | -411.5 ps and -126.6 ps (open) | top_final_1, top_full_1 |
| trunk to the bank clock pins | 330 ps | about 347 ps at the tree, 509 ps to bank 4 on the route estimate | top_cts_4, top_route_3 |
| insertion from the generator pin, flat | at most 595 ps | 872.3 ps at SS, 678.1 ps at FF (open) | own clock check on top_final_1 |
| skew, flat | at most 100 ps | 313.6 ps at SS, 279.9 ps at FF (open) | own clock check on top_final_1 |
| scan chains shifted | 40 | 40 of 40 on the placed netlists | own scan check, top_place_8 |
| generator rail IR drop | 1.5% | 0.144% (grid as built) | own IR check, runs/own_checks_1.rst |
| Murphi models | no error | none at their sizes, with the cleared-way rule | `make model`, doc/model_check.rst |

Closed: the specification and interface, the review table, both Murphi models, the RTL of both
levels (frozen), the testbench with eleven runs and its mutant bars at both levels, coverage at
both levels, the four-state reset check, the top's scan chains, the bank's flow to GDS and its
full sign-off run with every miss in `signoff/pending`, and our own checks for what the sign-off does
not measure (scan shift, utilization, SLVT share, keep-out, generator IR drop, flat insertion and
skew, flat timing), each seen to fail on a bad input.

Open, with each sign-off miss in `signoff/pending`: the bank's setup and hold misses and its clock
tree's insertion, and a `make bank-gds` run that rebuilds bank_route_6 with a converging ECO; the
top's router violations, slews, setup and hold on its first layout and the rest of its sign-off
run; the top on the frozen RTL past global route, where bank 4's slot requests, the north spine's
delay and hold into the invalidate fan-out are open (runs/top_route_2.rst); the insertion and skew
limits at both levels, which the flat clock check on the first routed top misses widely; flat
timing on the routed top.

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
| `runs/` | the runs table (`runs/runs.csv`), a record of each run that decided something, and pictures |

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
| `make signoff` | both levels to GDS, the full sign-off of each, then our own checks (hours, outside CI) |
| `make check-scan-shift` and the other `check-*` targets | our own checks, on the final databases |

Set `build/` to a link into a cache folder before long runs; `make` rebuilds every result from the
committed files.
