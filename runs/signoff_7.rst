Sign-off 7: SIGNOFF PASS at both levels again, from a clean checkout, in 5 h 27 min
===================================================================================

``make -j signoff release`` on commit ``7a95826`` in a clean clone with an
empty build folder. The commit differs from signoff_6's ``9cc4b31`` only in
run records, documents, ``runs/signoff.csv`` and two rows of
``signoff/pending``, so the flow, constraints and RTL are signoff_6's.
The run was meant to give the databases of release 1.1.

.. code-block:: text

   make signoff: 2026-12-22 16:47:22 to 2026-12-22 22:14:50 UTC, wall time 5:27:28

   stage         threads  start     end       wall      result
   tile-flow     8        16:47:22  17:46:28  0:59:06   ok
   tile-signoff  5        17:46:28  18:10:46  0:24:18   SIGNOFF PASS rdu_tile: 27 passed
   top-flow      10       17:46:28  21:09:16  3:22:48   ok
   top-signoff   9        21:09:16  22:14:50  1:05:34   SIGNOFF PASS rdu_top: 29 passed
   handoff       6        21:09:16  21:15:22  0:06:06   ok
   checks        6        21:15:22  22:14:36  0:59:14   ok

   make signoff: PASS

Both levels came out as in signoff_6, yet every stage took 1.6 to 2.0 times
as long (tile flow 59 against 37 minutes, top flow 3 h 23 against 1 h 43,
the top's DRC 65 against 34 minutes, the checks 59 against 28). The single
threaded checks slowed as much as the threaded flows, and the machine was
otherwise loaded only by a CI run at 4 threads (18:19 to 18:49) and the
tile's release at 5 threads (19:34 to 19:58), both inside the 15 cores. We
take it that this host is slower than signoff_6's. The wall time misses the
five hours that the block's sign-off must fit in, so that target is open
again.

Tile
----

The tile is signoff_6's to the picosecond: SIGNOFF PASS with 27 checks,
setup +16.4 ps, hold +4.9 ps, 20,398 endpoints, 49.9% utilization in the
locked outline, 14.889 mW. Its release run (``signoff run --release``, 5
threads, 19:34 to 19:58, its own ``--out``) gave SIGNOFF PASS with 28
checks.

Top
---

``runs/img/signoff_7_top.png`` shows the routed top after its ECO and Vt
pass. Up to global route the top matched signoff_6 (balance target 683.6 ps
at SS, 8 far clock pins buffered, global route -9.2 ps setup and -55.6 ps
hold). The hold repair there inserted 522 buffers and left -8.1 ps on 47
endpoints.

.. code-block:: text

   tree        4,520 hold buffers; worst slack -9.5 / -4.3 ps
   global route 522 hold buffers; -9.2 / -55.6 ps before repair
   6_final     +10.8 / -62.2 ps
   ECO         7_eco_before -80.7 ps hold; 429 hold buffers (382 + 47),
               92 cells resized (87 Vt swaps); 34,586 nets rerouted, 0 router violations
   Vt pass     0 swaps; worst slack max +3.1, min +3.3 ps (its own sessions)

Sign-off (29 checks passed; DRC 65 minutes):

.. code-block:: text

   PASS  slack     setup/func/SS +4.0 ps (seq_mask[17] to mask_in[17]_reg/D);
                   hold/func/FF +3.3 ps (access_row_mask[24]_reg to tag_row_mask[18]_reg/SI);
                   output setup +47.4 ps (seq_error), output hold +42.3 ps at FF (flag_adv[962]);
                   recovery +192.2 ps at SS (rst_n)
   PASS  clocks    slew/func/TT 46.0 ps (at most 60), 0 of 6,748 pins over;
                   port_skew/func/SS/clk 32.6 ps (at most 47.15), 0 of 1,106 port registers over;
                   mean arrival clk 590.3 / 445.8 / 365.3 ps, fab_clk 570.7 / 430.8 / 353.6 ps (SS / TT / FF)
   PASS  ir        drop/VDD 1.572 % at (12.8, 270.8), drop/VSS 1.531 % at (12.8, 248.4) (at most 2)
   PASS  size      17,148 cells, buffers and ties aside (at most 48,000)
   PASS  power     405.2 mW (workload, TT), 100% of 108,476 pins annotated
   PASS  drc       0 violations; 258,220 markers in 18 rules that stock blocks break too

Project checks on the final databases (checks stage):

.. code-block:: text

   gating       99.51% of 81,980 flops behind a clock gate (at least 95%)
   SLVT         2.27% of 398,469 cells (at most 28%)
   utilization  0.499 of the tile core; channels 8.046 and 8.088 um
   floorplan    68 of 68 top targets; reset-x, reset synchronizers, scan shift (tile 4, top 18 chains): PASS
   flat timing  SS setup +4.1 ps (inside tiles +19.9, inside the top +4.1, across edges +251.8)
   flat timing  FF hold  +3.3 ps (inside tiles +6.4, inside the top +3.3, across edges +4.6)
   clock trees  top registers 585.3 / 634.5 / 716.9 ps at SS, tiles' 602.8 / 633.6 / 659.5 ps
   power at TT, every pin annotated at both levels in all three runs:
     rdu_top own cells 33.397 / 12.122 / 22.160 mW (full / idle / partial)
     total             276.045 / 13.510 / 94.138 mW
     plane store macros 69.2 mW, an estimate on the typical-only view
     idle ratio 4.9% (at most 15%), partial ratio 34.1% (at most 40%)

The flag pin page was generated again from this database (``make
flag-pin-table FLAG_PIN_RUN=signoff_7``); no pin moved since top_route_1.

Release
-------

The tile's release passed (above). The top's ``signoff run --release`` (9
threads, its own ``--out``) was started at 22:14:56 on the signed databases,
after ``make release``'s own stages had been stopped so that the tile's
release did not run a second time. It was stopped unfinished when the
session's time ran out, since its DRC alone takes about 65 minutes on this
host. ``make handoff-compare`` and ``make power-breakdown`` were not run on
this run's views and databases. Release 1.1 is therefore not cut.
