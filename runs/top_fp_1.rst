==========================================
top_fp_1: first floorplan and power grid
==========================================

``make top-floorplan`` on the netlist of top_synth_1, with the stand-in bank abstract of the planned
180 x 128 um size (build/top-flow, not committed). ``flow/top/floorplan.tcl`` derives the outline from
the bank and the strips' cut counts, and ``flow/top/pdn.tcl`` builds the grid.

.. code-block:: text

   floorplan: die 762.240 x 346.680 um (2.199:1), bank 180.000 x 128.000 um, south strip 56.52 um,
   north strip 16.19 um, channels 12.000 and 11.968 um
   [INFO ODB-0303] The initial 1260 rows (17645040 sites) were cut with 9 shapes for a total of 3190 rows
   [INFO TAP-0005] Inserted 4411 tapcells.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDDCG are connected.
   [INFO PSM-0040] All shapes on net VSSCG are connected.

The generator's supply took three tries. As a macro grid of its own, pdngen trimmed the generator's M8
straps to its pins and dropped the M9 straps without a message, since a macro grid can have no top
pins. As a grid over a voltage domain with only M9 straps, it made no shapes at all. What worked is a
core-type grid over the generator's domain (a region of the generator and its keep-out) with M8 and
M9 straps and ``-pins {M9}``, plus a macro grid that only joins the generator's M7 pins to M8. The
core mesh then stops at the domain's edge by itself.

The grid stage takes about 6 minutes, most of it in the M2 to M5 via stacks over 1,260 rows. pdngen
leaves out 43 stacks on the first row above the north banks (PDN-0195), where the bank's halo cuts
the row, and the rail is still fed by its other stacks.

``scripts/check_top_floorplan.tcl`` passed every item on the grid database. To see it fail, a copy of
the database was changed by a scratch script (build/top-flow/make_bad.tcl): ``u_bank5`` set to MX and
one tap cell moved to (20, 34) um, inside the keep-out. The check then exited with 1:

.. code-block:: text

   FAIL bank_orientation: u_bank5 MX PLACED
   FAIL bank_order: u_bank5 not north of u_bank1 in one column, u_bank5 not east of u_bank4 in one row, ...
   FAIL keepout_cells: 1 cells, first TAP_TAPCELL_ROW_1_2_6380
   check_top_floorplan: 3 failed

==========================  ================  =====================
item                        target            top_fp_1
==========================  ================  =====================
outline                     2.2:1             2.199:1
widest channel              12 um             12.000 um
south and north strips      56 and 16 um      56.52 and 16.19 um
cells in the keep-out       none              none
core M8 or M9 over it       none              none
==========================  ================  =====================

Not checked: the grid's DRC (via spacing on V5 to V8 with the cut pitches chosen), and static IR
drop, which needs the bump list as sources in the sign-off configuration. Both wait for the real bank
abstract, whose M6 pins the M7 straps must meet.
