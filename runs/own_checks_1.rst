======================================================
own_checks_1: the own checks on the placed databases
======================================================

The targets that the ``signoff`` command does not measure have scripts of their own under
``scripts/``, run by the make targets of ``scripts/checks.mk``. Each script prints one PASS or FAIL
line per item with its figure and exits non-zero on a FAIL or when it cannot run.

==================== =============================== ================================================
target               script                          reads
==================== =============================== ================================================
check-scan-shift     ``check_scan_shift.py``,        the bank's ``final.v`` (``place.v`` until it
                     ``scan_shift_tb.sv``            exists), and the top's ``final.v`` with it once
                                                     the top's chains are stitched
check-utilization    ``check_utilization.tcl``       both levels' ``final.odb``
check-slvt           ``check_slvt.tcl``              both levels' ``final.odb``
check-keepout        ``check_keepout.tcl``           the top's ``final.odb``
check-ir             ``check_ir_generator.tcl``      the top's ``final.odb``, ``signoff/l15_top_bumps.toml``
                                                     and ``ir_drop_pct`` of ``signoff/l15_top.limits.toml``
check-clock          ``check_clock.tcl``,            both levels' ``final.v`` and ``final.spef``
                     ``flat_design.tcl``
check-flat-timing    ``check_flat_timing.tcl``,      both levels' ``final.v`` and ``final.spef``
                     ``flat_design.tcl``
==================== =============================== ================================================

No routed database of either level existed yet, so every check was developed and run on copies of the
placed databases in ``build/checks/dev``: the bank's ``place.odb`` and ``place.v``, and the top's
``place.odb``, which was placed on the bank abstract of bank_place_3. The top's netlist and a SPEF of
each level were written there from those databases with ``write_verilog`` and
``estimate_parasitics -placement -spef_file``. The inputs were passed to make as variables (``DEV``
below stands for them), with two threads::

   DEV="CHECK_BANK_ODB=build/checks/dev/bank_place.odb CHECK_TOP_ODB=build/checks/dev/top_place.odb
        CHECK_SCAN_NETLIST=build/checks/dev/bank_place.v CHECK_BANK_NETLIST=build/checks/dev/bank_place.v
        CHECK_TOP_NETLIST=build/checks/dev/top_place.v CHECK_BANK_SPEF=build/checks/dev/bank_place.spef
        CHECK_TOP_SPEF=build/checks/dev/top_place.spef"

Results on the placed databases
===============================

.. code-block:: text

   PASS scan_chain_0: 1218 flops and 1218 inversions (even) traced; the pattern came out true after 1218 cycles
   PASS scan_chain_1: 1219 flops and 1219 inversions (odd) traced; the pattern came out inverted after 1219 cycles
   PASS scan_coverage: 4875 of 4875 flops on the chains, 0 of them without a scan input
   PASS utilization_l15_bank: 51.5% with the macros (52% +/- 3): 25660 cells of 3657 um2 and 7408 um2 of macros over 21495 um2 of core; rows 26.0% full
   INFO utilization_l15_top: 74.3% with the macros: 49439 cells of 6210 um2 and 184936 um2 of macros over 257265 um2 of core; rows 8.6% full
   PASS slvt_l15_bank: 7.4% (at most 35%): 1666 SLVT, 7584 LVT, 13312 RVT of 22562 cells
   PASS slvt_l15_top: 3.9% (at most 35%): 1505 SLVT, 11183 LVT, 25960 RVT of 38648 cells
   PASS keepout_cells: no cell in (3.064, 3.064) to (41.064, 35.064) um
   FAIL keepout_shapes: no routed signal net in build/checks/dev/top_place.odb, so the shapes can't be judged
   PASS ir_VDDCG: 0.144% (at most 1.50%), 1.010 mV at 3.0 mA from 3 source points
   PASS ir_VSSCG: 0.055% (at most 1.50%), 0.385 mV at 3.0 mA from 3 source points
   FAIL clock_insertion_SS: 22407.7 ps (at most 595 ps) at u_bank6/u_fill_buffer.g_entry[2].line_high[186]$_DFF_P_/CLK
   FAIL flat_setup_func_SS: worst slack -526.3 ps at u_bank4/u_boundary.ret_grant_q[6]$_SDFF_PN0_/D, total -125658.2 ps, 1059 endpoints below 0

==================================  ==========================  =====================================
item                                target                      placed databases
==================================  ==========================  =====================================
scan chains of the bank             4, each its length          1,218 and 3 x 1,219 flops, all arrive
scan chains at the top              40, every flop on one       0 to 31 arrive, 32 to 39 open,
                                                                5,104 top flops without scan
utilization, bank                   52% +/- 3, with the SRAMs   51.5% (rows 26.0% full)
utilization, top                    none, printed only          74.3% with the banks (rows 8.6% full)
SLVT share, bank and top            at most 35%                 7.4% and 3.9%
cells in the keep-out               none                        none
signal shapes in the keep-out       none but the generator's    not judged, nothing routed
IR drop, VDDCG and VSSCG            at most 1.5% each           0.144% and 0.055%
insertion and skew, SS              595 ps and 100 ps           not judged, no tree
flat setup at SS, ideal clocks      no negative slack           func -526.3 ps, shift +824.9 ps
flat hold at FF, ideal clocks       no negative slack           func -10.5 ps, shift -5.6 ps
==================================  ==========================  =====================================

The scan bench traced each chain through the flattened netlist (yosys, with the kit's Liberty as
black boxes), counting flops and inverting stages, and then shifted 256 random bits through all chains
at once in Verilator. Every chain gave the pattern back after exactly its traced length, inverted when
its count of QN stages is odd, which agrees with the chain table of the bank floorplan. The bank took
about two minutes. The top was run directly with
``scripts/check_scan_shift.py --level top --netlist build/checks/dev/top_place.v --netlist
build/checks/dev/bank_place.v`` (about five minutes, Verilator's conversion of 586 modules being most
of it). Chains 0 to 31 pass through the eight banks, and chains 32 to 39 fail with ``trace stops: open
after scan_in``, since the top's own chains are not stitched and ``scan_out[39:32]`` is still tied low.
The coverage line fails there too (``FAIL scan_coverage: 39000 of 44104 flops on the chains, 5104 of
them without a scan input``), because the top's flops are not yet swapped for scan flops.

Utilization is counted as the bank's plan counts it: the cells, taps included and fill and decap left
out, with the SRAMs, over the core. The bank's outline was sized for 52% on that measure, and the check
holds it within 3 points, since the tree and hold repair add cells after placement. The top has no
utilization target, so its figure is printed for the record and judged nowhere. The lines above were
run after this change on the same databases.

The IR figures already hold for the final database, since the generator's grid is complete after the
power-grid stage. Insertion, skew and flat timing on the placed databases only show that the sessions
run: with no tree, the clock nets reach 44,160 sinks (56 of them SRAM clock pins) unbuffered, and the
SPEFs are placement estimates. The flat timing runs above kept the clocks ideal
(``CHECK_IDEAL_CLOCKS=1``). Their worst setup path is the return slot request of north-row bank 4
through the top's return arbiter to the same bank's grant register in one cycle.

Failing inputs
==============

Each script was run once on a bad input made for the purpose. The keep-out copies of the placed top
were made in an OpenROAD session: one with the first droop register moved 1 um east of the generator,
one with an M3 wire of ``tu0_req_valid`` drawn inside the keep-out, and one with an M5 wire of the
generator's own droop net there (which must pass). The scan netlist was copied with the first flop of
chain 0 given ``.SE(1'b0)``.

.. code-block:: text

   $ make check-scan-shift $DEV CHECK_SCAN_NETLIST=build/checks/trials/bank_place_se_tied.v
   FAIL scan_chain_0: 1218 flops and 1218 inversions (even) traced; the pattern never came out within 1235 cycles
   $ CHECK_UTILIZATION_TARGET=40 make check-utilization $DEV
   FAIL utilization_l15_bank: 51.5% with the macros (40% +/- 3): 25660 cells of 3657 um2 and 7408 um2 of macros over 21495 um2 of core; rows 26.0% full
   $ CHECK_SLVT_MAX=5 make check-slvt $DEV
   FAIL slvt_l15_bank: 7.4% (at most 5%): 1666 SLVT, 7583 LVT, 13312 RVT of 22561 cells
   $ make check-keepout $DEV CHECK_TOP_ODB=build/checks/trials/top_cell_in_keepout.odb
   FAIL keepout_cells: 1 cells in (3.064, 3.064) to (41.064, 35.064) um, first u_clock.droop_sample$_DFF_P_
   $ make check-keepout $DEV CHECK_TOP_ODB=build/checks/trials/top_stranger_wire.odb
   FAIL keepout_shapes: 1 other nets with a shape in (3.064, 3.064) to (41.064, 35.064) um on M1 to M7, first tu0_req_valid on M3
   $ CHECK_IR_MAX_PCT=0.1 make check-ir $DEV
   FAIL ir_VDDCG: 0.144% (at most 0.10%), 1.010 mV at 3.0 mA from 3 source points
   $ CHECK_IDEAL_CLOCKS=1 make check-clock $DEV
   FAIL clock_SS: core_clk is not propagated
   $ CHECK_IDEAL_CLOCKS=1 make check-flat-timing $DEV
   FAIL flat_hold_func_FF: worst slack -10.5 ps at u_bank0/u_tag_pipeline.u_tag_ram.u_ram/wd_in[243], total -2958.5 ps, 623 endpoints below 0
   $ make check-keepout CHECK_TOP_ODB=build/checks/trials/none.odb
   make: *** No rule to make target 'build/checks/trials/none.odb', needed by 'check-keepout'.  Stop.

The SLVT trial ran before tie cells were counted among the logic, hence one cell fewer than above.

The copy with only the generator's own wire gave ``PASS keepout_shapes: 1 routed signal nets, and in
(3.064, 3.064) to (41.064, 35.064) um only the nets of the generator's pins have shapes on M1 to M7
(1)``. Run directly on a missing database or SPEF, the scripts print ``FAIL keepout: database ... is
missing`` and ``FAIL flat_design_SS: missing ...`` and exit 1.

Not checked yet
===============

Nothing here has run on a routed database. Signal shapes in the keep-out, insertion and skew, and flat
timing with extracted parasitics and propagated clocks wait for each level's ``final.odb``, ``final.v``
and ``final.spef``. The wire decoding of the keep-out check has only seen the hand-drawn wires above.
The top's own scan chains cannot pass until they are stitched, and ``CHECK_SCAN_LEVELS`` stays at
``bank`` until then.

Top chains
==========

Once the top's chains were stitched (top_place_8), the scan check shifted all 40 chains through the
top's placed netlist with the bank's placed netlist in every bank, in about five minutes:

.. code-block:: text

   $ python3 scripts/check_scan_shift.py --level top --netlist build/top_img8/place.v --netlist build/l15_bank/place.v ...
   PASS scan_chain_32: 653 flops and 653 inversions (odd) traced; the pattern came out inverted after 653 cycles
   PASS scan_chain_39: 654 flops and 654 inversions (even) traced; the pattern came out true after 654 cycles
   PASS scan_coverage: 44225 of 44225 flops on the chains, 0 of them without a scan input
