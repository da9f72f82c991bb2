==================================
bank_ci_1: the CI checks, failing
==================================

``make bank-ci`` runs the flow through global placement and then ``flow/bank/ci_checks.tcl`` once in each
mode. It passed on the bank of bank_place_2 in func and shift. To see it fail, each fault was put into
a scratch copy of ``flow/`` and ``constraints/`` (or of the global placement) and the check run there in
func mode.

=======================================  ===================================================================  =====
fault                                    what the check printed                                               exit
=======================================  ===================================================================  =====
an input delay on a port that does not   ``FAIL sdc: [WARNING STA-0366] port 'no_such_port' not found.``      1
exist
no output delay on the 46 north          ``FAIL check_setup: Warning: There are 46 output ports missing``     1
outputs                                  ``set_output_delay.``
the tag SRAM moved onto way 1            ``FAIL macros u_data_return.g_way\[1\].u_ram.u_ram and``             1
                                         ``u_tag_pipeline.u_tag_ram.u_ram overlap``, ``FAIL check_placement:
                                         DPL-0033``
=======================================  ===================================================================  =====

The supply check failed for real on the first pass of the flow on the throw-away stub: the cells that
timing-driven global placement inserts (``place3021`` and others) had no supply connection.

.. code-block:: text

   FAIL supply pin place3021/VDD is unconnected
   Error: ci_checks.tcl, 69 bank CI checks failed in mode func: 1752

Both placement stages now end with ``global_connect``. ``check_power_grid`` had reported both nets
connected in that run, so the check of every supply pin is what caught it.

A first try of the second fault removed only the ``-max`` output delays and passed, because a port with
a ``-min`` delay is constrained for hold. The budget itself is judged by ``signoff run --early``, whose
sdc check compares each delay with the port budgets.
