Top route 1: the top on the routed tile's views, to GDS
========================================================

This is the first run of the top from synthesis to GDS (``make top-gds`` at
8 threads) on tile views written from the routed tile of tile_route_2 (before
its ECO), one corner a session, with the tile's SPEF. The flow is that of
top_cts_4 with the tile tree in BUFx24, and with repair on global-route
parasitics, detailed route, fill and the GDS stream added.

With the routed tile's views the tile's insertion delay is 233 to 323 ps at
SS (277.9 ps in the middle), 18 ps less than from its clock tree database:

.. code-block:: text

   balance: registers 712.0 ps, tile pins 383.5 ps + tile insertion 277.9 ps, 3 delay buffers on the tile side
   balanced: registers 711.8 ps, tile pins 430.5 ps

Detailed routing took four iterations and about 1 hour 50 minutes with other
jobs on the machine, and left no violation. The GDS holds the tiles' own
layout; the plane store macros stay black boxes, as the kit has no layout for
them (``runs/img/top_route_1.png``).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5883.
   [INFO DRT-0199]   Number of violations = 669.
   [INFO DRT-0199]   Number of violations = 302.
   [INFO DRT-0199]   Number of violations = 0.
   black box fakeregfile_128x64
   cells 215, top rdu_top, errors 0

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, repaired
     - final, extracted
   * - worst setup slack / TNS (SS)
     - +5.0 / 0 ps
     - -15.9 / -38.3 ps
     - -10.3 / -10.3 ps
   * - worst hold slack (FF)
     - -40.6 ps
     - -29.1 ps
     - -63.3 ps
   * - pins over the slew limit
     - 0
     - 49
     - 49
   * - cells, taps, fill and macros excluded
     -
     -
     - 28,688 (5,112 HB4xp67, 290 SLVT)
   * - cell area
     -
     -
     - 4,449 um2

Setup misses by 10.3 ps on one path, from the read data of macro ``g_ram[4]``
to ``u_plane_read.group_overflow[2]_reg``. The slew violations are the clock
pins of 39 ``u_slot_ctrl`` registers at the middle of the west edge, on the
leaf that top_cts_4 describes, and a few nets near them.

Hold after extraction is the larger miss, and it has a new cause. The tile
tree's nets cross the tiles on M7, which is both lighter and less resistive
than the M5 that the clock wires are estimated with, so the tile pins arrive
much earlier than the balance assumed:

.. code-block:: text

   124.4 ^ u_tile_r3c1/clk (rdu_tile)                          FF, extracted
   350.0 v u_tile_r3c1/scan_out[0] (rdu_tile)
   362.6 v u_skew.g_row[3].g_stage[2].term[125]_reg/SI
   414.8 ^ u_skew.g_row[3].g_stage[2].term[125]_reg/CLK         -63.3 ps

At the tree stage the same pin sat at 239 ps at FF. The tiles' registers are
now clocked well ahead of the top's, and the tile-to-top paths (scan links,
flags into the aligner, row terms into the skew registers) miss hold by up to
63 ps. The balance must be measured on parasitics that know the layers, that
is after global route, where a few delay buffers at the tile tree's root can
still be placed and routed normally. This is the next change to the flow.

A naming fault came to light when sign-off read the netlist: the clock
buffers that the top's script creates gave their output nets the buffer's own
name (``clock_balance_0``, ``tile_clock_root``), which Yosys refuses
("Cannot add cell ... a signal with the same name"). ``flow/top/cts.tcl`` now
names those nets ``*_net``. For this run the 123 such nets were renamed in the
final database by a one-off script, which also rewrote the DEF, netlist and
SPEF; placement and wiring did not change, and the GDS was not streamed again.

Not run here: the typical corner in the flow's own reports, and the shift mode
with the tree (both are in the sign-off run).
