Sign-off 1: make signoff from a clean checkout
==============================================

The first run of ``make -j signoff`` from a clean clone of commit ``26235f8``
into an empty build folder, on this 15-core machine. It built the tile to GDS
with its hold ECO, signed the tile off, and built the top through detailed
routing and its final stage. The top's new timing ECO (``make top-eco``)
stopped in detailed routing, so the top's sign-off, the hand-off views and
the project's checks were skipped by the run, as the stage script intends.

.. code-block:: text

   stage         threads  start     end       wall      result
   tile-flow     8        12:22:01  13:04:22  0:42:21   ok
   tile-signoff  5        13:04:22  13:25:05  0:20:43   SIGNOFF PASS rdu_tile: 27 passed
   top-flow      8        13:04:22  15:33:40  2:29:18   failed (exit 2): build/rdu_top/7_eco.odb
   top-signoff   9                            -         skipped, since top-flow did not finish
   handoff       6                            -         skipped, since top-flow did not finish
   checks        6                            -         skipped, since top-flow did not finish
   make signoff: FAIL (top-flow top-signoff handoff checks), wall time 3:11:39

Tile
----

The tile came out exactly as tile_eco_2: the same cells (22,958, of them 567
hold cells), setup +16.4 ps and hold +6.4 ps after its ECO, and sign-off's
recording run wrote the same 17 figures to ``runs/signoff.csv``. Sign-off
gave SIGNOFF PASS at ``rdu_tile`` with 27 checks passed. The tile's stages
took 2 minutes to floorplan and place, 4 for the tree, 6 for global route, 13
for detailed route and 15 for the ECO, which reroutes every signal net.

Top
---

``runs/img/signoff_1_top.png`` shows the routed top (6_final). The tree stage
gave exactly the groups of top_cts_6 (means 633.7 to 705.0 ps at SS and 409.6
to 473.8 ps at FF).
Stage times: synthesis to placement 7 minutes, tree 5, global route 36,
detailed route 59 (no violations after the fourth iteration), final stage 1.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - hold buffers added
     - note
   * - tree
     - -4.2 ps
     - -5.9 ps
     - 4,523
     - 3,573 endpoints missed hold before the repair, worst -82.4 ps
   * - global route
     - -6.9 ps
     - -18.1 ps
     - 2,304
     - groups 648.1 to 713.8 ps at SS, 419.1 to 472.0 ps at FF; no overflow
   * - final (6_final)
     - -6.7 ps
     - -48.8 ps
     - 0
     - 29,380 cells of the top's own; 4 pins over 320 ps of slew at SS

The hold buffers, 6,827 in all, sit mostly on three kinds of path: the flag
aligner's shift stages (912 chains start at an aligner flop), the scan links
(1,643 buffers end on an SI pin) and the tiles' flag outputs into the
aligner (313 chains). Each aligner stage has its own clock gate and its own
tree of 16 leaf buffers, so neighbouring flops of two stages hang on
separate trees, and the trees differ by up to 64 ps at FF after the balance.

The final stage's hold misses are all at the sequencer inputs
(``seq_mask`` into the slot state's ``mask_in`` registers, -48.8 ps, and
``seq_slot``). Their budgets count from the register nearest the top's mean
arrival at each corner, and the capture registers sit 14 ps before that mean
at SS and 14 ps after it at FF (``mask_in[1]``: 615.2 and 374.2 ps against
629.2 and 359.8 ps, without derates).

Top ECO
-------

The ECO repaired setup by two Vt swaps (+2.9 ps) and hold with 6 buffers,
after which the hold repair reported ``Unable to repair all hold checks
within margin`` with 16 sequencer inputs still at -11.0 ps. Their endpoints
had 50 to 60 ps of setup left. Detailed routing then stopped in its second
iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 262.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_slot_ctrl.g_slot\[3\].g_used.u_state.active_row_mask\[27\]_reg/SE does not have access point

This is the error that stopped the tile's first ECO (tile_eco_1): the nets on
new and moved cells lost their wires, the others kept theirs, and a pin was
left without an access point. The tile's ECO reroutes every signal net from
the guides and has not met it since.

Probes on a copy of the final database (``repair_timing`` only, no routing,
2 threads, with the SDC still read before the parasitics) showed:

- a hold pass with ``-allow_setup_violations`` after the normal passes, and
  the sizing pass again: setup +1.2 ps and hold +5.0 ps on the extracted
  parasitics of 6_final, where the normal passes left hold at -11.0 ps;
- ``repair_design`` in the ECO fixed three of the four slew violations but
  left the session on wire-load estimates for the new nets (``EST-0027``), and
  the hold repair that followed added 150 buffers instead of 6, so it was
  left out.

The ECO now reroutes every signal net from the guides, as the tile's does,
reads the SDC after the parasitics (see the sign-off below) and has the
extra hold pass. That version ran by hand on a copy of 6_final at 6 threads
(``/var/cache/rdu-exp/eco2``, not kept), beside other runs, in 70 minutes:

.. code-block:: text

   worst slack max 19.9            (before the repair, as sign-off sees 6_final)
   worst slack min -80.5
   final |       0 |      78 |            0 |    +0.0% |   5.020 |   0.000 | tag_ref[14]_reg/SI
   [INFO RSZ-0051] Resized 47 instances: 4 up, 0 up match, 0 down, 43 VT
   eco: 36068 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 router violations

Sign-off's slack, clock and electrical checks on the result (``--only
slack,electrical,clocks``, not recorded):

.. code-block:: text

   fail setup/func/SS: -0.011301 ns (at least 0), seq_mask[21] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[21]_reg/D; 18 of 21630 endpoints miss
   fail hold/func/FF: -0.003104 ns (at least 0), col_en[18]_reg/QN to col_en[26]_reg/SI; 3 of 21586 endpoints miss
   fail slew/func/TT: 162.72 ps (at most 60), tile_rst_n[4]_reg/CLK; 15 of 6748 pins over
   fail slew/func/SS: 4 pins over; worst _19173_/A 0.3781 ns (at most 0.32)

The sequencer inputs' hold was met at SS and TT, but their buffers took the
setup window: before the repair sign-off saw +27.6 ps of setup on
``seq_ref[3]`` and -59.2 ps of hold at FF on ``seq_mask[1]``, and a buffer
that adds a picosecond at FF adds about 1.6 at SS. Their registers are
clocked after the mean at FF and before it at SS, because the balance's
delay buffers (BUFx12f, 15.0 ps at SS and 10.3 ps at FF) change less from SS
to FF than the gated trees that set the mean. The fix belongs in the
balance: the port-register groups brought to the mean at both corners with
two kinds of delay cell whose SS-to-FF ratios differ. The clock slew at
``tile_rst_n[4]_reg`` comes from one balance net that drives 13 registers in
the west band and this one 109 um away in a tile channel, and needs a clock
wire repair after the balance at global route.

Sign-off of the final database
------------------------------

With the ECO stopped, the top's final database 6_final was taken to GDS with
``make top-gds`` (the flow of the same commit) and signed off with ``signoff
run signoff/rdu_top.toml -j 10 --record``, with the configuration's two file
names pointed at ``6_final`` (an edit of the checkout that was not committed;
the configuration now takes ``-D final=6_final`` for this). It took 43
minutes, 27 of them in DRC over 396 windows.

.. code-block:: text

   FAIL  slack        36 of 43 items passed, 84 s
         fail hold/func/SS: -0.083014 ns (at least 0), seq_mask[1] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[1]_reg/D; 14 of 21586 endpoints miss
         fail hold/func/FF: -0.059233 ns (at least 0), seq_mask[1] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[1]_reg/D; 95 of 21586 endpoints miss
   FAIL  clocks       14 of 17 items passed, 281 s
         fail slew/func/TT: 146.06 ps (at most 60), tile_rst_n[4]_reg/CLK; 15 of 6748 pins over
   OPEN  electrical   7 of 13 items passed, 78 s
         fail slew/func/SS: 4 pins over; worst u_slot_ctrl.u_tag_gate.u_icg/ENA 0.3789 ns (at most 0.32)
   PASS  drc, lvs, routing, ir (1.12%), power (225.7 mW), bench, gatesim, equiv, mutants, levels, goals and 15 more
   SIGNOFF FAIL rdu_top (not signed off): 26 passed; failed: slack, clocks, record; open: electrical

The record check failed only because ``signoff/pending`` still had a row for
the missing recording run; the run wrote its 18 figures to
``runs/signoff.csv``. Setup (+19.9 ps at SS) and port register skew (41.2
ps against 47.15 ps) passed, so their rows left ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_2
     - signoff_1 (6_final)
   * - setup, SS
     - -72.3 ps, 57 endpoints
     - +19.9 ps
   * - hold, worst corner
     - -10.2 ps FF, 9 scan links
     - -83.0 ps SS, sequencer inputs (95 endpoints at FF)
   * - port register skew
     - 127.0 ps
     - 41.2 ps
   * - clock pins over 60 ps at TT
     - 183 (133.8 ps worst)
     - 15 (146.1 ps worst)
   * - slew violations, SS
     - 2 (343 ps worst)
     - 4 (378.9 ps worst)
   * - static IR drop, VDD
     - 1.04%
     - 1.12%
   * - top cells of its own
     - 25,056
     - 29,380
   * - DRC, LVS
     - not run
     - pass

The hold misses have one cause that the flow's own timing did not show. The
port budgets count from the register nearest the mean clock arrival, which
the SDC finds when it is read. The flow's sessions read the SDC before the
parasitics and picked ``ref_term[13]_reg`` of slot 3 (571.0 ps early arrival
at SS); sign-off, which reads its parasitics first, picked
``u_skew.g_col[2].g_stage[1].term[13]_reg`` (536.8 ps). So the flow saw
-48.8 ps where sign-off sees -83.0 ps, and +34 ps less setup. Read after the
parasitics, the ECO's session sees +19.9 ps setup and -80.5 ps hold, as
sign-off does.

Flat timing and clock tree figures
----------------------------------

``make flat-timing clock-tree-figures`` with ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF`` naming 6_final, after the sign-off above:

.. code-block:: text

   flat timing SS setup: worst slack 19.9 ps
   flat timing FF hold: worst slack -52.1 ps
   flat timing FF hold: 73 violating endpoints of 169669
       -52.1 ps  seq_mask[1] -> u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[1]_reg/D
   five worst paths crossing a tile boundary:
         0.7 ps  plane_row_en[4]_reg/QN -> u_tile_r0c0/row_en_out[4]_reg/D

   rdu_top  SS     clk     top registers      6237   551.5   625.2   674.2   122.7
   rdu_top  SS     clk     tile registers    75232   602.0   633.7   658.6    56.7
   rdu_top  FF     clk     top registers      6237   359.2   385.4   430.8    71.6
   rdu_top  FF     clk     tile registers    75232   374.6   397.1   420.0    45.4

The tiles' registers are now clocked 8.5 ps after the top's at SS (135 ps in
top_route_1), and flat hold across tile edges is met (-6.2 ps in
top_route_2). The only flat misses are the sequencer inputs.

Not run
-------

The hand-off views and the project's other checks (scan shift, reset simulation, gating and SLVT shares, utilization,
power figures, the top's floorplan targets) were not run on these databases.
The top's static drop at the tile's sustained power (14.9 mW, see
``signoff/pending``) was not run.
