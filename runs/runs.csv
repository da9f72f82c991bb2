run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
bank_synth_1,l15_bank,synth,,,,,,10287.5,21188,"first synthesis, FILL_ENTRIES 4; area includes the six SRAMs (7250 um2)"
bank_place_1,l15_bank,place,-0.276,-128.738,,0,,11055.9,22902,"stock synthesis script; tag ECC and fill-buffer CAM paths 275 ps short; scan_en unbuffered"
bank_place_2,l15_bank,place,-0.004,-0.006,,0,,11008.4,22028,"synthesis without adder map and Yosys ABC, LVT first; scan_en free in the flow"
bank_fill_entries_3,l15_bank,place,0.050,0.000,,0,,10563.5,19205,"FILL_ENTRIES 3 in a scratch build; 25397 cells with a trial tree and hold repair"
bank_hold_trial_4,l15_bank,cts trial,,,0.000,,,11454.4,26798,"FILL_ENTRIES 4, stock tree (184 ps skew) and hold repair at FF, scratch script: 1160 clock and 3422 hold buffers"
top_synth_1,l15_top,synth,,,,,,188787.8,27278,"first synthesis on the stand-in bank abstract; area includes eight banks (184320 um2) and the generator"
top_fp_1,l15_top,floorplan,,,,,,,,"outline 762.240 x 346.680 um (2.199:1) from a 180 x 128 um stand-in bank; grid with the generator's own domain"
top_early_1,l15_top,early,,,,,,,,"signoff --early on the synthesized netlist: PARTIAL, lock/exceptions/constrained/sdc passed"
top_place_1,l15_top,place,-0.1727,-3.5113,,0,,190803,39378,"stand-in bank; ICG clock pins left at 0 ps latency by the estimate; global route without overflow"
top_place_2,l15_top,place,-0.2224,-27.536,,0,,191138,38622,"new RTL; l2_cmd_data into the miss buffers' head compare unregistered (-222 ps); early PARTIAL with taps passed"
top_place_3,l15_top,place,-0.2850,-50.983,,0,,,38635,"droop and lock loads moved beside the generator; test controls freed through the run; 28 slew faults left"
top_place_4,l15_top,place,-0.2336,-28.663,,0,,191146,38648,"stand-in bank; test controls held for timing; l2_cmd_data into the miss buffers' head compare still worst; 20 slew faults, lock pin 15.9 fF"
bank_place_3,l15_bank,place,-0.005,-0.009,,0,,11065.1,22568,"outline 176.74 x 125.28 um (1.411:1) solved for a 2.2:1 top; tag SRAM in the west channel; early PARTIAL, 5 groups passed"
top_place_5,l15_top,place,-0.2464,-1.612,,0,,183816,39328,"1.4:1 bank abstract; command and invalidate ports restructured; scan_in into bank scan pins worst; open_count into invalidate bus -98.7 ps fixed in RTL after the run; 336 slew faults on bank ret_data nets"
top_place_6,l15_top,place,-0.0675,-0.7785,,,,,,"top scan chains 32 to 39 stitched; scan_in cut from functional timing; l2_cmd_data into the miss counts through three half adders worst; 393 slew faults on bank pin nets; stopped in the congestion route"
top_place_7,l15_top,place,-0.0843,-0.3305,,,,185366,,"bank pin buffers (4168), no adder map; miss hold fan-out worst; 140 slew faults; stopped in the congestion route"
top_place_8,l15_top,place,0.000,0.000,,,,184910,,"miss-hold copies and registered credits in the RTL, pin buffers on the right edge; 4 slew faults; 27994 cells synthesized"
bank_route_1,l15_bank,final,0.0019,0.000,-0.0002,0,11482,11701,30111,"SLVT tree, each SRAM on a buffer of its own; 5117 hold buffers; ECO wrote its database after extraction and lost the router's patches (21859 router markers); 90 slew pins over at SS; IR 0.89%; SIGNOFF FAIL, 19 groups passed"
bank_route_2,l15_bank,global route,-0.0644,-0.512,0.0020,0,,,,"25% slew and 20% load margins at global-route repair; stopped at the -20 ps floor; margins taken out again"
bank_route_3,l15_bank,final,0.0019,0.000,-0.0002,0,2,11701,30111,"eco and final again on bank_route_1's route.odb with the routed database written before extraction; routing and LVS pass, DRC 2 (M5.S.1 at the clock pin); other checks not rerun"
top_cts_1,l15_top,cts,-0.0332,-0.105,0.0149,,,186179,,"own trunk (bank pins 347 to 353 ps at SS) and one register tree; 7251 hold buffers; route stopped at the bank's clock pin (no access point)"
top_fp_2,l15_top,place,-0.0222,-0.0335,,303258 (M3),,,,"trial: soft blockages over the column channels; overflow worse, M7 under 1% used; change taken out"
bank_route_4,l15_bank,final,0.0032,0.000,-0.0026,0,0,11539,29250,"clock pin at M5 width, synthesis with -nofsm; rtl, structure, routing, drc, lvs and clocks pass; 11 slew pins, shift hold -3.5 ps, IR 0.89%"
top_place_9,l15_top,place,-0.0238,-0.1085,,363113 (M3 279565),,185386,,"rebuilt on bank_route_4's abstract; 4293 pin buffers and 1194 crossing buffers; M7 over the banks unused, since the global router takes away the layer above a macro's top obstruction (runs/top_place_9.rst)"
top_cts_2,l15_top,cts,-0.0195,-0.0195,0.0146,,,186063,,"own trunk and register tree on top_place_9; bank pins at 345 to 351 ps at SS; 7483 hold buffers"
top_route_1,l15_top,global route,-0.3942,-42.049,-0.1485,349,,,,"banks on their routing view for the global router; 10% adjustment, ten rounds, no repair; M7 9.3% used; return grant loop worst (u_bank4/ret_grant[5]); 21 pin buffers removed by placement's timing repair"
top_place_10,l15_top,place,0.0232,0.000,,,,185353,,"RTL with the return grant register; buffer removal off, 4246 pin buffers and 1217 crossing buffers kept; 6 slew pins on bank_miss_entry[2]; 27955 cells synthesized"
top_cts_3,l15_top,cts,0.0046,0.000,0.0149,,,185955,,"own trunk and register tree on top_place_10; bank pins about 347 ps at SS; 6369 hold buffers"
top_route_2,l15_top,global route,-0.2753,-72.882,-0.1454,375,,,,"return loop gone; worst are texture inputs and outputs against the reference register u_clock.droop_sample, whose leaf wire has 648 ps of slew on the estimate; M4 373, M6 2"
top_cts_4,l15_top,cts,0.0043,0.000,0.0145,,,185979,,"as top_cts_3 with a buffer midway on each register-tree clock wire over 100 um (117)"
top_route_3,l15_top,global route,-0.1670,-24.729,-0.0627,127,,,,"SDC read again on the estimate; worst are bank 4's slot requests into the return arbiters (bank pin at 509 ps, clock-to-output 405 ps); M4 32, M6 95"
bank_route_6,l15_bank,final,-0.0135,-0.0303,-0.0059,0,0,11518,29201,"RTL 5115781; core held at bank_route_4 outline; test_mode free in the flow; clock root beside the pin, leaves of 30 in 30 um, early leaves delayed; route stage stopped at its floor (-20.2 ps), detailed route and final run by hand without the ECO, whose route had not converged; slews, IR, clocks pass; flops 175.8 to 250.5 ps at SS; SIGNOFF FAIL, 24 groups passed"
top_final_1,l15_top,final,-0.4115,-57.409,-0.1266,,7592,,,"top_route_1 (RTL 1e3f131) through two detailed-route rounds (3 h 12 min), extraction and GDS; return loop and 468 slew pins; full sign-off top_full_1 started"
top_route_4,l15_top,global route,-0.1295,-10.551,-0.0655,48,,,,"r3c: south strip a quarter taller (die 781.4 x 355.3), bank grid halo 0.5 um, spine repeaters, M2 and M3 held back at 0.5 and 0.3; worst is the droop register's late leaf into u_bank7/droop_warn; without the M2 and M3 setting 633 edges and -191.7 ps (r3); with channel adjustments too 1,459 edges (r3b, dropped)"
bank_route_7,l15_bank,final,0.0060,0.000,0.0052,0,0,11519,29212,"bank_route_6's route.odb through make; ECO reads the SPEF before the SDC, setup by Vt swaps that keep their wires, no leaf work; 34 Vt swaps and 11 buffers, 20 nets rerouted clean in 4 iterations; LEF unchanged; flops 175.7 to 250.2 ps at SS; SIGNOFF FAIL, 26 groups passed, slack failing only on three pending rows that were met; with those rows out, SIGNOFF PASS (27 passed, bank_full_7r, --record)"
top_final_2,l15_top,final,-0.1733,-23.756,-0.0493,,6936,,,"top_route_3 (frozen RTL, flow 5234b65) through two detailed-route rounds (3 h 8 min), extraction and GDS with bank_route_7 merged; 197 slew pins (bank_miss_entry[2]); flat insertion 729.9 ps and skew 229.2 ps at SS; sign-off top_full_2 killed for memory; top_full_4 ran every group (22 passed; open routing 6,590 markers, drc 1,753 markers in 532 windows, lvs, ir, slack, clocks, electrical; record failed without --record)"
top_route_5,l15_top,global route,-0.1356,-9.903,-0.0346,44,,,,"r3d: top_route_4 r3c with miss_entry[2] repaired at placement and leaf clock wires split to 100 um (210 splits, 5,031 hold buffers); worst is bank 0 miss valid into the first L2 buffer match; the global route took the double-width rule off the north spine"
top_route_5,l15_top,detailed route,,,,,2451,,,"r3d through two detailed-route rounds (3 h 29 min, 8 threads): 20,970 then 2,451 markers (top_final_2: 27,860 and 6,936), 974 on M2, no antenna violation; ECO, final and sign-off not run"
bank_route_8,l15_bank,final,0.0073,0.000,0.0064,0,0,11529,28160,"bank_route_7's placement; tree: the gates' feed routed round way 1's south end, gate buffers and one delay buffer taken out, early leaves in up to three passes at 30 ps; ECO with leaf work (3 leaves split, 104 nets rerouted clean); LEF unchanged; flops and SRAM pins 175.3 to 214.6 ps at SS (late spread 39.3, skew early to late 51.0); all 27 groups pass; with --record SIGNOFF PASS l15_bank, 27 passed (bank_full_8r)"
top_final_3,l15_top,final,-0.0970,-10.039,-0.0327,,2451,,51149,"top_route_5 (r3d) without an ECO repair (the first ECO run copied the routed database: a variable clash with the SDC) to fill, extraction and GDS with bank_route_8 merged; TNS from the ECO's report before repair; full sign-off with --record (top_full_6, 2b61daf, 1 h 56 min): 22 passed; open routing 2,087 markers and 319 shorts, drc 1,324 markers in 569 windows, lvs 114 shorts, ir 1.794% and 1.706%, slack, clocks (port skew 86.0 ps), electrical (175 pins); flat insertion 752.0 ps and skew 200.8 ps at SS"
top_final_3,l15_top,eco,,,,,12332,,,"the full ECO repair (88 slew buffers, 281 resized, 1,276 hold buffers; setup +0.005 ps and hold +5.0 ps on wire-load estimates for the new nets) sent 2,636 nets to the router; its first round took 81 min and left 12,332 markers; stopped"
top_final_3_vt,l15_top,final,-0.0038,-0.004,-0.0327,,2451,,51149,"top_final_3 with the ECO's Vt mode (131195a): 289 Vt changes applied to the routed database with every wire kept; sign-off limited to slack, electrical, lvs and clocks (top_vt_1, --only): setup -3.8 ps at SS on one endpoint, output setup met, hold -32.7 ps at FF, 171 slew pins, 114 LVS shorts"
top_cts_5,l15_top,cts,,,,,,,,"top_route_5's placement; trunk feed in three 153 um stages, SLVT mux, twelve register trees with roots on the half spines; bank pins 379.1 to 392.8 ps and registers 524 to 661 ps on the estimate with derates; delay buffers sized at 22 ps took 27"
top_cts_6,l15_top,cts,,,,,,,,"each clock gate's registers a group of their own: gated registers 50 ps after the ungated of the same tree; gate roots of their own stopped the tree builder on the dont_touch trunk (ODB-0373)"
top_cts_7,l15_top,cts,,,,,,,,"branch buffers beside every tap, south strip cut in eight trees; bank pins 376.9 to 378.2 ps with derates; north strip trees 60 to 90 ps late"
top_cts_8,l15_top,cts,0.0052,0.000,0.0150,,,,,"north strip fed from the north half spines' buffer inputs; bank pins 359.1 to 363.5 ps without derates, 41 of 63 register groups within 12 ps of the target; 3,663 hold buffers; its global route (top_route_7) routed the trunk alone first"
top_place_11,l15_top,global place,,,,,,,,"return columns in fences under their unit spans: inclusive regions ignored by the placer (0 to 240 of 1,050 cells inside), exclusive regions stalled at 36 to 87% overflow after 1,090 iterations; stopped"
top_place_12,l15_top,place,-0.0195,-0.117,,,,187814,,"return columns moved into boxes under their unit spans after global placement: 14,390 repair buffers, wire 2.93 m against 1.91, south strip M2 and M4 mean 49.6% and 51.1%; dropped"
top_place_13,l15_top,place,0.0152,0.000,,,,185472,,"target density 0.35 against 0.55: south strip worst M2 and M4 tiles 84.7% and 79.1% against 99.6% and 82.2%, north strip 64.3% and 78.5% against 71.8% and 79.9%"
top_cts_9,l15_top,cts,0.0052,0.000,-0.0137,,,,,"top_place_13 with a pair of buffers at every split and the target from the bank registers' mean (175.1 ps): bank pins 341.7 to 346.1 ps without derates, registers 468.7 to 580.4 ps, 53 of 69 groups within 12 ps of 519.0 ps; 295 hold buffers"
top_route_6,l15_top,global route,,,,,,,,"top_cts_5's tree routed with every net at once and clock layers M6 and M7: the north spine lost its rule to congestion again (GRT-0273); stopped in its congestion rounds after 65 min"
top_route_7,l15_top,global route,-0.3246,-41.962,-0.0334,83,,,,"top_cts_8's tree; the trunk routed alone first on M6 and M7 (26 nets, rules kept), then every net in 34 min: 83 overflowing edges (M6 66, M7 9, M4 6, M2 2), the north spine's rule taken off again in the congestion rounds and restored from the trunk's own guides; repair with the incremental route open made no progress in 17 min; stopped before repair"
top_route_8,l15_top,global route,-0.1802,-26.803,-0.0588,259,,,,"top_place_13 and top_cts_9; trunk alone on M6 and M7, then every net in 1 h 23 min: 259 overflowing edges (M6 201, M4 33, M2 16, M7 9), most in the centre channel at x = 300 to 400 um; 20 nets' rules taken off in the congestion rounds; figures before the stage's repair, which was running when recorded"
top_route_8b,l15_top,global route,-0.4159,,-0.1112,557,,,,"top_route_8 with the trunk at the default rule in the route of every net: 1 h 14 min, 557 overflowing edges (M2 331, M6 185, M4 30, M7 11); dropped"
top_place_14,l15_top,place,0.0134,0.000,,,,185476,,"top_place_13's global placement; a repair cell over a bank moved to the bank's nearer long edge before legalization: 2,444 cells moved"
top_cts_10,l15_top,cts,0.0051,0.000,-0.0088,,,,,"top_place_14 with the tree of top_cts_9; centre channel cell area at x = 325 to 400 um 16 to 20% against 13 to 15%"
top_route_9,l15_top,global route,-0.2272,-23.953,-0.0670,246,,,,"top_cts_10: 246 overflowing edges (M6 191, M4 25, M2 17, M7 13) in a stripe at x = 305 to 310 um across the centre channel; bank 5's return data on the placer's kept buffers without pin or crossing buffers; repair stalled in the router (ensureWireParasitic, updateDirtyRoutes); stopped"
top_place_15,l15_top,place,0.0132,0.000,,,,185501,,"outer-edge rule and column channels closed to placement until the tree; stopped after placement once the kept buffers were found"
top_place_16,l15_top,place,-0.0892,-0.225,,,,185476,,"outer-edge rule on top_place_13's global placement; stopped after placement once the kept buffers were found"
top_place_17,l15_top,place,-0.0682,-0.704,,,,186760,,"placer's timing-driven rounds keep no buffers (-keep_resize_below_overflow 0) and outer-edge rule: 4,516 pin and 1,791 crossing buffers, 16,177 repair buffers"
top_cts_11,l15_top,cts,-0.0528,-0.520,0.0150,,,,,"top_place_17 with the tree of top_cts_9: bank pins 342.1 to 346.2 ps, target 519.2 ps; worst path from the reset register"
top_route_10,l15_top,global route,-0.2076,-33.408,-0.0551,47,,,,"top_cts_11: route of every net in 7 min 55 s, 47 overflowing edges (M6 38, M7 9) beside bank 1's miss pins; repair to -201.7 ps with 869 hold buffers, then the incremental route found congestion (GRT-0116) and the stage stopped"
top_place_18,l15_top,place,-0.0708,-1.632,,,,186860,,"top_place_17 with the column channels closed to placement until the tree: centre channel at bank 1's pins 38% against 27%"
top_cts_12,l15_top,cts,-0.1007,-3.272,0.0149,,,,,"top_place_18's tree"
top_route_10b,l15_top,global route,-0.3237,-50.168,-0.0530,62,,,,"top_cts_12: 62 overflowing edges (M6 53, M7 9) in 15 min 11 s; stopped in its repair; column channels stay open"
top_route_11,l15_top,global route,-0.2132,-11.060,-0.0073,0,,,,"top_cts_11 with the register and gate trees' upper nets free to use M4 and M5 in the route of every net and 30 congestion rounds: no overflow in 4 min 18 s, none after the repair's incremental route; 2,148 hold buffers; setup from the reset register's 35-buffer chain; detailed route started as a probe: its first iteration left 21,339 violations in 1 h 29 min at eight threads, stopped in the second"
top_place_19,l15_top,place,,,,,,,,"top_place_17's global placement with repair_design -buffer_gain 4.0: RSZ-0149 (deprecated) and EST-0104 (inconsistent parasitics state); failed"
top_place_20,l15_top,place,-0.0742,-0.933,,,,,,"a buffer for each group of the reset nets' loads (17 group buffers): the reset's inverter sat in the north strip, 300 um from its register, so the reset went north and back south; stopped after placement"
top_place_21,l15_top,place,-0.0505,,,,,,,"the reset's inverters moved to its register before grouping, 16 group buffers: reset paths off the worst list at placement; miss buffer 2's read pointer into the L2 request address worst"
top_cts_13,l15_top,cts,-0.0518,,-0.0623,,,,,"top_place_21's tree; hold repair stopped early (RSZ-0064, 225 buffers) on the invalidate entries' scan inputs"
top_route_12,l15_top,global route,-0.1244,-3.894,-0.0144,0,,,,"top_cts_13: no overflow in 3 min 53 s; after repair -124.4 ps (L2 command bit 63 into miss buffer 1's read pointer) and hold -14.4 ps, 2,187 hold buffers; reset's worst -90.6 ps"
top_place_22,l15_top,place,-0.0562,,,,,187159,,"variant: a buffer for each group of the loads of every net with at least 8 loads over more than 300 um (735 nets, 1,692 buffers); not kept"
top_cts_14,l15_top,cts,-0.0520,,-0.0625,,,,,"top_place_22's tree; hold repair stopped early as in top_cts_13 (222 buffers)"
top_route_13,l15_top,global route,-0.1291,-3.250,-0.0143,0,,,,"top_cts_14: no overflow in 4 min 30 s; after repair -129.1 ps, the L2 command into the miss buffers' counters still worst; not kept"
top_place_23,l15_top,place,-0.0660,,,,,,,"variant: a buffer for each group of the loads of every net with at least 4 loads over more than 250 um (1,083 nets, 2,096 buffers); not kept"
top_route_14,l15_top,global route,-0.1418,-4.638,-0.0026,0,,,,"top_place_23's tree and route: no overflow; after repair -141.8 ps, L2 command bit 63 into miss buffer 1's read pointer; not kept"
top_place_24,l15_top,place,-0.0291,-0.779,,,,,,"the L2 interface, the command decoder and the gates that drive only them (5,453 cells) fenced into the north strip's upper 10 um for every stage; the reset register at the die's centre, its own inverters kept out of the groups"
top_cts_15,l15_top,cts,-0.0638,,0.0150,,,,,"top_place_24's tree; hold met with 3,842 buffers"
top_route_15,l15_top,global route,,,,,,,,"top_cts_15: the route of every net did not converge (GRT-0273 on a north-strip tree net after 30 extra rounds, 30 more begun); stopped"
top_cts_16,l15_top,cts,-0.0638,,0.0150,,,,,"top_cts_15 with a buffer beside each clock gate whose loads lie over 20 um away; none made (insert_buffer finds no pin whose name has an escaped bracket), every figure as top_cts_15"
top_place_25,l15_top,place,-0.0532,-1.476,,,,,,"variant of top_place_24: BUFx12f LVT bank output pin and crossing buffers, no buffer below BUFx8 in the first electrical repair; not kept"
top_cts_17,l15_top,cts,-0.1139,,0.0150,,,,,"top_place_25's tree; route top_route_17 stopped in its extra rounds like top_route_15"
top_place_26,l15_top,place,-0.0009,-0.002,,,,,,"the L2 fence over the strip's full height, for the global placement only (released before the repair)"
top_cts_18,l15_top,cts,0.0052,,-0.2123,,,,,"top_place_26's tree; hold repair stopped early (RSZ-0064, 113 buffers) at a cloned clock gate with 42 registers and no tree, behind a gate root clone 417 ps of wire away"
top_route_18,l15_top,global route,-0.0132,,,21,,,,"top_cts_18: 21 overflowing edges after 42 min (north strip, x = 286 and 307 um); the repair ended at -13.2 ps; stopped in the incremental route after it"
top_place_27,l15_top,place,-0.0009,-0.002,,,,,,"top_place_26 with the bank pin, crossing and reset buffers dont_touch and buffer removal allowed; the tree stage failed (RSZ-3009, top_cts_19); not kept"
top_cts_20,l15_top,cts,0.0052,,-0.0893,,,,,"top_place_26 with gate root clones moved beside their originals, BUFx8 under a gate with more than 8 registers per 40 um square, gate buffers and clock splits made in the database"
top_route_19,l15_top,global route,-0.0023,,,9,,,,"top_cts_20: 9 overflowing edges after 41 min; the repair ended at -2.3 ps; stopped in the incremental route after it"
top_place_28,l15_top,place,-0.0284,-0.028,,,,,283931,"top_cts_20's flow on a 20 um north strip: die 790.080 x 359.370 um"
top_cts_21,l15_top,cts,-0.0136,,-0.0972,,,,,"top_place_28's tree; hold repair stopped early (105 buffers)"
top_route_20,l15_top,global route,-0.0872,-2.288,-0.0688,0,,,,"top_cts_21: no overflow in 3 min 4 s; repair ended at -51.8 ps; after the incremental route -87.2 ps, L2 command bit 62 into the hold copies (registers 100 ps before the mean arrival that the input budget counts from); hold repair inserted none"
top_route_21,l15_top,global route,-0.0920,-3.024,0.0032,0,,,,"top_route_20's stage with setup margin 10 ps, every endpoint, 100 passes: worse; 1,298 hold buffers, hold met; not kept"
top_route_12,l15_top,detailed route,,,,,8294,,,"probe at eight threads, stopped at 40% of its first iteration (8,294 violations) to free the machine for top_place_28"
top_cts_22,l15_top,cts,-0.0136,,,,,,,"top_place_28's tree without the tree stage's hold repair"
top_route_22,l15_top,global route,-0.0790,-2.934,-0.1484,0,,,,"top_cts_22: no overflow; hold -148.4 ps with 229 hold buffers; not kept"
top_cts_23,l15_top,cts,-0.0094,,-0.1324,,,,,"top_place_28's tree with its wires estimated on M4 to M7 instead of M6 and M7; hold repair stopped early (12 buffers)"
top_route_23,l15_top,global route,-0.0758,-3.904,-0.1954,0,,,,"top_cts_23: no overflow; hold -195.4 ps with one hold buffer; not kept"
top_route_20,l15_top,detailed route,,,,,22624,,,"probe at eight threads on top_route_20's database: first iteration 1 h 35 min, 22,624 violations, peak 22.5 GB; stopped at 10% of the second"
top_route_24,l15_top,global route,-0.0810,-2.280,0.0053,0,,,,"top_cts_21 with the route balance (204 delay buffers): leaf means 611.3-863.4 to 635.1-863.4 ps; tree-stage hold buffers on the L2 command's path; 1,706 hold buffers"
top_cts_24,l15_top,cts,-0.0039,,-0.0403,,,,,"clock gates local to their registers' regions (44 moved, 20 copies), but the copies had no clock"
top_route_25,l15_top,global route,-0.0671,-1.478,-0.0477,0,,,,"top_cts_24: not valid, the gate copies and their registers had no clock (3,024 delay buffers on those leaves)"
top_cts_25,l15_top,cts,-0.0026,,-0.0513,,,,,"copies clocked; tree-stage hold repair with a setup margin of 100 ps (100 buffers)"
top_route_26,l15_top,global route,-0.0753,-3.872,-0.0998,0,,,,"top_cts_25 with the route balance: leaf means 637.0-716.8 ps; hold left at u_command.opcode[3] (7 buffers)"
top_route_27,l15_top,global route,-0.0662,-3.205,-0.0149,0,,,,"top_cts_25 with hold pads and the roots' delay removal: 40 pads, 17 endpoints left"
top_cts_26,l15_top,cts,-0.0076,,-0.0390,,,,,"as top_cts_25 with the north roots placed beside their feeds; the tree builder moved them"
top_route_28,l15_top,global route,-0.0790,-2.371,0.0143,0,,,,"top_cts_26: leaf means 629.6-681.6 ps; hold met; tree-stage hold buffers on the L2 command's path (112 ps)"
top_cts_27,l15_top,cts,-0.0070,,-0.0411,,,,,"as top_cts_26 with the tree-stage hold repair at a setup margin of 250 ps (83 buffers)"
top_route_29,l15_top,global route,-0.0701,-2.630,-0.0085,0,,,,"top_cts_27: not kept"
top_cts_28,l15_top,cts,-0.0070,,-0.0716,,,,,"as top_cts_26 without the tree-stage hold repair"
top_route_30,l15_top,global route,-0.0484,-0.832,0.0055,0,,,,"top_cts_28: hold repaired on the route (137 buffers, 926 pads); L2 command into the miss buffers worst"
top_cts_29,l15_top,cts,0.0009,,-0.0843,,,,,"as top_cts_28 with a BUFx12f beside the trunk driver of each of the 21 roots that the tree builder had moved 21.6 to 141.4 um"
top_route_31,l15_top,global route,-0.0664,-1.917,0.0006,0,,,,"top_cts_29: leaf means 613.1-699.5 ps, wider than top_route_30's; not kept"
top_route_32,l15_top,global route,-0.0484,-0.832,0.0055,0,,,,"top_route_30's stage again on top_cts_28 with the pads made in the database (commit 0b6b6ef): the same figures"
top_place_29,l15_top,place,-0.0205,-0.020,,,,,,"floorplan with the L2 command ports in the middle of the link (x = 357 to 423 um); not kept"
top_cts_30,l15_top,cts,0.0058,,-0.0978,,,,,"top_place_29's tree with top_cts_28's flow"
top_route_33,l15_top,global route,-0.0416,-2.149,-0.0112,0,,,,"top_cts_30: command argument into bank 3 worst; TNS and hold worse than top_route_30; not kept"
top_route_34,l15_top,route,,,,,20955,,,"detailed route of top_route_30 at 8 threads: 20,955 violations after the first iteration (1 h 34 min); stopped in the second for top_route_38"
top_route_35,l15_top,global route,-0.0419,-0.699,0.0055,0,,,,"top_cts_28 with a setup repair after the hold pads"
top_route_36,l15_top,global route,-0.0366,-0.370,0.0119,0,,,,"as top_route_35 with a second repair on the repaired route's estimate"
top_route_37,l15_top,global route,-0.0206,-0.090,0.0153,0,,,,"as top_route_36 with the repair buffer chains on the 300 worst paths taken out first (407 buffers)"
top_route_38,l15_top,route,,,,,,,,"detailed route of top_route_37 at 8 threads: 11,197 violations at half of the first iteration (51 min); stopped for top_route_41"
top_route_39,l15_top,global route,-0.0225,-0.116,0.0153,0,,,,"as top_route_37 with a third repair: no gain; not kept"
top_route_40,l15_top,global route,-0.0160,-0.097,0.0144,0,,,,"as top_route_37 with the slew repair first after the chain removal: 87 hold buffers and 27 pads against 15 and 930; committed"
top_route_42,l15_top,global route,-0.0691,-0.581,0.0152,0,,,,"as top_route_40 with the chains taken out again in the second repair; not kept"
top_route_43,l15_top,global route,-0.0255,-0.114,0.0152,0,,,,"as top_route_42 with a third repair; not kept"
top_route_44,l15_top,global route,-0.0225,-0.087,0.0055,0,,,,"as top_route_40 with the repaired nets' placement estimate on M2 and M3; 920 pads; not kept"
top_route_41,l15_top,route,,,,,20705,,,"detailed route of top_route_40 at 8 threads: 20,705 violations after the first iteration (1 h 26 min); stopped by the end of its session in the second iteration"
top_route_45,l15_top,final,-0.0173,-0.042,-0.0152,,0,,,"top_route_40 routed to the router's end at 8 threads: 20,705, 3,175, 2,083, 122, 35 and 0 violations in six iterations (3 h 38 min, 23.5 GB), no antenna repair; ECO Vt mode: setup -97.7 ps (TNS -3.28 ns) to -17.3 ps with 134 Vt changes, hold -15.2 ps, 86 slew pins over; own checks: flat insertion 522.9 ps and skew 92.4 ps at SS (pass), flat setup -23.3 ps and hold -4.1 ps (fail)"
top_route_47,l15_top,global route,-0.0718,-2.163,0.0152,0,,,,"as top_route_40 with the M2 to M7 capacitance raised by a fifth for the stage's estimates (the long nets' extracted capacitance on top_route_45 is 12% over the estimate at the median, 53% at p90): -257.5 ps before the repair; not kept"
top_route_46,l15_top,eco,,,,,,,,"the ECO's repair mode on top_route_45's route at 4 threads: 122 slew buffers, 118 Vt changes, 17 hold buffers, 275 nets to route again; killed once by the memory limit beside the sign-off, then stopped in the router's first iteration (whole die, under a tenth after 25 min); no result"
top_route_48,l15_top,global route,-0.0691,-1.481,-0.0084,0,,,,"tree stage: feed every 110 um, clock nets of buffers over 50 um given a level, loads over 50 um from their driver buffered (north feeds too); global route with hold margin 30 ps and slew margin 35%: clock pins over 60 ps on the estimate 189 to 82, but the north trees 70 to 96 ps late; not kept"
top_route_49,l15_top,eco,-0.0172,-0.022,-0.0152,,,,,"the ECO's Vt mode on top_route_45's route with the scan flops' Vt free: -17.2 ps against -17.3; not kept"
top_route_50,l15_top,global route,-0.0512,-0.856,0.0286,0,,,,"from the floorplan: L2 request and command pins in the middle of the span, the tree passes refined (feeds left alone, eight loads at least), M7 capacitance x1.4 on the estimate, hold margin 30 ps: 817 hold buffers and 1,159 pads, twelve on l2_fill_id[5], worst path; not kept"
bank_route_9,l15_bank,final,0.0058,,0.0060,,,,,"the bank from an empty folder under a plain environment at two threads (rebuild_2), SRAM taps in name order; sign-off without hand-off views (so_bank_1): 28 groups pass, rebuilt fails for the missing views; LEF equal to the committed, Liberty views committed from this build"
top_route_51,l15_top,global route,-0.0507,-0.358,0.0233,0,,,,"as top_route_50 with the fill's control in the middle of the L2 span, hold to 15 ps by the resizer and pads to 30 ps where setup allows (4,933 pads): tree passes did not converge (chains of one-load buffers, centre_1 tree 416 to 676 ps); committed at 42c30cc, whose rebuild_2 top stopped at the resizer's buffer cap (RSZ-0060)"
top_route_52,l15_top,cts,,,,,,,,"tree passes: one-load segments to 100 um, a mostly-far driver moved to its loads: 133 buffers, converged; centre_1 tree still 439 to 647 ps (lane 4 arbiter in column channel 2 on the centre tree)"
top_route_53,l15_top,global route,,,,,,,,"column-channel registers join the nearer strip's tree: 66 buffers in two passes, widest tree 82.2 ps (north_1); global route stopped at the resizer's buffer cap (RSZ-0060, 3,326 hold buffers)"
top_route_54,l15_top,global route,-0.0755,-0.502,0.0177,0,,,,"as top_route_53 with the hold buffer cap at a tenth: 3,848 hold buffers, 4,997 pads; worst u_command.argument[12] into bank 3 through twelve BUFx3 of the slew repair (margin 35%); committed with the slew margin back at 20%"
top_route_55,l15_top,global route,-0.0206,-0.151,0.0196,0,,,,"rebuild_2's top at 9cd3226 from an empty folder on bank_route_9: tree passes 65 buffers, widest tree 81.5 ps; 1,035 slew buffers, 4,584 hold pads; worst the command's arguments into banks 3 and 2 and the L2 request path; 53 clock pins over 60 ps on the estimate (26 of them the trunk's); detailed route started under make signoff"
top_route_56,l15_top,global route,,,,,,,,"as top_route_55 on top_route_53's tree with repair_design -buffer_gain 4: 8,009 buffers in 32,136 nets and -149.8 ps after the first repair; stopped"
top_route_57,l15_top,global route,-0.0624,-0.287,0.0184,0,,,,"as top_route_55's flow on top_route_51's placement with each group's first delay buffer midway to its driver: the north feeds' delay buffers at 50 um, the gate roots still 147 and 164 um from their feeds; 22 clock pins off the trunk over 60 ps on the estimate; not kept"
top_route_58,l15_top,global route,-0.0449,-0.519,0.0063,1,,,,"the top with the generator's reset synchronizer (6f2a2e8) from an empty folder on the bank's committed views: release path into u_clkgen/rst_n +39.0 ps of hold at FF after seven hold buffers; worst the command's argument into bank 3's cmd_addr (capture 180 ps before launch) and the L2 request path; one tile over capacity"
top_route_59,l15_top,global route,-0.0378,-0.519,-0.0003,2,,,,"as top_route_58 with two cycles for setup into the banks' cmd_addr (SDC section Bank command address): the command paths leave the list, worst the miss buffers' read pointers into the L2 request registers; two tiles over capacity by one track; detailed route started under make top-eco"
bank_route_10,l15_bank,final,0.0059,,0.0061,,,,,"the bank from an empty folder on a new machine at two threads (rebuild_3), bank_route_9's flow: sign-off so_bank_2 passes 29 groups, rebuilt fails: LEF equal to the committed, Liberty views 468 to 649 entries beyond 1% of bank_route_9's (arcs up to 6.6 ps, pin capacitance up to 3.5%), budget file not yet built"
top_route_60,l15_top,final,-0.0167,-0.017,0.0110,,0,,,"top_route_59 routed at 8 threads: 21,623, 2,629, 1,814, 90, 9, 8, 6, 6 and 0 violations (2 h 24 min, 28.1 GB); extracted -90.8 ps (TNS -2.59 ns), after the Vt ECO (96 cells) -16.7 ps on two L2 endpoints and hold +11.0 ps; partial sign-off top_p1 (8ca86aa, no drc): 17 groups pass, slack, clocks (ref_clk drives the synchronizer with no tree), electrical (65 slew pins at SS, ref_clk port unbuffered) open; flat setup func SS -471.0 ps (two cycles not seen), -20.2 ps on 37 fill_data endpoints of banks 0 and 3 once applied through the hierarchical pins (checks_top60b); runs/top_route_60.rst"
top_route_61,l15_top,eco,0.0022,0.000,0.0057,,412,,,"the electrical ECO (flow/top/eco_electrical.tcl, ccd1cf3) on top_route_60: ref_clk_sync_buffer, 197 slew buffers, setup repaired to +2.2 ps with a late derate of 1.10 on the 4,712 cells into the banks' fill_data, 3 hold buffers, 403 nets to route again (figures on the route's SPEF before the route); the route stopped once on DRT-1231 and restarted, then stayed at 400 to 414 markers from its fifth to its twentieth iteration, where the memory killer ended it at 28.7 GB beside a sign-off run; not kept, the stage left out of the default chain"
top_full_8,l15_top,signoff,-0.0167,-0.017,,,,,,"sign-off of top_route_60 at e5ae948 (pending keyed by item), stopped during drc: 27 groups ended, slack (setup/func/SS), clocks (tree in both modes) and electrical (slew, port_buffers) open, the rest pass; then at 71e1a21 so_top_rest8 (bench, routing, mutants pass; goals 3 of 4, die area only with size) and so_top_drc8 (M6.W.2 724 and V7.M7.EN.1 231 markers in 576 of 2,880 windows, the deck row renamed by rule)"
top_route_62,l15_top,eco,0.0022,0.000,0.0057,,350,,,"the electrical ECO at 6c8b66d's flow on top_route_60 after the Vt ECO, with the grid edit (1,789 M5-to-M8 stacks to 8 rows, their M6 fill cut to 600 nm; a probe of the edit alone: M6.W.2 419 -> 0 and V7.M7.EN.1 139 -> 0 in 150 DRC windows, IR 1.27% as before): 97 slew buffers, setup +2.2 ps with the fill_data derate, 3 hold buffers (figures on the route's SPEF before the route); the route of 215 nets stopped once on DRT-1231, then stayed at 340 to 351 markers from its fifth to its 24th iteration, 278 of the 350 left M1/M2 spacing at clock pins; not used; runs/top_route_62.rst"
top_route_63,l15_top,final,-0.2698,-6.507,0.0079,,0,,,"top_route_62's ECO with every signal net routed again on the stored guides (501198a, 12 threads): 20,951 to 0 violations in seven iterations, 1 h 7 min; so_top_q63: clock tree and port buffer items pass, slew 138 pins at SS up to 1.18 ns and setup -269.8 ps on 69 endpoints, from slew buffers whose nets had no parasitics in the ECO (read from the extraction alone); not used; runs/top_route_63.rst"
top_route_64,l15_top,eco,-0.0167,,0.0071,,,,,"the electrical ECO at 533d2a8 on top_route_60 after the Vt ECO: placement estimate under the extraction, 391 slew buffers on 332 nets (margin 15%), setup by Vt alone (111 cells) left u_bank1/miss_valid into match_q at -16.7 ps, 9 hold buffers, the grid edit, every signal net routed again (figures of the ECO's log before the route); the session ended during the route and the build folder was lost with the machine; runs/top_route_64.rst"
bank_route_11,l15_bank,final,0.0060,,0.0042,,,,,"both levels from an empty folder on a new machine (make bank-gds bank-abstract at two threads, 14:57 to 16:38): 38 hold buffers in its ECO round; its sign-off after make handoff: SIGNOFF OPEN, 29 groups pass, rebuilt open for the three Liberty views (929, 838 and 731 entries beyond 1% of bank_route_9's), LEF and budgets equal; runs/top_route_65.rst"
top_route_65,l15_top,final,0.0054,0.000,0.0079,0,0,,,"from an empty folder with the flow of aac6599 (clock buffer of the synchronizer in the tree stage, via-stack cut in the grid stage, core_clk-only route balance, route at 12 threads, Vt ECO with a 5 ps margin, 123 cells): global route -41.7 ps / +18.5 ps, no overflow; route 20,518 to 0 violations in five iterations, 1 h 18 min; before the ECO -81.6 ps; top_full_9: 28 groups pass (drc, lvs, ir 1.269%/1.258%, slack, clocks among them), slew open (53 pins at SS up to 389.1 ps), levels open (bank OPEN), record failed on top_final_3's recorded figures; runs/top_route_65.rst"
top_full_10,l15_top,signoff,0.0054,,0.0079,,0,,,"full sign-off of top_route_65 with --record at a49e786 (-j 14, 42 min): SIGNOFF OPEN, 28 groups pass; electrical (slew, 53 pins at SS up to 389.1 ps) and levels (the bank's OPEN run) open; record wrote runs/signoff.csv (die 283,931 um2, setup +5.355 ps, hold +7.872 ps)"
