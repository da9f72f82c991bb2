===============================================
bank_place_2: placement after the synthesis fix
===============================================

The bank from the RTL of bank_synth_1, synthesized without the adder map and without Yosys's own ABC
pass, LVT first with RVT and SLVT, then floorplan, grid, timing-driven global placement with the scan
chains stitched, port buffers, repair and detailed placement (``make bank-place``). Timing at SS with
ideal clocks, 30 ps of uncertainty and 5% derates, 10% on the SRAMs.

.. code-block:: text

       21557 1.03E+04 cells                        (synth_stat.txt)
   outline: cells 3418.5 um2 (x 1.10), macros 7408.1 um2, core 146.56 x 146.61 um, die 148.72 x 148.77 um
   scan chain 0: 1218 flops, from u_tag_pipeline.s2_row\[46\]$_DFF_P_ to u_boundary.req_addr_q\[2\]$_DFF_P_
   [INFO RSZ-0094] Found 176 endpoints with setup violations.
   worst slack max -3.79
   tns max -5.65
   Total          2864298        344514           12.03%             0 /  0 /  0

The two endpoints left are the address pins of data ways 0 and 1, from the return sequencer's unit
register ``u_data_return.unit[3][1]`` (-3.8 and -1.9 ps). The tag SRAM's paths through SECDED into the
return queue now close with under 1 ps to spare, so they stay the ones to watch after the clock tree.
The placement leaves the west and east channels thinly used: global placement pulled the fill buffer
into the centre channel, and the SRAM pins of ways 1 and 2 are reached over the SRAMs on M5 and M6.

==================================  ==========================
figure                              value
==================================  ==========================
WNS / TNS                           -3.8 ps / -5.7 ps
cells as placed                     22,022 and 6 SRAMs, 2,837 taps
SLVT share of cells                 1,650 of 24,859 (6.6%)
global route overflow               0 (12.0% of M2 to M6 used)
utilization                         51.2%
``make bank-ci``                    passed in func and shift
``check_bank_floorplan.tcl``        passed
``signoff --early``                 PARTIAL, 5 of 5 groups passed
==================================  ==========================

The early sign-off run (``signoff run signoff/l15_bank.toml --early build/l15_bank/place.odb``) passed
lock, placement (taps), sdc, constrained and exceptions in both modes, with 26,868 endpoints timed.
Not checked here: hold, the clock tree, routing, IR drop, and everything that needs a routed layout.

Paths for the RTL
=================

At ideal clocks every path meets within 4 ps, so none is too long for placement, but the closest
ones have no room for the clock tree's skew. They are, from ``reports/place_paths.rpt``:

=====================================  ========================================  =====  ========  ========
start                                  end                                       cells  arrival   slack
=====================================  ========================================  =====  ========  ========
``u_data_return.unit[3][1]``           data ways 0 and 1, ``addr_in``            21     1,035 ps  -3.8 ps
tag SRAM ``rd_out`` (240 ps)           ``u_data_return.word[5][1]``, ``tag[5]``  18     1,057 ps  +0.7 ps
tag SRAM ``rd_out``                    ``u_boundary.ret_slot[5..7]``             19     1,056 ps  +1.7 ps
tag SRAM ``rd_out``                    ``u_fill_buffer.waiter[12..13]``          21     1,049 ps  +3.3 ps
=====================================  ========================================  =====  ========  ========

The cell counts are the gates on the path after its start. The tag SRAM's read passes SECDED
correction, the tag compare and the hit decision before the compare-stage registers. Taking the
correction off that path (compare the raw tag and replay a lookup whose syndrome is not zero) or
registering the SRAM output first would give it room, the second at one cycle of hit latency.

The whole flow was run again from synthesis with ``make bank-ci bank-place bank-check bank-image`` after
two RTL files had been edited (``l15_request_queue.v``, ``l15_command_control.v``). Synthesis gave the
same netlist, and every figure above came out the same.
