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
     - -64.2 ps (sign-off's extraction)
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

Hold is the larger miss. The flow's own final report read a SPEF in which
the nets of the top script's clock buffers carried their buffers' names (see
below), and it showed those nets with almost no load, the tile pins at 124 ps
at FF and tile-to-top paths 63 ps short. Those figures are not trusted. With
the nets renamed, sign-off's own extraction gives a worst hold of -64.2 ps at
FF and -80.2 ps at SS, all at the sequencer inputs into ``u_slot_ctrl``
registers on the late west-edge leaf, and flat timing over the tile netlists
(``make flat-timing``) shows where the balance went:

.. code-block:: text

   level    corner clock   sinks             count     min    mean     max    skew
   rdu_top  SS     clk     top registers      6237   548.7   633.1   789.8   241.1
   rdu_top  SS     clk     tile registers    75232   702.3   768.1   797.5    95.2
   flat timing FF hold: worst slack -45.7 ps          (inside the top)
   crossing a tile boundary: worst -34.6 ps, 239 violating endpoints

At the tree stage the top's registers and the tiles' registers were balanced
at 712 ps at SS on clock wires estimated on M5. After routing the top's
registers sit at 633 ps on average and the tiles' at 768 ps, so top-to-tile
paths lose hold. The balance must be measured on parasitics that know the
layers, that is after global route, where a few delay buffers at the root of
the earlier side can still be placed and routed normally. This is the next
change to the flow.

A naming fault came to light when sign-off read the netlist: the clock
buffers that the top's script creates gave their output nets the buffer's own
name (``clock_balance_0``, ``tile_clock_root``), which Yosys refuses
("Cannot add cell ... a signal with the same name"). ``flow/top/cts.tcl`` now
names those nets ``*_net``. For this run the 123 such nets were renamed in the
final database by a one-off script, which also rewrote the DEF, netlist and
SPEF; placement and wiring did not change, and the GDS was not streamed again.

Not run here: the typical corner in the flow's own reports, and the shift mode
with the tree (both are in the sign-off run).

Sign-off
--------

``signoff run`` on this database (with the tile's views and GDS of
tile_route_2, at 6 jobs) passed these checks when it finished: lock, size, design, placement, grid, parasitics, equiv, bench,
corners, power, rtl, macros, exceptions, constrained, sdc, coverage,
routing, gatesim, lvs, mutants, drc (396 windows, 6,833 s) and goals, 22 in
all. Levels failed because the tile's own run is not PASS, and the record
because this was not a recording run. The other failures, each listed in
``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.013984 ns, u_plane_store.g_ram[4].u_ram.u_macro/rdata_out[17] to u_plane_read.group_overflow[2]_reg/D
   fail output_setup/func/SS: -0.0102 ns, seq_error_reg/QN to seq_error
   fail hold/func/SS: -0.080168 ns, seq_mask[0] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[0]_reg/D; 265 of 21586 endpoints miss
   fail port_skew/func/SS/clk: 0.0754 ns (at most 0.04715), col_term[46]_reg/CLK at 0.5129, mean 0.5883; 17 of 1106 port registers over
   fail slew/func/TT: 178.18 ps (at most 60), seq_ready[0]_reg/CLK; 201 of 6748 pins over
   fail slew/func/SS: 49 pins over; worst u_slot_ctrl.g_slot[2].g_used.u_state.u_zone_gate.u_icg/SE 0.4021 ns (at most 0.32)
   fail drop/VDD: 2.0239 % (at most 2), 14.2 mV at u_plane_store.g_ram[1].u_ram.u_macro

Structure and crossings also failed, on eleven AHB read data bits that no
register drives, 28 write data and transfer bits that no register reads, and
48 clock domain crossings, none of which the configuration listed. The
configuration now lists them with their reasons, and ``signoff run --only
structure,crossings`` on the same database passes both.
