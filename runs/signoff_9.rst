Sign-off 9: the three crossing mends signed off at both levels
==============================================================

The run took the top's mended crossings through both levels: the ERROR clear
acknowledge in a compute reset and the ``LINES`` hold (commit ``a4b9fbf``),
and the ERROR clear request and mask kept through a fabric reset (commit
``e44eff2``). The build folder of signoff_8 was gone, so both levels were
laid out again from an empty folder. The tile's RTL and flow did not change,
so its flow was started first, by ``make -j1 THREADS=8 tile-eco-gds`` in a
clean clone of ``853ab99`` (15:47 to 16:17), while the third mend was
written. The clone was then brought to ``214b3c5`` and ``make -j signoff``
found the tile flow done by its stamps. During the run the clone was brought
to ``ec34b5e``, which adds an ERROR set and clear to the four-state reset
simulation and its bad input; none of the flow's or sign-off's inputs
changed, and the checks stage, which runs that simulation, started after it.

.. code-block:: text

   stage         threads  start     end       wall      result
   tile-flow     8        16:17:11  16:17:11  0:00:00   ok (run before, 0:30)
   tile-signoff  5        16:17:11  16:29:36  0:12:25   SIGNOFF PASS rdu_tile: 27 passed
   top-flow      10       16:17:11  18:07:46  1:50:35   ok
   top-signoff   9        18:07:46  18:48:25  0:40:39   SIGNOFF PASS rdu_top: 29 passed
   handoff       6        18:07:46  18:11:10  0:03:24   ok
   checks        6        18:11:10  18:46:06  0:34:56   ok
   make signoff: PASS, wall time 2:31:14

The tile is signoff_7's to the picosecond (setup +16.4 ps, hold +4.9 ps,
20,398 endpoints, 14.889 mW, drop 0.29%), and its recording left its rows
of ``runs/signoff.csv`` unchanged.

The top's flow
--------------

The third mend adds four flops to the fabric (the reset history) and
changes the clear logic, so the top's netlist differs from signoff_8's and
it placed differently again. The clock tree moved six tree nodes off the tile
array to their bands (the rule of commit ``86bd91b``) and 777 tree buffers
and gates beside their loads. Global route ran extra iterations to remove
overflow, turned off the non-default rule of two clock nets, and ended with
no overflow:

.. code-block:: text

   Total          9231314        546063            5.92%             0 /  0 /  0

Hold repair took 4,601 buffers at the tree and 93 at global route, against
2,418 at global route in signoff_8's second attempt. Detailed routing took
29 minutes with no violations, and the ECO and its reroute then 38 minutes.
The Vt pass swapped 17 cells, 16 of them for hold on the sequencer inputs
(for example ``mask_in[3]_reg`` from SDFHx1 L to R, -8.5 to -3.9 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - TNS
     - Hold (FF)
   * - clock tree
     - -22.3 ps
     - -216.3 ps
     - -3.8 ps
   * - global route, after repair
     - -8.7 ps
     - -40.6 ps
     - -14.1 ps
   * - routed (6_final)
     - -6.3 ps
     - -16.2 ps
     - -17.6 ps at ``command_slot[1]_reg``
   * - ECO, after its reroute
     - +0.7 ps
     -
     - -11.6 ps
   * - Vt pass (7_eco)
     - +7.4 ps
     - 0
     - +1.5 ps at ``mask_in[3]_reg``

These are the flow's own figures. The ECO inserted 1 and then 59 hold
buffers and resized 111 cells (95 of them in Vt) before its reroute.

.. image:: img/signoff_9_top.png
   :alt: rdu_top after its ECO and Vt pass, run signoff_9

Sign-off and checks
-------------------

Sign-off at the top passed every check. Its slack items:

.. code-block:: text

   setup/func/SS pass 0.007432 ns (at least 0), seq_mask[21] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[21]_reg/D
   hold/func/FF pass 0.001651 ns (at least 0), seq_mask[3] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[3]_reg/D
   port_skew/func/SS/clk pass 0.028898 ns (at most 0.04715), col_term[0]_reg/CLK at 0.6222, mean 0.5933; 0 of 1106 port registers over
   slew/func/TT pass 44.395 ps (at most 60), col_term[25]_reg/CLK; 0 of 6754 pins over
   drop/VDD pass 1.3056 % (at most 2), 9.14 mV at clock_balance_4599400 (13.23, 285.93)
   cells pass 17220 cells (at most 48000), buffers and ties aside; 32000 planned

The hold margin at ``seq_mask[3]`` is 1.7 ps, the smallest of the signed-off
runs (3.3 ps in signoff_7). Paths that touch the plane store macros rest on
their typical-only timing view and are estimates. The crossings check took the
qualified crossing of ``fab_clear_mask`` with its new reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_7
     - signoff_9
   * - top setup (SS), hold (FF)
     - +4.0 ps, +3.3 ps
     - +7.4 ps, +1.7 ps
   * - flat timing, setup and hold
     - +4.1 ps, +3.3 ps
     - +7.6 ps, +1.7 ps
   * - top cells, buffers and ties aside
     - 17,148
     - 17,220
   * - top clock slew (TT)
     - 46.0 ps
     - 44.4 ps
   * - static drop at the top (VDD)
     - 1.57%
     - 1.31%
   * - standard-cell power, full / idle / partial
     - 276.0 / 13.5 / 94.1 mW
     - 276.6 / 14.1 / 94.7 mW
   * - idle and partial ratios
     - 4.9%, 34.1%
     - 5.1%, 34.2%
   * - SLVT share, gated flops
     - 2.27%, 99.51%
     - 2.25%, 99.51%

Every project check passed on the final databases: gating, SLVT,
utilization and channels (8.05 and 8.09 um), the top's floorplan targets, the
four-state reset simulation (with its new ERROR set and clear), the ``LINES``
capture and ERROR clear crossing simulations, the reset synchronizer check,
flat timing, the clock tree figures, the scan shift of the tile's 4 chains
and the top's 18 (the fabric chains now 254 and 255 flops), and the power
figures with every pin annotated. After the run, ``make handoff-compare``
passed at both levels on the views of the handoff stage; at a single port
the top's view reads up to 12.0 ps less setup slack than the netlist
(``plane_tdata[34]``, not the worst port of its group).

Not run: ``make release`` and ``make power-breakdown`` on these databases.
The make signoff wall time is not that of one call from a clean checkout,
since the tile flow ran beforehand.
