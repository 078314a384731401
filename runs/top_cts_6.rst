Top clock tree 6: a balance by register group at SS and FF
==========================================================

The top's second full run (top_route_2) missed setup by 72.3 ps at the
sequencer inputs, port register skew by 127.0 ps against 47.15 ps, and had 183
clock pins over 60 ps at TT. These runs looked for the cause in the final
database of top_route_2 and tried the cures on the tree stage, with
``flow/top/cts.tcl`` run by hand on the placed database of the current flow
at 8 threads (``/var/cache/rdu-exp``). They are experiments, and their
databases were not kept.

Cause
-----

The balance of top_route_2 measured each band's mean. Within a band the
registers differ by the make-up of their clock paths. The registers without a
clock gate hang directly on the band tree, and a gate with its own tree adds
40 to 90 ps at SS, so the ungated registers, which hold most of the
sequencer's port registers, were the earliest. Arrivals at SS on the final
parasitics of top_route_2:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - mean arrival, SS
   * - west band, without a gate (slot control among them)
     - 116
     - 562.4 ps
   * - west band, slot control gates of 32 registers
     - 8 x 32
     - 594.7 to 596.9 ps
   * - west band, skew and plane read gates of 136 registers
     - 9 x 136
     - 637.0 to 655.1 ps
   * - north band, ``u_plane_read.g_col_group[0]``
     - 136
     - 761.0 ps
   * - tiles' registers (pin arrival and the tile's mean insertion)
     - 16 tiles
     - 650.0 ps

The clock slew at TT came from the tree builder. On a gated net whose
registers spread 173 um along the north band, its H-tree put a leaf buffer
105 um from the six registers that it drove
(``clknet_4_9__leaf_u_skew.g_col[3].g_stage[2].stage_clk``), and 96 clock nets
had a load more than 50 um from its driver. The late group
``g_col_group[0]`` had its gate at the middle of registers that lie in two
bands, 40 um from the root of its own tree, which its x1 output drove at
271 ps of slew.

Changes
-------

- After the tree, every buffer of the ``clk`` trees and every gate moves to
  the middle of its loads, leaves first, and long clock wires are repaired
  only then (``repair_clock_nets``). The builder's dummy loads move with their
  driver.
- The balance works on register groups: the registers behind one gate, the
  ungated registers on one band tree net, and each macro's read or write
  clock. The band roots are first brought level by their median register,
  then every group and the tiles are brought to one target, the later of the
  tiles' registers and the arrival below which 95% of the top's registers
  lie.
- The balance counts at SS and FF together. A BUFx12f in a chain adds about
  15 ps at SS and 10.3 ps at FF, a ratio of 0.69, where a gated tree's ratio
  is about 0.6. Balanced at SS alone, a slot control group was 29 ps late at
  FF, and the sequencer input ``seq_mask_valid`` then missed hold by 39.8 ps
  with only 95.8 ps of setup left at SS. Each group now gets the mean of the
  buffer counts that the two corners ask for.
- On ``fab_clk`` the builder balances the ungated registers against the write
  clocks and the gates, which it counts as macros, with a chain of delay
  buffers. Without its dummy loads that chain grew to 41 buffers and put the
  ungated fabric registers 240 ps after the gated ones (-417 ps of hold before
  repair). The dummy loads stay, the chain is tapped earlier (15 of 42
  buffers skipped), the unloaded rest is removed when global route reads the
  database, and ``fab_clk`` gets the same group balance.
- Hold is repaired with plain buffers first. With the hold cells (HB4xp67
  adds about 2.7 times its FF delay at SS) the repair stalled on the
  sequencer inputs and left -30 ps after 61 cells; plain buffers left -3.6 ps.
- Deleting a buffer during the balance stopped the parasitics estimate with
  ``[ERROR EST-0104] inconsistent parasitics state``, with database and with
  resizer deletion alike, so the balance never removes a cell: a late group
  moves up one tree stage onto a net that keeps its other loads.

.. list-table::
   :header-rows: 1

   * - after the tree stage, placement parasitics
     - top_route_2
     - groups at SS (s4b)
     - groups at SS and FF, plain hold buffers (final)
   * - ``clk`` group means, SS
     - 557.9 to 761.0 ps (final parasitics)
     - 656.0 to 705.0 ps
     - 633.7 to 705.0 ps (tiles 665.5 ps)
   * - ``clk`` group means, FF
     -
     -
     - 409.6 to 473.8 ps (tiles 415.8 ps)
   * - ``fab_clk`` group means, SS
     - 539.4 to 619.5 ps (final parasitics)
     - 637.6 to 652.9 ps
     - 624.0 to 669.6 ps
   * - setup, SS
     - +9.2 ps
     - +4.2 ps
     - -4.2 ps
   * - hold, FF
     - -25.4 ps
     - -39.8 ps
     - -5.9 ps
   * - hold cells after the tree
     - 2,509
     - 66
     - 4,523 plain buffers

The groups are balanced to within 72 ps at SS, most of them within 20 ps;
the latest group (9 registers on one delay net) was over-delayed by its first
round and is not taken back, since the balance does not remove cells.
