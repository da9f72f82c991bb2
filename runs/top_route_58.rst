================================================================================================
top_route_58 and top_route_59: the generator's reset synchronizer, on the bank's committed views
================================================================================================

The top with the generator's reset synchronizer (commit 6f2a2e8), built by make from an empty
folder at four threads (``build/`` linked to a new cache folder, since the machine's earlier cache
was gone). From this build on, the top reads the bank's committed hand-off views
(``views/l15_bank``, bank_route_9's Liberty, written one corner a session on that corner's
extraction) instead of the abstract that the bank's own build writes from its final SPEF, so the
top no longer waits for the bank's build before its final stage.

top_route_58: the synchronizer
==============================

Synthesis maps both stages to ``DFFASRHQNx1_ASAP7_75t_R`` on ``ref_clk``, with ``cg_rst_n`` on their
``RESETN`` pins. The floorplan stage's scan swap leaves them alone (the kit has no scan flop with a
clear), and the placed top passes our floorplan check with ``5223 scan flops, 0 without scan, 2 in
the generator's reset synchronizer``. Global placement puts them at (3.5, 36.2) um, between the
``cg_rst_n`` pin (0, 39.0) and the generator's pins (14.5, 29.8).

The release path into ``u_clkgen/rst_n`` missed the view's 80 ps hold by 34.8 ps at FF after the
tree (clock to output 43.5 ps, one inverter, both clock pins on the same ``ref_clk`` net). The
global-route stage's hold repair put seven buffers on it: +39.0 ps at FF on the estimate, and the
setup slack against the view's 250 ps is over 9.4 ns.

The stage ended at -44.9 ps of setup (TNS -0.519 ns) and +6.3 ps of hold on its estimate, against
-20.6 ps and +19.6 ps on the bank's build abstract at commit 9cd3226 (top_route_55). The global
route reported one tile over capacity on the south strip (usage 15 of 14 at x = 340 um, y = 40 um).
The worst paths:

.. code-block:: text

   -44.9  u_command.argument[15] -> u_bank3/cmd_addr[15]      launch 688.5 ps (north gate tree), capture 509.0 ps
   -33.6  u_l2.buffer[4].u_buffer.read_pointer -> u_l2.request_address_q[13]

The command's argument reaches bank 3 through six small buffers that the slew repair strung along
the north strip and three 75 ps wire stages south, 900 ps of data against a capture 180 ps earlier
than the launch. The bank's committed SS view gives ``cmd_addr`` a setup of 38.4 ps.

top_route_59: the bank command address takes two cycles
=======================================================

The command decoder loads its argument register only at an accepting edge, where it is idle, and
drives a bank's ``cmd_valid`` one edge later at the earliest; ``l2_cmd_ready`` is low over that edge,
so the argument cannot change before the bank takes ``cmd_addr`` with ``cmd_valid`` a further edge
later. The bank's boundary register also takes ``cmd_addr`` at the edge in between, but the bank
reads that copy only with ``cmd_valid``, which is low there. The functional SDC now gives every path
into ``u_bank*/cmd_addr[*]`` two cycles for setup and keeps hold at the launching edge (section Bank
command address, with this argument). A testbench assertion was written and ran (it failed on a
decoder that sends the bank command at the edge after the accept, with ``bank cmd_valid 08 taken
while bank 0 cmd_addr changed``), but the sign-off's design check rejects a bench that reads inside
the design (``bench/inside``), so it is not committed, and the exception rests on the written
argument alone.

The SDC is an input of every stage from synthesis, so make ran the top again from its synthesis
(same netlist) through the global route:

================================  ===========================  ===========================
global-route stage, estimate      top_route_58                 top_route_59
================================  ===========================  ===========================
setup, worst and total            -44.9 ps, -0.519 ns          -37.8 ps, -0.519 ns
hold, worst                       +6.3 ps                      -0.3 ps
hold pads                         5,572 and 288                5,605 and 70
tiles over capacity               1                            2
================================  ===========================  ===========================

The command paths left the list. What remains is the L2 interface: the miss buffers' read pointers
into the request registers (-37.8 ps from ``u_l2.buffer[2].u_buffer.read_pointer`` to
``u_l2.request_address_q[10]``), whose launch register sits on ``register_root_north_2`` at 711 ps
behind a 43 ps delay buffer, while the request registers' gated clock arrives at 571 ps; 168 ps of
the path are five slew buffers on the read pointer's net, and the rest a select through four levels
of logic and a 20-load fan-out. The two tiles over capacity are one track each on the south strip
(x = 458 and 663 um, y = 65 and 71 um), which the detailed router is left to resolve. The route
started from this database under ``make top-eco`` at eight threads.
