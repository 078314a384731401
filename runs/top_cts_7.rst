Top clock tree 7 and ECO trials 3 and 4: the sequencer input window
===================================================================

signoff_1 left three misses at the top after its ECO trial: setup -11.3 ps at
SS on 18 sequencer inputs, hold -3.1 ps at FF on three scan links, 15 clock
pins over 60 ps at TT at the ``tile_rst_n`` registers, and four pins over
the 320 ps slew limit at SS. These runs looked for the causes on the
databases of signoff_1 and tried the cures by hand on copies of them
(``/var/cache/rdu-exp``, not kept), beside the tile's flow. In
``runs/runs.csv`` they are top_cts_7 (tree and global route) and top_eco_3
and top_eco_4 (the ECO trials).

Sequencer inputs
----------------

The plan after signoff_1 was to balance the port registers to the mean at
both corners with two kinds of delay cell. A session with sign-off's
libraries, its per-corner parasitics and the SDC, one corner at a time, on
the ECO trial's database shows that the premise was wrong. Sign-off picks
``row_term[1608]_reg`` as the reference at SS and
``u_flag_align.g_column[0].g_stage[2].flags[50]_reg`` at FF, both within
0.1 ps of the mean, and a session with both corners loaded on the flow's own
extraction picks ``row_term[1570]_reg``, 2.2 ps off at each corner. The
capture registers are late by about the same amount at both corners:

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS
     - FF
   * - mean of the top's registers
     - 581.6 ps
     - 360.3 ps
   * - ``mask_in[21]_reg``
     - 594.7 ps (+13.1)
     - 373.0 ps (+12.7)
   * - ``mask_in[1]_reg``
     - 603.9 ps (+22.3)
     - 381.0 ps (+20.7)

The window is narrow for another reason. The budget counts from the
reference register's late clock at SS and its early clock at FF, and the
capture register's clock takes the other derate, so 5% on each side of
580 ps of tree costs about 90 ps of the 302 ps that the sequencer leaves
after setup uncertainty at SS. Before the ECO the path ``seq_mask[21]`` to
``mask_in[21]_reg`` had +69.7 ps of setup at SS and -19.9 ps of hold at FF,
and every picosecond of hold that a buffer adds at FF costs more at SS. The
buffers' delays (Liberty, chain of six, 20 ps input slew, output edge):

.. list-table::
   :header-rows: 1

   * - cell
     - fall SS / FF (ps)
     - FF/SS
     - rise SS / FF (ps)
     - FF/SS
   * - BUFx2_ASAP7_75t_R
     - 26.5 / 12.1
     - 0.455
     - 23.0 / 11.5
     - 0.499
   * - BUFx2_ASAP7_75t_SL
     - 16.1 / 9.0
     - 0.556
     - 14.6 / 8.8
     - 0.603
   * - HB1xp67_ASAP7_75t_SL
     - 16.5 / 9.0
     - 0.547
     - 15.6 / 8.9
     - 0.570
   * - BUFx12f_ASAP7_75t_L
     - 17.5 / 9.6
     - 0.546
     - 15.6 / 9.3
     - 0.600
   * - INVx8_ASAP7_75t_R
     - 8.9 / 4.7
     - 0.530
     - 9.9 / 5.5
     - 0.550

Every cell lies between 0.45 and 0.60, and the clock paths of the registers
agree at both corners, so a balance with two kinds of delay cell has nothing
to correct. The data path is where the ratio counts. The ECO's hold repair
now uses SLVT plain buffers only (1.8 ps at SS for each ps at FF, against
2.2 for RVT), with a hold margin of 10 ps, and the sizing after it keeps a
setup margin of 20 ps.

ECO trial 3, with SLVT buffers and hold cells allowed, ran on a copy of
signoff_1's 6_final at 6 threads (70 minutes). Its own timing on the
extraction after the reroute:

.. code-block:: text

   worst slack max -23.3    seq_mask[11] to mask_in[11]_reg
   worst slack min -10.4    tile_rst_n[8]_reg to tile_rst_n[4]_reg (FF)
   hold13618/Y (BUFx2_ASAP7_75t_R)    28.5 ps   from global route
   hold18487/Y (HB4xp67_ASAP7_75t_SL) 63.0 ps   from the ECO's pass that may take setup

The pass that may take setup reached for a hold cell of 63 ps, so hold cells
are out of the ECO. ECO trial 4 ran the committed ECO on another copy of the
same database at 4 threads (100 minutes). Its hold passes took 179 SLVT
buffers, which left setup at -12.9 ps, and the sizing to the 20 ps margin
(86 Vt swaps, 25 cells sized up) gave +20.0 ps before the reroute. Its own
timing on the extraction after it:

.. code-block:: text

   worst slack max 2.3      seq_mask[3] to mask_in[3]_reg
   worst slack min -11.8    tile_rst_n[8]_reg to tile_rst_n[4]_reg (FF)
                   -0.7     u_plane_read.access_row_mask[31]_reg to active_row_mask[25]_reg
   eco: 0 router violations

So the sequencer inputs keep their setup through the reroute, with 18 ps of
the margin spent on it. The worst hold miss is on ``tile_rst_n[4]_reg``,
whose clock in signoff_1's tree comes over the 109 um wire described below,
and the reroute moved it. The second shows that the reroute can take up to
11 ps of hold from a link repaired to the 10 ps margin. The four slew
violations stay, since this database comes from signoff_1's global route.

Clock slew at the reset registers
---------------------------------

The balance placed each chain of delay buffers at its first register. One
chain drove 13 registers in the west band and ``tile_rst_n[4]_reg`` 109 um
away. The chain now stands at the middle of its registers, registers on one
tree net are grouped by 40 um square with a chain each, and a square that
lies more than 40 um from its net's driver gets one buffer beside it even
when it is late. A third round of moving late groups up their tree stopped
the parasitics estimate (``EST-0104``) on two lone registers in the north
band, so groups move up only in the first two rounds.

The tree stage and global route ran on signoff_1's placed database (1
thread):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_1
     - this trial
   * - delay buffers after the tree, clk
     - 449
     - 552
   * - hold buffers after the tree
     - 4,523
     - 4,520
   * - group means at SS after global route
     - 648.1 to 713.8 ps
     - 655.6 to 713.1 ps
   * - group means at FF after global route
     - 419.1 to 472.0 ps
     - 416.9 to 449.3 ps
   * - slew repairs at global route
     - 34 buffers on 20 nets
     - 80 buffers on 52 nets
   * - hold buffers at global route
     - 2,304
     - 2,199
   * - setup / hold at global route
     - -6.9 / -18.1 ps
     - -12.8 / -14.1 ps

The worst setup at global route is a clock gate's enable in the skew unit
(``u_skew.g_col[3].g_stage[3].u_gate.enable_reg`` to its gate) on the
router's estimate; signoff_1 came out 26.6 ps better after detailed
routing. No pin is left over a limit at global route, with repair_design
now keeping 20% of slew and 10% of capacitance in hand.
