Top clock tree 4: a tile tree of our own, balanced against the registers
=========================================================================

In top_cts_3 the tree builder put the sixteen tiles on one macro tree and
delayed the top's registers to match the tiles' own insertion delay, which left
the top's sinks between 400 and 1,180 ps at SS and hold 388 ps short. This run
changes ``flow/top/cts.tcl`` in three ways, on the placement and tile views of
top_cts_3 (tile views from the tile's clock tree database, ``make top-cts`` and
``make top-groute`` at 4 threads):

- The tiles' clock pins are taken off the net before the builder runs, and get
  an H-tree of our own afterwards: a trunk down the middle channel from the
  ``clk`` pin, one branch to each outer channel, a split there for the north
  and south halves and again for each tile row. Every buffer is a BUFx12f and
  stands in a channel between tile columns, since the channels between tile
  rows hold no rows. Each last buffer drives the two tiles beside its channel.
- Each macro's ``rclk`` sits behind a BUFx4 of its own placed 3 um from the
  pin, so that the builder treats it as a register-like sink of the register
  tree, and is clocked with the registers around it.
- The script then measures the mean clock arrival at the top's ``clk``
  registers and at the tile pins at SS, adds the tile's insertion delay from
  its timing view (the middle of its earliest and latest clock tree path,
  295.5 ps), and puts a chain of BUFx12f delay buffers at the root of the
  earlier side.

.. code-block:: text

   balance: registers 722.4 ps, tile pins 354.1 ps + tile insertion 295.5 ps, 4 delay buffers on the tile side
   balanced: registers 722.3 ps, tile pins 422.1 ps

The sixteen tile pins arrive within 0.4 ps of each other at SS (420.5 to
420.9 ps) and FF (238.8 to 239.2 ps), from placement parasitics. The macros'
``rclk`` pins now sit at 701 to 764 ps at SS, against 450 to 1,175 ps.

A scan link
-----------

After the first run of the new tree, setup was 154 ps short on the scan input
of the first top flop after each column's tiles, for example:

.. code-block:: text

   420.5 ^ u_tile_r3c2/clk (rdu_tile)
   895.7 v u_tile_r3c2/scan_out[0] (rdu_tile)
   927.8 v place5666/Y (BUFx4f_ASAP7_75t_SL)          246.4,  12.7 um
  1269.2 v wire1351/Y (BUFx16f_ASAP7_75t_SL)          273.5, 451.4 um
  1640.7 v flag_adv[267]_reg/SI (SDFHx1_ASAP7_75t_L)  -154.2 ps

The SDFH flops check setup on SI whatever SE is, so the functional mode times
these links too. Timing-driven global placement had buffered the net from the
tile's chain end to its ``scan_out`` pin at the north edge before the chains
were stitched, and the stitch started the top's part of the chain from the
port side of those buffers, so the link ran to the north edge and back.
``flow/top/scan_stitch.tcl`` now removes those buffers and starts from the
tile's own pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_cts_3
     - top_cts_4
     - top_cts_4, global route
   * - worst setup slack / TNS (SS)
     - -184.2 / -11,987 ps
     - +3.5 / 0 ps
     - -11.1 / -16.2 ps
   * - worst hold slack (FF)
     - -388.5 ps
     - -92.2 ps
     - -121.6 ps
   * - pins over the 320 ps slew limit
     - 28
     - 0
     - 29: 27 ``u_slot_ctrl`` register clock pins (up to 497 ps) and the
       inputs of the tile tree's west and east buffers (354 ps)
   * - cells, taps and macros excluded
     - 26,789
     - 26,432
     -
   * - overflow
     -
     -
     - 0

The remaining hold misses are input ports into ``u_slot_ctrl`` registers at
the middle of the west edge (``seq_op``, ``seq_mask``, ``seq_mask_slot``).
Their clock arrives 140 ps after the mean arrival that the input budgets count
from, on a leaf that a long-wire buffer of the builder drives from the channel
between tile columns 0 and 1. Global routing cannot cross the tiles below M7,
whose direction is vertical, so that leaf net detours through a channel
between tile rows and its slew reaches 497 ps at SS. A second tree experiment,
with one root buffer for each band of registers (west, north, south), kept the
registers within 100 ps of each other but at about 1 ns of insertion delay,
because the builder balanced the clock gates' subtrees with 256 delay buffers;
it was not adopted.

The branches from the tile tree's centre to its west and east buffers detour
through the channel between tile rows 1 and 2 as well, about 190 um each, and
reached 354 ps of slew at global route. The tile tree uses BUFx24 from the
next run on.

Not run here: detailed routing (the top is rebuilt on the routed tile's views
next), the typical corner, and the shift mode with the tree.
