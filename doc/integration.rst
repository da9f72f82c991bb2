=================================
Kuchipudi-L15 integration notes
=================================

These notes are for the chip team that places Kuchipudi-L15. The ports and their protocols are in
the Kuchipudi-L15 interface. The views handed over are built by ``make views``.

Views
=====

==================================  ==========================================================
view                                contents
==================================  ==========================================================
``l15_top`` GDS                     the whole block with the eight banks and the generator
``l15_top`` netlist and SDC         final netlist, constraints of both modes
``l15_bank`` LEF and Liberty        the partition abstract, one Liberty per corner
``l15_bank`` budgets                the partition's port budgets, in its sign-off configuration
``clkgen`` LEF, Liberty, model      the generator views written by this project
SPEF                                one per corner, for each level
==================================  ==========================================================

Clocks and resets
=================

The block makes its own ``core_clk`` from the 100 MHz ``ref_clk``. The texture units' port logic and the
L2's link end must be clocked from ``link_clk``, whose edge at the port stands for the mean arrival of
the block's port registers. Every functional port delay (450 ps on the texture ports, 500 ps on the
invalidate ports, 600 ps on the L2 link) counts from that edge. While the generator is in reset or
unlocked, ``link_clk`` runs at the reference frequency.

``rst_n`` resets the whole core clock domain, and the units' port logic and the L2 link end must be
reset with it. It must also invalidate every line held in the texture units before they send a
request, because the L1.5 forgets its sharer records. The minimum pulse widths are in the interface.

Generator settings are written with a command packet and are taken by the generator only when
``cg_rst_n`` is released. Write them, wait for the acknowledge, and release ``cg_rst_n`` at least two
reference cycles later.

Obligations of the partners
===========================

* A texture unit acknowledges every invalidate that it accepts, in order, whether or not it holds the
  line, and it keeps acknowledging while its return FIFO is full.
* A texture unit sends return credits only after it first sees ``tuN_req_ready`` high after reset, and
  never holds more than 31 outstanding.
* The L2 changes a line only after the block has acknowledged an invalidate of it, and answers every
  miss request with two beats against fill credits.

Test
====

Scan runs at 100 MHz on ``test_clk`` with ``test_mode`` and ``scan_en`` high. There are 40 chains between
``scan_in`` and ``scan_out`` of equal index. Chains 0 to 31 belong to the banks and 32 to 39 to the top.
