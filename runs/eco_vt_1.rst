ECO Vt 1: the Vt pass on signoff_5's rerouted top, and flat timing's reference register
=========================================================================================

Trials on the databases of run signoff_5 (its build, commit ``a242e77``),
before run signoff_6. Each trial read the rerouted top (``7_eco_route``,
the ECO's output before the Vt pass) or the final top (``7_eco``), in a
folder of its own; nothing was written back to signoff_5's build.

Why the pass kept no swap on two scan links
-------------------------------------------

signoff_5's sign-off failed hold at FF on three endpoints after the Vt pass:
``col_en[3]_reg`` to ``col_en[5]_reg/SI`` (-1.05 ps),
``u_plane_read.access_row_mask[23]_reg`` to ``plane_row_en[15]_reg/SI``
(-0.53 ps) and ``seq_mask[0]`` (-0.34 ps). A session of FF alone on the
final top (the order sign-off uses: database, SPEF, SDC) reads the same
three figures. The two scan links:

.. code-block:: text

   col_en[3]_reg/CLK 339.5 -> QN 369.5 (SDFHx1 LVT) -> hold14930, hold11519, hold14931 (BUFx2 RVT) -> col_en[5]_reg/SI 408.0
   capture clock 443.2 (behind far_clock_buffer_14805, 57.4 ps), CRPR -46.4, hold time 4.4: slack -1.1 ps

   u_plane_read.access_row_mask[23]_reg/CLK 331.5 -> QN 375.5 -> plane_row_en[15]_reg/SI 375.8 (no cell between)
   capture clock 389.4, CRPR -23.0, hold time 1.8: slack -0.5 ps

The first has only RVT buffers, which have no slower twin; the second has no
cell at all. What is left is the registers. A session of both corners (the
pass's own) swapped one register at a time and read each endpoint:

.. code-block:: text

   swap                                              endpoint                hold, FF    setup, SS at the endpoint
   none                                              col_en[5]_reg/SI          -1.1        792.4
   col_en[3]_reg (launch) LVT -> RVT                 col_en[5]_reg/SI          +7.1        763.9 (440.7 at its QN)
   col_en[5]_reg (capture) LVT -> RVT                col_en[5]_reg/SI          -2.8        789.4
   col_en[5]_reg (capture) LVT -> SLVT               col_en[5]_reg/SI          -2.7        793.7
   access_row_mask[23]_reg (launch) LVT -> RVT       plane_row_en[15]_reg/SI  +10.5        691.0 (521.5 at its QN)
   plane_row_en[15]_reg (capture) LVT -> RVT         plane_row_en[15]_reg/SI   +3.1        710.2
   mask_in[0]_reg (capture) LVT -> RVT               mask_in[0]_reg/D          +3.0          8.3 (473.2 at its QN)
   mask_in[0]_reg (capture) LVT -> SLVT              mask_in[0]_reg/D          -2.6         28.3

So each of the three misses had a swap that mends it within the pass's
rules, and the pass had offered none of them. Reading
``flow/top/eco_vt.tcl`` gave two causes: the launch register was barred
(registers were offered only as capture registers), and the loop over a
path's cells marked the capture register as seen when it reached the
endpoint pin, before it was judged, so that the later step that offers it
as a register found it seen and skipped it. signoff_5's record says that the
capture register of ``seq_mask[0]`` was tried at both neighbouring Vts; that
was wrong, it was never tried. Commit ``9cc4b31`` offers each failing path's
launch and capture registers, and keeps a register's swap under the same
rule as any other (the endpoint improves, and the other check at the
register's outputs and at the endpoint stays at 2 ps or where it was).

The pass of commit ``9cc4b31`` on signoff_5's rerouted top, 4 threads,
2 minutes (``7_eco_vt_swaps.txt``):

.. code-block:: text

   hold  hold18698 BUFx2 SL -> L, then L -> R                  seq_mask[0]
   hold  hold10360 BUFx2 SL -> L, then L -> R                  seq_mask[0]
   hold  u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[0]_reg SDFHx1 L -> R   -7.1 -> -2.4 ps
   hold  col_en[3]_reg SDFHx1 L -> R                           -1.1 -> +7.1 ps
   hold  plane_row_term[34]_reg SDFHx1 L -> R                  -1.0 -> +8.6 ps
   hold  u_plane_read.access_row_mask[23]_reg SDFHx1 L -> R    -0.5 -> +10.5 ps
   hold  u_plane_read.access_row_mask[1]_reg SDFHx1 L -> R     +1.2 -> +12.4 ps
   hold  hold17374 BUFx2 SL -> L                               +1.5 -> +2.6 ps
   setup hold13858 BUFx2 R -> L                                seq_mask[5] -1.5 -> +4.3 ps
   11 swaps; worst slack max 3.0, worst slack min 2.6 (before: -1.5 and -10.3)

Sessions of one corner each on the database it wrote, as sign-off reads
them (its final SPEF, then each mode's SDC):

.. code-block:: text

   FF func    hold +3.83 ps (plane_row_term[126]_reg/SI)    setup 146.51 ps
   FF shift   hold +4.23 ps                                  setup 471.37 ps
   SS func    setup +3.39 ps                                 hold 15.29 ps
   SS shift   setup 196.88 ps                                hold 30.84 ps

These are own sessions, not sign-off: sign-off was not run on this
database. signoff_6 is the run that shows the pass in a clean
``make signoff``.

A buffer stage, tried and dropped
---------------------------------

Before the register swaps were found, the pass was given a last stage for
hold misses that swaps could not mend: one BUFx2 beside each such endpoint
pin, legalised with every other cell locked, and only the nets of the new
buffers rerouted. On signoff_5's rerouted top (4 threads) it found 4 misses,
placed 4 buffers with no other cell moved, and destroyed the wires of 8 nets.
The detailed route then ran its first iteration over the whole die (10% after
6 minutes) and stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin plane_col_term\[152\]_reg/SE does not have access point

the same stop as the ECO's first trial in signoff_1, on a scan enable pin
that no change touched. The stage was dropped (it is not in commit
``9cc4b31``); the ECO's reroute of every signal net stays the only routing
after 6_final.

Flat timing's reference register
--------------------------------

The top's SDC counts its port budgets from the register nearest the mean
clock arrival, which signoff's SDC helper picks as the SDC is read. At the
top's sign-off the tiles are blocks, and their registers are no sinks. Flat
timing reads both netlists, and the tiles' 75,232 registers then count too.
In signoff_5's flat session at SS the reference was
``u_tile_r1c2/row[3].column[4].u_element.slot_register[2].frac[3]_reg``
(633.9 ps), and the sequencer inputs were judged against it.

Commit ``225960f`` reads a copy of the SDC in which ``at_mean_arrival`` is
replaced by ``flat_top_reference``, which applies the helper's rule to the
top's own registers with the helper's own measurement. On signoff_5's final
netlists and SPEF (``scripts/flat_timing.tcl``, 1 thread a corner):

.. code-block:: text

   SS  port budgets: clk counts from u_skew.g_col[2].g_stage[1].term[104]_reg/CLK, 6253 registers of the top's own
   SS  flat setup +3.2 ps (signoff_5's flat: -4.0 ps; sign-off: +3.4 ps); inside the tiles +20.0, across edges +260.7
   FF  port budgets: clk counts from u_flag_align.g_column[0].g_stage[3].flags[14]_reg/CLK
   FF  flat hold -1.1 ps on 3 endpoints: col_en[5]_reg/SI -1.1, plane_row_en[15]_reg/SI -0.5, seq_mask[0] -0.4
       (sign-off: -1.05, -0.53, -0.34); inside the tiles +6.4, across edges +4.8

Flat timing and sign-off then agree within 0.2 ps at the top's own paths.
``make flat-timing-bad-reference`` feeds the check an SDC whose budgets name
no reference register (``tests/cases/flat_timing/no_mean_arrival.sed``),
and the check stops with FAIL, as it must:

.. code-block:: text

   error: .../rdu_top.func.sdc calls no at_mean_arrival, so flat timing cannot count its port budgets from the top's registers
   flat timing: FAIL
