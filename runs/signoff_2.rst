Sign-off 2: make signoff with the sequencer window and the clock squares
========================================================================

The second ``make -j signoff``, on commit ``4c04d34``, in a clean clone whose
build folder held only the tile. The tile had been built in the same folder
by ``make signoff-tile-flow`` from commit ``2f19219`` (18:08 to 18:47 UTC,
0:38:36 on 8 threads); no tile input changed between the two commits, and
make found the tile up to date by content. So this is not yet a single
``make signoff`` from a clean checkout, and its wall time leaves out the
tile's flow.

.. code-block:: text

   stage         threads  start     end       wall      result
   tile-flow     8        19:26:42  19:26:43  0:00:01   ok (up to date)
   tile-signoff  5        19:26:43  19:45:01  0:18:18   SIGNOFF PASS rdu_tile: 27 passed
   top-flow      10       19:26:43  21:32:59  2:06:16   ok
   top-signoff   9        21:32:59  22:09:59  0:37:00   SIGNOFF FAIL rdu_top: 26 passed; failed: slack, electrical; open: clocks
   handoff       6        21:32:59  21:35:57  0:02:58   ok
   checks        6        21:35:57  22:05:53  0:29:56   ok
   make signoff: FAIL (top-signoff), wall time 2:43:17

With the tile's flow the block took 3:21:53 from an empty build folder.

Tile
----

The tile came out as in signoff_1 and tile_eco_2: 22,958 cells, setup
+16.4 ps and hold +4.9 ps in sign-off, 49.9% utilization in the locked
outline. Sign-off gave SIGNOFF PASS with 27 checks, and ``signoff run
--release`` on it afterwards gave SIGNOFF PASS with 28 (not recorded, since a
release run writes no figures).

Top
---

``runs/img/signoff_2_top.png`` shows the routed top after its ECO. The top's
stages took 2 minutes for synthesis, 5 to place, 4 for the tree, 36 for
global route, 40 for detailed route (10 threads, no violation after the
fourth iteration), 38 for the ECO and half a minute for the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - hold buffers added
     - note
   * - tree
     - -9.5 ps
     - -4.3 ps
     - 4,520
     - clk groups 632.3 to 713.0 ps at SS, 409.6 to 479.6 ps at FF
   * - global route
     - -9.2 ps
     - -55.5 ps
     - 630
     - groups 664.9 to 719.8 ps at SS, 421.6 to 453.9 ps at FF; no pin over
       a limit; the hold misses are the sequencer inputs
   * - final (6_final)
     - +11.7 ps
     - -62.8 ps
     - 0
     - no pin over a limit
   * - ECO (7_eco)
     - +3.9 ps
     - +1.9 ps
     - 104 (SLVT)
     - 87 cells resized (82 Vt swaps); 34,611 nets rerouted, no router
       violation

Sign-off's slack check met setup (+6.1 ps) and hold (+1.9 ps) at every
corner and mode, and the electrical check met every limit. Both checks still
failed, on the pending rows that signoff/pending kept for their old misses:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row rdu_top:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/hold/*: nothing fails under the pending row rdu_top:slack:hold/*: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 106.83 ps (at most 60), col_en[5]_reg/CLK; 1 of 6748 pins over
   PASS  drc (2215 s), lvs, routing, ir, power, size, bench, gatesim, equiv, mutants, levels, goals and 14 more

One clock pin is over the slew limit. The tree builder hung ``col_en[5]_reg``
on the leaf of the ``u_plane_read.g_col_group[0]`` gate's tree whose other
loads lie 85 um away (leaf buffer at 36.6, 385.4 um, the register at 35.6,
300.6 um). The squares of the balance only split registers without a gate.
Seven more clock pins lie over 60 um from their driver and stay under the
limit. The pending rows for hold and slew were removed after this run, and
the top's release run on the same databases (below) had only the clock row
pending.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_1 (6_final)
     - signoff_2 (7_eco)
   * - setup, SS
     - +19.9 ps
     - +6.1 ps
   * - hold, worst corner
     - -83.0 ps SS
     - +1.9 ps
   * - port register skew
     - 41.2 ps
     - 33.1 ps
   * - clock pins over 60 ps at TT
     - 15 (146.1 ps)
     - 1 (106.8 ps)
   * - other pins over the slew limit
     - 4 (378.9 ps)
     - 0
   * - static IR drop, VDD
     - 1.12%, tiles at 4.67 mW
     - 1.57%, tiles at 14.89 mW
   * - sign-off power
     - 225.7 mW
     - 405.1 mW
   * - top cells of its own
     - 29,380
     - 31,118 (1,679 SLVT)

Sign-off now counts each tile at the 14.89 mW of its sustained window, so
the top's drop of 1.57% is the full-load figure that signoff_1 lacked.

Project checks
--------------

Every check in the stage passed on the final databases (7_eco of both
levels):

.. code-block:: text

   both levels: 81980 flops, 81582 behind a clock gate, share 99.51% (at least 95%)
   both levels: 398446 cells, 9039 SLVT, share 2.27% (at most 28%)
   PASS utilization route 0.499 (3795.7 of 7610.2 um2 core), expected 0.48 to 0.52
   PASS channel east-west 8.046 to 8.046 um, north-south 8.088 to 8.088 um
   reset-x check: PASS
   scan shift check: PASS  (tile 4 chains, top 18 chains, 0 mismatches)
   flat timing SS setup: worst slack 7.9 ps (inside a tile 20.0, inside the top 7.9, across tile edges 264.0)
   flat timing FF hold: worst slack 1.9 ps (inside a tile 6.4, inside the top 1.9, across tile edges 3.3)
   floorplan check: PASS, and FAIL (1) on its bad table
   idle ratio: 4.9% of full load (limit 15%): PASS
   partial ratio: 34.1% of full load (limit 40%): PASS

Power at TT on the final netlists and extracted parasitics, every pin
annotated (100% at both levels in all three runs):

.. list-table::
   :header-rows: 1

   * - standard cells
     - full load
     - idle
     - partial load
   * - rdu_top own cells
     - 33.3 mW
     - 12.1 mW
     - 22.1 mW
   * - rdu_tile, 16 copies
     - 242.6 mW
     - 1.4 mW
     - 72.0 mW
   * - total
     - 276.0 mW
     - 13.5 mW
     - 94.1 mW
   * - plane store macros (estimate, typical-only view)
     - 69.2 mW
     - 69.2 mW
     - 69.3 mW

Clock tree figures (``make clock-tree-figures``, late arrivals with the 5%
derate): at SS the top's registers have a mean of 634.9 ps (skew 102.4 ps)
and the tiles' registers 633.6 ps (56.4 ps); at FF 391.1 ps (53.5 ps) and
397.0 ps (45.6 ps). signoff_1 had the top's registers 8.5 ps before the
tiles' at SS; here they are 1.3 ps after.

Hand-off views
--------------

The handoff stage wrote every view from the two ``7_eco`` databases in 3
minutes (manifest of commit ``4c04d34``). ``make handoff-compare``, run after
the make signoff on the same views (1 thread), holds each level's Liberty
view against its netlist and SPEF at the ports, on the worst slack of each
corner, check and side, within 5 ps:

.. code-block:: text

   level     corner check  paths    netlist    view  view-netlist
   rdu_tile  SS     setup  inputs      35.6    33.1   -2.5
   rdu_tile  SS     setup  outputs     75.3    75.5   +0.2
   rdu_tile  FF     hold   inputs       5.0     6.0   +1.0
   rdu_tile  FF     hold   outputs     20.1    19.9   -0.2
   rdu_top   SS     setup  inputs      18.7    14.0   -4.7
   rdu_top   SS     setup  outputs     42.8    43.3   +0.4
   rdu_top   FF     hold   inputs       7.6     9.3   +1.8
   rdu_top   FF     hold   outputs     42.5    42.2   -0.3
   handoff compare rdu_tile: PASS
   handoff compare rdu_top: PASS

Port by port the views differ by more at a few ports away from the worst
ones, up to -11.1 ps at SS and +4.9 ps at FF on ``plane_tdata[37]`` of the
top, which the comparison reports but does not judge.

Release
-------

The two stages of ``make release`` were then run as their commands on these
databases (``signoff run --release``), the tile's beside the top's flow and
the top's after this record's sign-off, with the stale rows gone from
``signoff/pending`` and the clock pin's row in it:

.. code-block:: text

   SIGNOFF PASS rdu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   FAIL  clocks       14 of 16 items passed
   SIGNOFF FAIL rdu_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

A release allows nothing open, so the clock pin fails it. This is release
1.0 of the block, not signed off at the top.

Signoff 3: the clock pin in the ECO
-----------------------------------

To mend the clock pin, the ECO buffered every register or gate clock pin
more than 60 um from its driver (8 pins), ahead of its repairs, and
``make -j signoff`` ran again on a copy of this build (commit ``20802f2``,
from 22:15 UTC). The hold repair after it did not converge:

.. code-block:: text

   eco: 8 clock pins buffered beside their registers
   [INFO RSZ-0046] Found 1182 endpoints with hold violations.
       final |       0 |     971 |            0 |    +0.1% | -57.562 | -502.560 | u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[20]_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

In signoff_2 the same pass found 1,181 endpoints and ended at -4.7 ps with 62
buffers, so the clock buffers, inserted on the routed and extracted
database, upset the repair that followed. The cause was not found. The run
was stopped, and the ECO went back to the version of signoff_2.

The same buffer now goes in at global route, after the balance and ahead of
the repairs. Global route ran with it on signoff_2's tree database by hand
(trial top_grt_4, 2 threads, 43 minutes): it buffered the same 8 pins, and
the stage ended exactly as signoff_2's global route did (setup -9.2 ps, hold
-55.5 ps, no pin over a limit) with 632 hold buffers against 630. It has not
been routed or signed off.
