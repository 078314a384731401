Sign-off 8: the compute-reset mends through both levels, not finished
======================================================================

The run was to take the two mends of the fabric crossings (commit
``a4b9fbf``: the ERROR clear acknowledge in a compute reset and the ``LINES``
hold) through both levels and sign them off again. The tile's RTL did not
change, so its flow was run first, by ``make tile-eco-gds`` at 8 threads in a
clean clone of ``813b5f7`` with an empty build folder (07:45 to 08:51, 65
minutes while the machine was shared). Its stage stamps hold the hash of
every input, and the clone was then brought to the commits below, so that
``make -j signoff`` found the tile flow done and took 2 seconds over it.

.. code-block:: text

   attempt  commit    make -j signoff         result
   1        7e7de7a   08:51:00 to 09:20:35    tile SIGNOFF PASS (27); top flow failed in global route (GRT-0183)
   2        86bd91b   09:33:07 to 13:05       tile SIGNOFF PASS (27, 09:33 to 10:04); top flow stopped in its ECO

The tile is signoff_7's to the picosecond: setup +16.4 ps, hold +4.9 ps,
20,398 endpoints, 14.889 mW, and the recording left ``runs/signoff.csv``
unchanged. The top was not finished in either attempt, so the top and the
project's checks have not been signed off on the mended RTL.

Attempt 1: global route stops on a clock net across a tile
-----------------------------------------------------------

The top's placement and clock tree ran in 24 minutes. Global route then
spent its 50 congestion iterations, turned off the non-default rule of one
clock net, and stopped:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_flag_align.g_column\[1\].g_stage\[2\].stage_clk
   [ERROR GRT-0183] Net net9025: heap underflow during 3D maze routing.
   Error: route.tcl, 25 GRT-0183

A global route of the same clock-tree database with no congestion
iterations gave 3,470 overflow (M2 1,670, M3 474, M6 1,036, M7 288), against
none after 10 iterations in top_cts_3. ``net9025`` alone stood for 31,200
of the reported overflow: 200 in each gcell along y = 53.0 um from x = 169 to
223 um, where the capacity is 0.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net9025
       comment: capacity:0 usage:200 overflow:200
       bbox = (169.2900, 53.0100) - (169.8600, 53.5800) on Layer -

``net9025`` joins two long-wire buffers of the south band's register tree:
``max_length9047`` at (227.2, 79.8) in the channel between tile columns 1 and
2, and ``wire9045`` at (134.0, 43.3) in the channel between columns 0 and 1.
Between them lies tile r3c1. The clock nets route on M6 and M7 only, and
over a tile neither gives a track in the x direction, so the net has to go
down one channel, along the south band and up the other. That detour lies
outside the net's box, which the maze router did not leave. The cause was
one step earlier. The tree's top node, ``clkbuf_0_band_clock_south_root_net_regs``,
was moved by ``recentre_clock_buffers`` to the middle of its two children,
one in the south band at (85.5, 10.1) and one in the east channel at (323.7,
148.9). That point is over the array, and the long-wire repair then cut the
wire from it to the south-band child across the tile.

Fix (commit ``86bd91b``): a tree node whose centre falls over the array and
whose loads are more than 12 um apart in x, so not in one column channel,
goes to the band beside the nearest array edge (the south band's middle, or
the lines of the north and west band roots) and reaches channel loads up
their channel. Placement inputs are unchanged, so the second attempt began
at the clock tree.

Attempt 2
---------

The clock tree moved 8 nodes out of the array (from (199.6, 388.0), (286.6,
148.8), (231.8, 399.5), (45.8, 385.6), (64.7, 94.9), (68.6, 228.1), (44.0,
378.2) and (69.8, 400.7)). Global route used its 50 iterations again and
turned off the non-default rule of three clock nets, and then ended with no
overflow (``runs/img/signoff_8_top_groute_congestion.png``).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1720305        105880            6.15%             0 /  0 /  0
   M3             2127208        198852            9.35%             0 /  0 /  0
   M6             1102844         45983            4.17%             0 /  0 /  0
   M7             1042580         19642            1.88%             0 /  0 /  0
   Total          9231249        546630            5.92%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - global route
     - signoff_7
     - signoff_8, attempt 2
   * - balance target at SS, clk / fab_clk
     - 683.6 ps
     - 686.5 / 667.8 ps
   * - worst slack before repair, setup / hold
     - -9.2 / -55.6 ps
     - -27.6 / -58.5 ps
   * - hold buffers
     - 522
     - 2,418, 45 endpoints left
   * - worst slack after repair, setup / hold
     - 
     - -19.3 ps (TNS -34.6 ps) / -13.1 ps

The hold repair is of the kind that signoff_4 and signoff_5 had (about 2,200
buffers), which the ECO and the Vt pass have closed before. The worst hold
path after repair is ``seq_mask[16]`` into ``mask_in[16]_reg`` of slot 0.

Detailed routing ran from 10:32 to 12:01. Its first pass left 6,715
violations and its third optimization pass none. The finished database
(``6_final``, with extracted parasitics) then missed setup on the input ports,
because each ``seq_mask`` input carries the hold buffers of global route:

.. code-block:: text

   6_final   worst slack max -51.4 ps (TNS -1,031.6 ps), min -19.4 ps
             seq_mask[19] to u_slot_ctrl.g_slot[0].g_used.u_state.mask_in[19]_reg:
             input external delay 613.0 ps, 3 hold buffers and the input buffer, -51.4 ps
   ECO       before: -19.8 ps setup on 5 endpoints, -26.9 ps hold on 1,417
             5 Vt swaps (setup), 31 + 59 hold buffers, 111 cells resized (103 Vt swaps)
             after, in its own session: setup +20.0 ps, hold +10.0 ps, both with their margins
             34,127 nets rerouted

The ECO's reroute was in its first optimization pass (7,024 violations after
its first pass) at 13:05, when the run was stopped unfinished, since the
Vt pass, both GDS and the top's sign-off of about an hour would have ended
too close to the session's end. The stage stamps keep the finished stages
up to ``6_final``, so ``make -j signoff`` at the same inputs starts again at
the top's ECO.
