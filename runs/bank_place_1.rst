===========================================
bank_place_1: first placement, 275 ps short
===========================================

The first pass of the bank through floorplan, grid and placement, on the netlist of bank_synth_1
(stock ORFS synthesis, RVT first, with the adder map and Yosys's own ABC pass). Timing at SS with
ideal clocks, 30 ps of uncertainty and 5% derates (10% on the SRAMs).

.. code-block:: text

   [INFO RSZ-0094] Found 721 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -275.53
   tns max -128738.01

Two families of paths failed. The worst starts at the tag SRAM and passes the SECDED syndrome and the
tag compare into the slot request ``u_boundary.ret_slot[3]`` and the fill buffer's waiter registers.
After the SRAM's 240 ps it had 27 cells, among them a chain of 14 XOR and XNOR gates with a half adder
(``HAxp5``, 64 ps) in it: the adder map had turned parts of the XOR tree into half adders, and the
trees came out as chains. The other runs from ``u_fill_buffer.in_pipeline[1]`` through a count made
of half and full adders into the CAM match ``u_tag_pipeline.s1_cam_way[0]``, 31 cells deep.

The electrical report also showed ``scan_en`` unbuffered, 33 ns of slew at 4,900 ``SE`` pins, because
the functional SDC holds it at 0 and repair leaves a constant net alone.

Fixes
=====

- Synthesis without the adder map and without Yosys's ABC pass before the Liberty mapping, with LVT
  first and RVT and SLVT beside it. This was tried on the same RTL as a separate synthesis, placed
  with the same scripts, and then made the flow's setting (bank_place_2).
- The flow's stages read the functional SDC through ``flow/bank/flow_constraints.tcl``, which frees
  ``scan_en`` and takes it out of functional timing. Its net is then buffered, and the shift paths get
  hold repair later. Sign-off keeps the SDC as written.

The congestion estimate was clean in this run too (global route with 0 overflow, 12.1% of the M2 to M6
resources used), so the miss was logic depth, not wire.

=====================================  ==============  ==============
figure                                 bank_place_1    bank_place_2
=====================================  ==============  ==============
WNS                                    -275.5 ps       -3.8 ps
TNS                                    -128.7 ns       -5.7 ps
violating endpoints after repair       698             2
cells as placed, taps left out         22,902          22,028
global route overflow                  0               0
=====================================  ==============  ==============
