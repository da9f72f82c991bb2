=========================================
bank_fill_entries: choosing FILL_ENTRIES
=========================================

``FILL_ENTRIES`` moves the bank's size most, and it is chosen to bring the bank nearest 24,000 cells as
placed, hold and repair buffers included. The RTL was not changed: each count below comes from the same
RTL as bank_synth_1, synthesized with the parameter set at the top (``VERILOG_TOP_PARAMS``) in a scratch
build, and with the flow's settings of bank_place_2 unless the row says otherwise. Cells are counted
with the six SRAMs and without taps and end caps.

The flow stops at placement, so the clock tree and hold repair were tried on the placed bank in a
scratch script: the stock ``clock_tree_synthesis`` (BUFx4 and BUFx8, sink clustering, M5 wire) and
``repair_timing -hold`` at FF with 8 ps of hold uncertainty. That tree is not the bank's planned tree.
Its skew was 184 ps at FE 4 and 193 ps at FE 3, where the plan allows 40, so it overstates the hold
buffers. At FE 4 the hold misses before repair were at 203 SRAM inputs, 1,152 scan inputs (``SI``)
and 545 data inputs, the worst -47.8 ps.

================  ==========  ==========  ==========  ===========  ===========  ==================
FILL_ENTRIES      synthesis   placed      WNS placed  clock bufs   hold bufs    with tree and hold
================  ==========  ==========  ==========  ===========  ===========  ==================
2 (stock synth)   16,899
3                 18,877      19,205      +49.9 ps    942          5,082        25,397
4                 21,557      22,028      -3.8 ps     1,160        3,422        26,798
5                 24,570
6 (stock synth)   26,189
================  ==========  ==========  ==========  ===========  ===========  ==================

An entry costs about 2,700 cells at synthesis (2,680 from 3 to 4, 3,013 from 4 to 5) and 2,823 as
placed from 3 to 4, most of it the 512 line bits and their write and read multiplexers.

With the trial tree, 3 entries give 25,397 cells and 4 give 26,798, so 3 is nearest to 24,000. The
tree and hold repair add 4,770 cells at 4 entries. If the planned tree brings that addition under
about 3,400 (the point where both counts lie equally far from 24,000), 4 becomes the nearer value, so
the choice is to be checked again once the bank's own clock tree is in.

Choice: ``FILL_ENTRIES`` stays at 4. As placed, which is where this pass stops, 4 entries give 22,028
cells and 3 give 19,205, so 4 is the nearer. The counts with the trial tree point the other way, but
that tree has four to five times the planned skew and so overstates the hold buffers, and the plan
expects about 2,500 of them, which would bring 4 entries to about 24,500. The choice is checked again
on the bank's own tree and hold repair in the first routed pass. Not checked: the effect of three
outstanding misses a bank on the testbench's throughput and latency figures.
