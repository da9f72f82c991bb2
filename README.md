# Kuchipudi-L15

Kuchipudi-L15 is the L1.5 texture cache of one GPU shader array: 128 KB in eight address-hashed
banks, inclusive, with sharer-tracked invalidation, serving eight texture units on its south edge and
the L2 over one link on its north edge. It is built in ASAP7 at 900 MHz. Each bank is a hardened
partition (`l15_bank`, placed eight times, six SRAMs each); the top level (`l15_top`) holds the
crossbars, the invalidate fan-out, the L2 interface, the command decoder and the clock generator
`clkgen`.

![placed bank](runs/bank_place_3.png)

The placed bank partition, 176.7 x 125.3 um, from run bank_place_3: the four data SRAMs along the
north edge, the tag SRAM in the west channel and the sharer SRAM in the south-east corner.

## Status

This is the first pass, through placement. Nothing is routed yet and nothing is signed off. Figures
come from the bench and sign-off runs of commit e120262 and later, as each row names.

| target | limit | measured | run |
| --- | --- | --- | --- |
| words per cycle, spread workload | at least 7.8 | 8.000 | bench `+test=workload` |
| hit latency, uncontended | at most 10 cycles | 9 | bench `+test=latency` |
| droop stall | at most 3 cycles | 3 (zero-delay RTL) | bench `+test=droop` |
| words per cycle, random hash | none | 4.924 and 4.799 | bench `+test=random` seeds 1 and 2 |
| bank cells as placed | plan 24,000, ceiling 48,000 | 22,568 | bank_place_3 |
| bank WNS at SS, placed | better than -55 ps | -5.2 ps | bank_place_3 |
| bank utilization | 52% | 51.5% | bank_place_3 |
| bank SLVT share | at most 35% | 6.6% | bank_place_2 |
| top own cells as placed | plan 18,000, ceiling 36,000 | 39,328 (over) | top_place_5 |
| top WNS at SS, placed | better than -55 ps | -246 ps (open), TNS -1.6 ns | top_place_5 |
| global-route overflow | 0 | 0 (bank), 0 (top) | bank_place_3, top_place_5 |
| mutants caught | bars of the sign-off | top passed; bank 24 of 30 (bar 26, open) | top_mutants_1, CI |
| Murphi models | no error | none at their sizes | `make model` |

Closed in this pass: the specification and interface, the review table, both Murphi models, the RTL of
both levels at full size, the testbench with eleven runs, the four-state reset check, the bank flow
through placement with its checks.

Open: the top's timing at placement (its worst paths are now the scan inputs into the banks'
scan pins, timed in the functional mode, and an open-invalidate count path whose fix is in the RTL
but not yet placed), the top's cell count, which is over its ceiling, the bank's mutant score (see
`signoff/pending`), and everything after placement: clock
trees, routing, GDS, full sign-off, flat timing and the own checks of insertion, skew, IR drop and
keep-out. `signoff/pending` lists each open sign-off item with its reason.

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
| `make ci` | the test command, about 26 minutes on this machine: bench and mutants at both levels, the four-state check, the bank flow through global placement with its constraint, macro and supply checks, the floorplan and scan check of the placed bank, the bank abstract, top synthesis and the early sign-off of both levels |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make bank-place`, `make top-place` | a level through placement; each stage is keyed on the content of its inputs |

Set `build/` to a link into a cache folder before long runs; `make` rebuilds every result from the
committed files.
