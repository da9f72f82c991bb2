=========================================
top_early_1: early sign-off of the SDC
=========================================

``signoff run signoff/l15_top.toml --early build/l15_top/synth.v`` on the netlist of top_synth_1, first
without any bank Liberty, then with the stand-in bank views
(``-D bank_abstract=build/top-flow/tmp_bank/abstract``). Both runs ended in SIGNOFF PARTIAL, the best an
early run gives, with every item it judges passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    a netlist has no taps to judge
   PASS  exceptions   3 of 3 items passed, 106 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle
           paths, or false paths inside one clock, at constraints/l15_top.sdc:143
   PASS  constrained  19 of 19 items passed, 107 s
           note: timed by set_max_delay alone, with no port budget: cg_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 110 s
   figures: timed_endpoints=21742 exceptions=15 excepted_endpoints=79 max_delays_ns=1.111 multicycles=0

The forwarded clock was the one open decision. ``link_clk`` comes straight from the core clock net,
so with no constraint OpenSTA's check_setup lists it as an output without a delay and an
unconstrained endpoint (seen in a scratch session). An output delay would time the clock as data.
The SDC instead puts a generated clock on the port (divide by 1, from ``u_clkgen/clk_out`` in func
and from ``test_clk`` in shift), because the port is a clock to the units and the L2, and the port
budgets still count from the registers' mean arrival as the interface specifies. The sign-off
accepted it in both modes.

OpenSTA warns that ``u_clkgen/lock`` is not a valid start point for its ``set_max_delay -from``, since
the Liberty gives the asynchronous lock no arc. The bound still applies (a scratch session reported
the path from the internal pin against the 1,111 ps bound), and the early run reports the endpoint as
constrained.

The droop multicycle is the one exception that the run cannot prove. The generator model raises an
error whenever the warning changes more than 150 ps after a ``clk_out`` edge, so every bench run holds
the window that the exception rests on.
