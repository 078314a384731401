Sign-off 6: SIGNOFF PASS at both levels from one make signoff on a clean checkout
=================================================================================

``make -j signoff`` on commit ``9cc4b31`` in a clean clone with an empty
build folder. The commit holds the Vt pass that offers each failing path's
launch and capture registers and flat timing against the top's own
reference register (run record eco_vt_1). An earlier start of the same run
on commit ``1db36a9`` was stopped after 30 minutes, in the tile's flow, to
take in those two changes; nothing of it was used.

.. code-block:: text

   make signoff: 2026-12-22 06:51:34 to 2026-12-22 09:46:14 UTC, wall time 2:54:40

   stage         threads  start     end       wall      result
   tile-flow     8        06:51:34  07:28:31  0:36:57   ok
   tile-signoff  5        07:28:31  07:43:11  0:14:40   SIGNOFF PASS rdu_tile: 27 passed
   top-flow      10       07:28:31  09:11:46  1:43:15   ok
   top-signoff   9        09:11:46  09:46:14  0:34:28   SIGNOFF PASS rdu_top: 29 passed
   handoff       6        09:11:46  09:14:23  0:02:37   ok
   checks        6        09:14:23  09:41:54  0:27:31   ok

   make signoff: PASS

A CI run at 6 threads (a clean clone of ``9cc4b31``, 18.1 minutes, passed)
shared the machine during the tile's flow. The tile's release run
(``signoff run --release``, 5 threads) ran beside the top's flow from 07:55
and gave SIGNOFF PASS with 28 checks. The top's release was not run.

Tile
----

The tile is signoff_5's: SIGNOFF PASS with 27 checks, setup +16.4 ps, hold
+4.9 ps, 20,398 endpoints, 49.9% utilization in the locked outline of
7,991.8 um2, 14.889 mW.

Top
---

``runs/img/signoff_6_top.png`` shows the routed top after its ECO and Vt
pass. The top's stages up to 6_final matched signoff_2's, not signoff_5's
(placement at 10 threads is not repeatable, and two outcomes have now been
seen): global route -9.2 ps setup and -55.5 ps hold with 632 hold buffers
(signoff_2: -9.2, -55.5, 630; signoff_5: -12.8, -14.8, 2,180), balance
target 683.6 ps at SS; 6_final +11.4 ps and -62.5 ps.

.. code-block:: text

   tree        4,520 hold buffers
   ECO         7_eco_before: setup +11.4, hold -80.4 ps (its session); 166 SLVT hold buffers,
               92 cells resized (86 Vt swaps); 34,637 nets rerouted, 0 router violations;
               after: setup +5.7, hold +2.8 ps
   Vt pass     2 swaps: u_plane_store.g_ram[3].u_ram.write_enable_reg SDFHx1 L -> R (hold +1.5 -> +8.4 ps),
               hold18712 BUFx2 SL -> L (+1.7 -> +2.8 ps); worst slack max 5.7, min 2.8 (its session)

Sign-off (29 checks passed; DRC 34 minutes):

.. code-block:: text

   PASS  slack     42 of 42: setup/func/SS +6.4 ps (seq_mask[23] to mask_in[23]_reg/D);
                   hold/func/FF and hold/shift/FF +4.3 ps (seq_mask[12] to mask_in[12]_reg/D); 45,422 endpoints
   PASS  clocks    slew/func/TT 44.98 ps (at most 60), 0 of 6,748 pins over;
                   port_skew/func/SS/clk 33.2 ps (at most 47.15), 0 of 1,106 port registers over
   PASS  ir        drop/VDD 1.587 %, drop/VSS 1.521 % (at most 2)
   PASS  size      17,148 cells, buffers and ties aside (at most 48,000)
   PASS  power     405.2 mW (workload, TT)

Project checks on the final databases (checks stage):

.. code-block:: text

   gating     99.51% of 81,980 flops behind a clock gate (at least 95%)
   SLVT       2.27% of 398,457 cells (at most 28%)
   utilization 0.499 of the tile core; channels 8.046 and 8.088 um
   reset-x, scan shift (tile 4, top 18 chains), floorplan: PASS
   flat timing SS setup +6.8 ps (inside tiles +20.0, inside the top +6.8, across edges +250.6)
   flat timing FF hold  +3.3 ps (inside tiles +6.4, inside the top +4.2, across edges +3.3)
   power at TT, every pin annotated at both levels in all three runs:
     rdu_top own cells 33.393 / 12.120 / 22.157 mW (full / idle / partial)
     total             276.041 / 13.508 / 94.135 mW
     plane store macros 69.2 mW, an estimate on the typical-only view
     idle ratio 4.9% (at most 15%), partial ratio 34.1% (at most 40%)

Not run after this make signoff: ``make handoff-compare``, ``make
power-breakdown`` and the top's ``--release``. The clock tree figures were
written by the checks stage and are not copied into this record.
