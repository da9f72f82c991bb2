# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![top congestion](runs/top_route_1_congestion.png)

The top's congestion map after global routing, from run top_route_1: use of each layer's tracks in
20 um tiles, pale blue under 25% to dark red over 100%, with the eight banks hatched. M7 carries the
wires that cross the banks. The bank's routed layout (bank_route_4) is in runs/bank_route_4.png and
the placed top in runs/top_place_8.png.

## Status

Both levels are placed. The bank is routed to GDS and its full sign-off run (bank_route_4) ends
OPEN: 24 groups pass, and IR drop, slew, a shift-mode hold miss of 3.5 ps and the record stand in
`signoff/pending`. The top was rebuilt on that bank's abstract with a crossing buffer for every bank
pin that talks across a bank row, and it is through global route with 349 overflowing edges on
M2, M4 and M6 (top_route_1). Its detailed route was started on that database, and its GDS and
sign-off run are not done yet. The top's
worst paths are the return grant's one-cycle round trip through the top, about -300 ps at SS on the
global-route estimate, which needs a register in the loop. Nothing is signed off. The figures come
from commits 101a99c (RTL, unchanged since) to 8fd571c and the runs that each row names.

| target | limit | measured | run |
| --- | --- | --- | --- |
| words per cycle, spread workload | at least 7.8 | 8.000 | bench `+test=workload` |
| hit latency, uncontended | at most 10 cycles | 9 | bench `+test=latency` |
| droop stall | at most 3 cycles | 3 (zero-delay RTL) | bench `+test=droop` |
| words per cycle, random hash | none | 4.924 and 4.799 | bench `+test=random` seeds 1 and 2 |
| mutants caught | 85% (control 70%) | bank 96.7% (85%), top 100% (90%) | bank_mutants_2, bank_route_4 (full sign-off) |
| line and branch coverage, bank | 90% | passes in the full sign-off | bank_route_4 |
| line and branch coverage, top | 90% | 99.63% and 99.09% (99.81% and 99.32% with the one exclusion) | sign-off coverage group alone, doc/verification.rst |
| bank cells synthesized | at most 1.5 x 48,000 | 22,564 | bank_route_4 |
| bank netlist against its RTL | proved equal | passes | bank_route_4 |
| bank cells as routed | plan 24,000 | 29,250 (4,551 hold buffers) | bank_route_4 |
| bank WNS at SS, routed and extracted | 0 | +3.2 ps | bank_route_4 |
| bank hold at FF, routed | 0 | func met, shift -3.5 ps (open) | bank_route_4 |
| bank utilization | 52% | 54.2% routed | bank_route_1 |
| bank clock insertion and skew at SS | 220 ps and 40 ps | 223.5 to 276.9 ps, 53 ps (open) | bank_route_4 |
| bank static IR drop | 0.5% of the 2% | 0.89% (open) | bank_route_4 |
| bank DRC, LVS, routing | clean | pass | bank_route_4 |
| top cells synthesized | at most 1.5 x 36,000 | 27,917 | top_place_9 |
| top WNS at SS, placed / after the tree | better than -55 ps / 0 | -23.8 ps / -19.5 ps | top_place_9 / top_cts_2 |
| top WNS at SS, global-route estimate | 0 | -394 ps, return grant loop (open) | top_route_1 |
| top global-route overflow | none | 349 edges on M2, M4, M6 | top_route_1 |
| trunk to the bank clock pins | 330 ps | 345 to 351 ps | top_cts_2 |
| insertion from the generator pin | at most 595 ps | about 614 ps to the top's flops, 650 to the banks' (open) | top_cts_1, bank_route_1 |
| scan chains shifted | 40 | 40 of 40 on the placed netlists | own scan check, top_place_8 |
| generator rail IR drop | 1.5% | 0.144% (grid as built) | own IR check, runs/own_checks_1.rst |
| Murphi models | no error | none at their sizes | `make model` |

Closed: the specification and interface, the review table, both Murphi models, the RTL of both
levels at full size, the testbench with eleven runs and its mutant bars at both levels, coverage
at both levels, the four-state reset check, the top's scan chains, the bank's flow to GDS and its
full sign-off run with every miss in `signoff/pending`, and our own checks for what the sign-off does
not measure (scan shift, utilization, SLVT share, keep-out, generator IR drop, flat insertion and
skew, flat timing), each seen to fail on a bad input.

Open, with each sign-off miss in `signoff/pending`: the bank's IR drop at the sharer SRAM, 11 slew
pins, the shift-mode hold miss and its clock tree's insertion and skew (a second pass that cures
the IR drop and the hold miss but has more slew pins is kept on the branch `bank-route-5`, not
signed off); the top's detailed route, GDS and full sign-off run; the return grant's round trip
through the top, which needs a register in the loop and so an RTL change at both levels; the
insertion limit at both levels; flat timing and the clock checks on routed databases; a bank
fault that a coverage build of random seeds 38 and 103 shows, where an invalidated way is filled
again before its units have acknowledged the invalidate (doc/verification.rst, Known failure). RTL
freeze is not declared, since the return grant loop and that fault call for RTL changes. A grant
register beside the arbiters, which takes the loop over two cycles and brings hit latency to 10, is
on the branch `return-grant-stage` with its bench and mutant runs, not yet built.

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
