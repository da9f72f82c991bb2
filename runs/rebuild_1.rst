=======================================================
rebuild_1: both levels from an empty folder, with make
=======================================================

``make signoff`` is to rebuild both levels from a clean checkout. Before a run of many hours, each
level was rebuilt by make into an empty folder and its stages were compared, file for file by their
SHA-256, with the databases of the runs that the records give: bank_route_8 for the bank and
top_route_40 for the top.

Top, in this session's shell
============================

``make top-global-route TOP_BUILD=build/l15_top_mk TOP_THREADS=4`` with bank_route_8's views
(``TOP_BANK_LEF``, ``TOP_BANK_LIB``, ``TOP_BANK_GDS`` set to ``build/bank_view_r8``), from commit
a04eedc, took 54 minutes from synthesis to the end of the global-route stage:

==================  ===================================================
stage               against top_route_40's inputs and result
==================  ===================================================
synthesis           ``synth.v`` equal (4905f753...)
placement           ``place.odb`` equal (9f32737a...)
clock tree          ``cts.odb`` equal (f575041c...)
global route        ``global_route.odb`` equal (1ef46285...)
==================  ===================================================

So top_route_45's detailed route (runs/top_route_45.rst) is the route stage of this build.

Bank
====

In the same shell, ``make bank-gds bank-abstract BANK_BUILD=build/l15_bank_mk BANK_THREADS=2`` gave
bank_route_8's synthesis, placement and tree (``cts.odb`` c8a01c53...). bank_route_8 was built at two
threads, and make's default was six, so the default is now two (``flow/bank/bank.mk``); CI's bank
stages keep six, since they are checked against targets and not signed off.

A clean clone with ``build/`` linked to an empty folder ran the same at the default count under
``env -i`` with the CI's variables. Its synthesis and placement were equal again, but its tree was
not (abf340bb...): the log took the six SRAMs in another order. The tree stage sorted a list of
database handles, whose text is the object's address, so the order followed the memory layout of
the session, which the environment changes. Each tap loads the tree for the next SRAM's estimate, and
the object order changes every later stage. The same kind of sort was in both ECOs' lists of nets to
route again and in the top's list of tie nets to remove after scan stitching. All four now sort by
name (commit 46dc03d).

After the change, the tree stage ran again in both environments and gave the same database
(19288eef...) in each. It differs from bank_route_8's, since the SRAMs now come in the order of their
names; each SRAM still takes the same feed net as in bank_route_8 (four data ways from
``clknet_0_clk_regs``, the sharer SRAM from ``clknet_2_1_0_clk_regs``, the tag SRAM from
``clknet_2_3_0_clk_regs``) with the same estimates. bank_route_8 and top_route_45 are therefore not
what make builds from this commit: the bank is rebuilt from its tree, and the top from synthesis,
since it reads the bank's timing views.
