Sign-off 5: the first make signoff from a clean checkout, and the Vt pass
=========================================================================

``make -j signoff`` on commit ``3197332`` in a clean clone with an empty
build folder, the first run of the whole sign-off from a clean checkout in
one invocation. Its flow holds the global route's buffering of far clock
pins (commit ``aafbfec``). A second invocation on the same build after
commit ``a242e77`` ran only the new Vt pass after the top's ECO and what
follows it (below).

Signoff 4, interrupted
----------------------

The run before it, signoff_4 (commit ``d39e9c5``, the same flow and
constraints), started at 23:22 UTC the day before and was ended in the top's
detailed route at about 00:58 when the machine was shut down; nothing of its
build survived. Its tile came out as signoff_2's (SIGNOFF PASS with 27
checks, the same figures), and its top up to global route is noted below for
comparison with signoff_5.

First invocation
----------------

.. code-block:: text

   make signoff: 2026-12-22 00:35:38 to 2026-12-22 04:39:45 UTC, wall time 4:04:07

   stage         threads  start     end       wall      result
   tile-flow     8        00:35:38  01:10:44  0:35:06   ok
   tile-signoff  5        01:10:44  01:25:51  0:15:07   SIGNOFF PASS rdu_tile: 27 passed
   top-flow      10       01:10:44  03:48:39  2:37:55   ok
   top-signoff   9        03:48:39  04:39:45  0:51:06   SIGNOFF FAIL rdu_top (not signed off): 28 passed; failed: slack
   handoff       6        03:48:39  03:53:33  0:04:54   ok
   checks        6        03:53:33  04:39:08  0:45:35   failed (exit 2): flat-timing-SS flat-timing-FF

   make signoff: FAIL (top-signoff checks)

The second invocation (below) took 1 h 11 min. From an empty build folder
to both verdicts the first took 4 h 4 min, under the five
hours asked of it. A CI run at 6 threads shared the machine during the
first 18 minutes of the tile's flow, which took 35 minutes against 30 in
signoff_4. The tile's release run (``signoff run --release``, 5 threads)
ran beside the top's flow from 02:22 to 02:42 and gave SIGNOFF PASS with 28
checks.

Tile
----

The tile is the tile of signoff_2 and signoff_4: 20,398 timed endpoints,
setup +16.4 ps and hold +4.9 ps in sign-off, 49.9% utilization in the locked
outline of 7,991.8 um2, 14.889 mW. Its recording wrote the same figures to
``runs/signoff.csv`` as signoff_2's.

Top
---

``runs/img/signoff_5_top.png`` shows the routed top after its ECO. The
top's stages took 1 minute for synthesis, 2 for the floorplan, 2 to place,
4 for the tree, 39 for global route, 50 for detailed route (no violation
after the fourth iteration), 1 for the final extraction and 59 for the ECO,
whose reroute of 33,742 nets needed five iterations to reach no violation.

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
     - as in signoff_2
   * - global route
     - -12.8 ps
     - -14.8 ps
     - 2,180
     - balance target 679.7 ps at SS (683.6 in signoff_2); 8 clock pins more
       than 60 um from their driver buffered; the hold repair went from
       -60.7 to -10.1 ps at the sequencer inputs (signoff_2: 630 buffers)
   * - final (6_final)
     - -21.2 ps
     - -20.5 ps
     - 0
     - setup and hold misses at the sequencer inputs
   * - ECO (7_eco)
     - +4.9 ps
     - -5.5 ps
     - 333 (SLVT)
     - 34 cells resized (32 Vt swaps) for setup with a 20 ps margin; 0
       router violations

Placement at 10 threads is not repeatable between runs: signoff_4 and
signoff_5 had the same flow and inputs, and detailed placement mirrored
6,568 cells in one and 6,569 in the other; global route then added 2,197
and 2,180 hold buffers and ended at -7.9 and -10.1 ps. The balance target
was the same (679.7 ps) in both.

Sign-off failed only in its slack check. Every other check passed,
among them DRC (3 items, 51 minutes), LVS, routing, IR drop, clocks and the
electrical limits:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.001116 ns (at least 0), seq_mask[5] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[5]_reg/D; 1 of 21630 endpoints miss
         fail hold/func/FF: -0.008876 ns (at least 0), seq_mask[0] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[0]_reg/D; 4 of 21586 endpoints miss, by 0.01151 ns in all
         fail hold/shift/FF: the same four endpoints
   PASS  clocks       16 of 16 items passed
         slew/func/TT: 44.523 ps (at most 60), 0 of 6748 pins over
         port_skew/func/SS/clk: 0.024422 ns (at most 0.04715), 0 of 1106 port registers over
   PASS  ir           drop/VDD 1.561 % (at most 2), drop/VSS 1.5236 %

The clock pin that failed signoff_2 (``col_en[5]_reg``, 106.8 ps) is mended
by the buffer that global route now puts at every clock pin more than 60 um
from its driver: the worst clock pin is at 44.5 ps. The four hold misses are
``seq_mask[0]`` (-8.9 ps) and three scan links, ``col_en[3]_reg`` to
``col_en[5]_reg`` (-1.1 ps), ``plane_row_term[34]_reg`` to
``comp_error[2]_reg`` and ``u_plane_read.access_row_mask[23]_reg`` to
``plane_row_en[15]_reg`` (-1.0 and -0.5 ps). The setup miss at
``seq_mask[5]`` had 17.7 ps of hold to spare at FF, and ``seq_mask[0]`` had
56.5 ps of setup at SS: each sequencer window had room, and the ECO's reroute
had moved them past its margins (10 ps for hold, 20 ps for setup).

Why the ECO's own figures were better than sign-off's: it reads the SDC on
the parasitics of 6_final, and the port budgets count from the register
nearest the mean clock arrival, chosen when the SDC is read. After the
reroute that choice is stale. A session that reads the rerouted database,
its SPEF and then the SDC (both corners, as the ECO loads them) reads
``seq_mask[0]`` at -10.3 ps and ``seq_mask[5]`` at -1.5 ps; sessions of one
corner each, as sign-off runs them, read -8.9 and -1.1 ps, sign-off's own
figures.

Project checks on 7_eco (first invocation):

.. code-block:: text

   both levels: 81980 flops, 81582 behind a clock gate, share 99.51% (at least 95%)
   both levels: 398464 cells, 9145 SLVT, share 2.30% (at most 28%)
   PASS utilization route 0.499 (3795.7 of 7610.2 um2 core), expected 0.48 to 0.52
   PASS channel east-west 8.046 to 8.046 um, north-south 8.088 to 8.088 um
   reset-x check: PASS
   scan shift check: PASS
   floorplan check: PASS
   flat timing SS setup: worst slack -8.6 ps, 6 violating endpoints, all sequencer inputs inside the top
   flat timing FF hold: worst slack -1.9 ps, 4 violating endpoints inside the top (seq_mask[0] and the three scan links)
   idle ratio: 4.8% of full load (limit 15%): PASS
   partial ratio: 34.0% of full load (limit 40%): PASS

Flat timing reads the sequencer inputs differently from sign-off again
(``seq_mask[5]`` -8.6 ps against -1.1 ps at SS, ``seq_mask[0]`` -1.9 ps
against -8.9 ps at FF), since its session of both levels picks its own
reference register for the port budgets; across tile edges it gives +260.7
ps of setup and +4.8 ps of hold, and inside the tiles +20.0 and +6.4 ps.

Power at TT, every pin annotated in all three runs at both levels:

.. code-block:: text

   standard cells (mW)          full       idle    partial
   rdu_top own cells          33.105     11.796     21.848
   rdu_tile, 16 copies       242.648      1.388     71.977
   total                     275.753     13.184     93.825
   plane store macros         69.224     69.224     69.334   (estimate, typical-only view)

Clock tree figures (late arrivals with the 5% derate; count, min, mean, max,
skew in ps):

.. code-block:: text

   rdu_tile SS     clk     registers          4702   273.7   299.2   317.3    43.6
   rdu_top  SS     clk     top registers      6237   577.8   625.7   707.4   129.6
   rdu_top  SS     clk     tile registers    75232   602.8   634.0   659.3    56.5
   rdu_top  SS     fab_clk top registers       511   596.6   612.9   638.8    42.2
   rdu_top  FF     clk     top registers      6237   370.5   385.5   443.2    72.7
   rdu_top  FF     clk     tile registers    75232   374.8   397.2   420.4    45.6
   rdu_top  FF     fab_clk top registers       511   372.3   378.1   383.3    10.9

The Vt pass
-----------

The misses lie on data paths whose other check has room, so they can be
mended without moving a wire: a cell swapped for its twin of another
threshold voltage keeps its footprint and pins. ``flow/top/eco_vt.tcl`` now
runs after the ECO's reroute, on the rerouted database (``7_eco_route``),
read with its SPEF and then the SDC. On a data path that misses 2 ps it
swaps cells to a slower Vt for hold or a faster one for setup, and keeps a
swap only if the endpoint improves and the other check, over every path
through the cell and at the endpoint, stays at 2 ps or where it was. It
writes the final 7_eco database, netlist, DEF and SPEF.

On signoff_5's rerouted database it swapped 8 cells
(``build/rdu_top/reports/7_eco_vt_swaps.txt``), in its own session of both
corners:

.. code-block:: text

   hold  hold18698 BUFx2_ASAP7_75t_SL -> L -> R   seq_mask[0]   -10.3 -> -5.3 ps
   hold  hold10360 BUFx2_ASAP7_75t_SL -> L -> R   seq_mask[0]    -5.3 -> -1.8 ps
   hold  hold17258 BUFx2_ASAP7_75t_SL -> L -> R   a scan link    -1.0 -> 5.4 ps
   hold  hold17374 BUFx2_ASAP7_75t_SL -> L        a scan link     1.5 -> 2.6 ps
   setup hold13858 BUFx2_ASAP7_75t_R  -> L        seq_mask[5]    -1.5 -> 4.3 ps
   worst slack max 3.0, worst slack min -1.8 (before: -1.5 and -10.3)

``seq_mask[0]`` is left at -1.8 ps in this session (about -0.4 ps in
sign-off's, which reads it 1.4 ps better): every cell of its data path is
then RVT, so a Vt swap can slow it no further. Its capture register was
tried at both neighbouring Vts and neither helped. A further mend needs a
cell of another footprint, and with it a reroute. (Correction, from run
record eco_vt_1: the pass never offered the capture register, through a
fault in its loop, and an RVT capture register mends this endpoint; the
two sentences before this one are wrong.)

Second invocation
-----------------

After commit ``a242e77`` the same build was taken on by a second ``make -j
signoff`` in the same clone. The ECO's outputs were first renamed to
``7_eco_route.*``, the step that the new recipe takes after ``eco.tcl``, so
that make found the ECO up to date by content and ran only the Vt pass and
the stages after it; the tile was found up to date, and its sign-off, the
top's sign-off, the hand-off views and the checks ran again.

.. code-block:: text

   stage         threads  start     end       wall      result
   tile-flow     8        04:45:52  04:45:53  0:00:01   ok (up to date)
   tile-signoff  5        04:45:53  05:06:27  0:20:34   SIGNOFF PASS rdu_tile: 27 passed
   top-flow      10       04:45:53  04:48:19  0:02:26   ok (Vt pass and GDS)
   top-signoff   9        05:06:27  05:56:55  0:50:28   SIGNOFF FAIL rdu_top (not signed off): 28 passed; failed: slack
   handoff       6        04:48:19  04:50:57  0:02:38   ok
   checks        6        04:50:57  05:40:52  0:49:55   failed (exit 2): flat-timing-SS flat-timing-FF

The Vt pass swapped the same 8 cells as in its trial above. Sign-off of the
top then met setup at every corner and failed hold at FF by 1.9 ps in all:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.001051 ns (at least 0), col_en[3]_reg/QN to col_en[5]_reg/SI; 3 of 21586 endpoints miss, by 0.001921 ns in all
         fail hold/shift/FF: the same
   PASS  setup/func/SS: 0.00339 ns (at least 0), seq_mask[15] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[15]_reg/D
   PASS  every other check, as in the first invocation (clock slew 44.5 ps, port skew 24.4 ps, IR drop 1.561%, 404.86 mW)

.. code-block:: text

   hold, FF   col_en[3]_reg/QN -> col_en[5]_reg/SI                                      -1.05 ps
              u_plane_read.access_row_mask[23]_reg/QN -> plane_row_en[15]_reg/SI        -0.53 ps
              seq_mask[0] -> u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[0]_reg/D      -0.34 ps
   setup, SS  seq_mask[15] -> mask_in[15]_reg/D (worst)                               +3.4 ps
              seq_mask[5] -> mask_in[5]_reg/D                                           +4.7 ps (a session of SS alone)

The pass kept no swap on the two scan links, which stand exactly where they
stood before it (-1.05 and -0.53 ps). The cause was not found in this run: a
trial of the pass that also offered each failing path's launch register
(on the same database, not committed) kept the same 8 swaps. (The causes
are in run record eco_vt_1: launch registers were barred and capture
registers never offered.)

Project checks on the final databases (second invocation): the gating
share 99.51% of 81,980 flops, the SLVT share 2.29% of 398,464 cells,
utilization 49.9% and the channels 8.05 and 8.09 um, the top's floorplan
targets, the four-state reset simulation, the scan shift of 4 and 18 chains
and the power figures all passed; flat timing failed:

.. code-block:: text

   flat timing SS setup: worst slack -4.0 ps, 6 violating endpoints, all sequencer inputs inside the top
   flat timing FF hold: worst slack -1.1 ps, 2 violating endpoints (col_en[5]_reg/SI, plane_row_en[15]_reg/SI)
   across tile edges +260.7 ps and +4.8 ps; inside the tiles +20.0 ps and +6.4 ps

   standard cells (mW)          full       idle    partial
   rdu_top own cells          33.105     11.796     21.848
   rdu_tile, 16 copies       242.648      1.388     71.977
   total                     275.752     13.184     93.825
   plane store macros         69.224     69.224     69.334   (estimate, typical-only view)
   idle ratio 4.8%, partial ratio 34.0%; 100% of pins annotated in every run at both levels

Clock tree figures are the first invocation's, as the pass moves no clock
cell.

``make handoff-compare`` on the views of the second invocation's handoff
stage, after the run, passed at both levels within 5 ps:

.. code-block:: text

   level     corner check  paths    netlist    view  view-netlist
   rdu_tile  SS     setup  inputs      35.6    33.1   -2.5
   rdu_tile  SS     setup  outputs     75.3    75.5   +0.2
   rdu_tile  FF     hold   inputs       5.0     6.0   +1.0
   rdu_tile  FF     hold   outputs     20.1    19.9   -0.2
   rdu_top   SS     setup  inputs      11.3     7.7   -3.5
   rdu_top   SS     setup  outputs     40.4    40.7   +0.3
   rdu_top   FF     hold   inputs       2.2     3.2   +1.0
   rdu_top   FF     hold   outputs     47.1    46.7   -0.4

Port by port the top's view differs by up to -12.6 ps at SS and +5.5 ps at
FF on plane stream inputs, which the comparison reports but does not judge.

``make power-breakdown`` on the final databases, after the run (1 thread a
run): the balance stage's 1,209 delay-chain cells draw 8.14 mW in every run,
69% of the top's own 11.80 mW at idle; at full load the registers draw
10.53 mW, the tree's buffers 8.00, the balance chains 8.14, logic 5.01 and
the 8,270 hold buffers 1.34 mW (top's own cells 33.10 mW).

Next
----

The misses left are a few ps on paths whose other check has room. Two ways
stand: a hold margin in the ECO for the sequencer inputs that covers the
reroute's 15 ps, chosen after reading the reference register again on the
rerouted parasitics; and a look at why the Vt pass keeps nothing on the two
scan links.
