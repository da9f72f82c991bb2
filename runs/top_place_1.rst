===================================
top_place_1: first placement
===================================

``make top-place`` on top_fp_1 (stand-in bank abstract), with the platform's wire estimate and the
pre-tree clock arrivals of ``flow/top/clock_estimate.tcl``. Timing after detailed placement, at SS
with 5% derates and 30 ps of uncertainty:

.. code-block:: text

   tns max -3511.30
   wns max -172.69

Three kinds of path made up the worst ten:

=========================================================  =========  ===========================================
path                                                       slack      cause
=========================================================  =========  ===========================================
``u_bank7/ret_slot[4]`` to ``u_bank7/ret_grant[4]``        -172.7 ps  one cycle from bank 7 to the return
                                                                      arbiters in the middle of the south strip
                                                                      and back, about 1,100 um of wire
``tu7_req_valid`` to ``port[7].u_port.u_skid_gate.u_icg``  -161.4 ps  the clock gate's CLK got 0 ps of ideal
                                                                      latency, against 450 ps at the port
``scan_in[31]`` to ``u_bank7/scan_in[3]``                  -160.5 ps  about 600 um from the west edge to bank 7
                                                                      at the stand-in's setup
=========================================================  =========  ===========================================

The clock gate case was our own fault: the estimate gave 450 ps to every register's clock pin and 0 ps
to the generator pin, so a clock gate, which is no register to the timer, inherited the 0 ps of the
pin above it. The estimate now lists the clock gates' CLK pins with the registers.

The ret_slot to ret_grant path is the RTL's: the return arbiter (``l15_return_arbiter``) is
combinational between the bank's ret_slot register and its ret_grant register, so the slot request
and the grant cross half the die each in the same cycle. Its two long segments were 54 and 59 fF
each, unbuffered across a bank, where the estimate gives about 200 and 250 ps:

.. code-block:: text

     1   54.0   29.2   40.8  634.9 v wire39310/Y (BUFx16f_ASAP7_75t_R)
               611.6  202.6  837.5 v wire39309/A (BUFx16f_ASAP7_75t_R)
     1   59.3   35.7   46.4 1224.7 v wire37215/Y (BUFx12f_ASAP7_75t_R)
               742.2  246.0 1470.7 v wire37214/A (BUFx16f_ASAP7_75t_R)

The estimate used the platform's average signal resistance, which includes M2 and M3. The router puts
these wires on M4 to M7, so the estimate now averages those layers.

The generator settings (``u_clock.settings_q`` to ``u_clkgen/cfg``) missed their 1,111 ps bound by up
to 37.5 ps, because the settings register sat far from the generator and its last segment into the
keep-out had 55 fF.

The global route had no overflow. The 20 um tile map (``flow/top/congestion.tcl``) was hottest in the
middle of the south strip, under the return arbiters, on M2 and M4:

.. code-block:: text

   congestion: south strip            M2 mean  33.7%, worst tile 102.7% at (400, 20) um
   congestion: south strip            M4 mean  29.6%, worst tile  85.6% at (400, 20) um
   congestion: south strip            M6 mean   4.9%, worst tile  21.9% at (360, 40) um
   congestion: bank rows and channels M3 mean  16.5%, worst tile  92.6% at (360, 160) um
   congestion: north strip            M4 mean  31.1%, worst tile  73.4% at (240, 320) um

As placed, the top had 39,378 cells besides its taps: 27,278 from synthesis, 2,296 port buffers and
the rest repair buffers on long wires. That is over the locked ceiling of 36,000, which counts
synthesized cells, and more than twice the estimate of 18,000 as placed.
