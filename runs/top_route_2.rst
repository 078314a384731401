Top route 2: band trees on the signed-off tile
=============================================

The second full run of the top, ``make top-gds`` at 8 threads on the views of
the signed-off tile (tile_eco_2), with the clock structure and the fixes of
top_cts_5: clock gates beside their registers, a root buffer for each band,
trees only below the band roots, the gates and ``fab_clk``, clock nets on M6
and M7, a latency balance after the tree and again on global-route
parasitics against the tile's mean register arrival (269.5 ps at SS), no gate
cloning and no repair on the trees. The power grid has M8 and M9 straps every
10 um, an M9 pair over the west macros and two M7 pairs over every macro, and
the tie cells are shared, one of each value a macro or a tile. The run took
1 hour 44 minutes, 71 of them in detailed routing (``runs/img/top_route_2.png``).

.. code-block:: text

   ties: 1772 tie cells on macro and tile pins removed
   balance: registers 609.7 ps, tile pins 417.0 ps + tile insertion 269.5 ps, 5 delay buffers on the register side
   balance: west band registers 646.7 ps, 1 delay buffers
   balance: north band registers 669.3 ps, 0 delay buffers
   balance: south band registers 638.0 ps, 2 delay buffers
   balance: registers 672.5 ps, tile pins 440.3 ps + tile insertion 269.5 ps, 2 delay buffers on the register side
   [INFO DRT-0199]   Number of violations = 6995.
   [INFO DRT-0199]   Number of violations = 940.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   cells 231, top rdu_top, errors 0

Sign-off was run on this database for slack, clocks, electrical and ir only
(``--only slack,clocks,electrical,ir --out build/signoff/rdu_top_s3``, not
recorded), beside the project's flat timing, clock figures, scan shift and
floorplan checks. DRC, LVS, the bench and the other checks were not run on
this database.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_1
     - top_route_2
   * - setup, SS (sign-off)
     - -14.0 ps, 1 endpoint
     - -72.3 ps, 57 endpoints at the sequencer inputs
   * - ``seq_error`` output setup
     - -10.2 ps
     - met
   * - hold, worst corner (sign-off)
     - -80.2 ps SS, -64.2 ps FF; 265 and 220 endpoints
     - -10.2 ps FF, 9 endpoints on scan links
   * - port register skew, SS
     - 75.4 ps, 17 registers over
     - 127.0 ps, 69 registers over
   * - clock pins over 60 ps at TT
     - 201 (178 ps worst)
     - 183 (133.8 ps worst)
   * - slew violations, SS
     - 49 (402 ps worst)
     - 2 (343 ps worst)
   * - static IR drop, VDD
     - 2.02%
     - 1.04%
   * - flat timing, setup SS / hold FF
     - -53.1 ps / -45.7 ps
     - -79.0 ps / -10.2 ps
   * - flat hold across tile edges, FF
     - -34.6 ps, 239 endpoints
     - -6.2 ps, 3 endpoints
   * - hold cells, tie cells, own cells
     - 5,112, 1,812, 28,688
     - 3,380, 40, 25,056
   * - router violations
     - 0
     - 0
   * - scan shift, 18 chains (``make check-scan-top``)
     - pass
     - pass
   * - floorplan targets (``make top-check``, 68 rows)
     - pass
     - pass, once the clock layer target was moved to M6-M7

Hold, IR drop, slew and the tile edges came right. What is left is one
cause, seen three ways. The bands were balanced at SS, and the north band,
whose root stands next to the ``clk`` port, reached the others through a chain
of up to 10 delay buffers after the tree. A buffer chain halves its delay from
SS to FF, while the west and south feeds are mostly wire, whose delay does
not change with the corner. At SS the slot control registers in the west band
are therefore clocked before the mean arrival that the sequencer budgets count
from, and at FF after it. Hold repair at FF then put delay cells on the
sequencer inputs, which took their setup margin at SS (-72.3 ps), and the same
spread shows as port register skew. The cure is feeds of matched make-up,
wire against wire and buffer against buffer, so that the balance holds at
every corner, rather than longer chains.

While the run was in detailed routing, a hand-off make rewrote the tile's
views in the top's build with the OCV correction (commit ``5a37393``) and
rebuilt the top's synthesis and placement databases from them before it was
stopped. The clock tree, global route, detailed route and final databases of
this run are its own, but its final stage and the sign-off read the corrected
views, and the flow's final report read setup -85.4 ps. The next top run
starts again from global placement.
