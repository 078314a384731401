Tile ECO 2: one hold cell, rerouted from the guides, and the tile's sign-off
============================================================================

The routed tile of tile_route_3 missed hold on a single scan link, from
``row_term_out[111]_reg`` (input gate branch) to the SI pin of
``row[6].column[0].u_element.slot_register[1].frac[6]_reg`` (element gate
branch): -1.6 ps at SS and -0.7 ps at FF in sign-off, in both modes. The
chain crosses from one root branch to the other there, and the two clock
arrivals, 132.7 and 162.4 ps at FF, left clock-to-QN (41.9 ps) just short of
the 8 ps uncertainty and 6.5 ps hold time.

The hold ECO (``make tile-eco-gds``, 8 threads, ``flow/tile/eco.tcl``) reads
the routed database with its SPEF at both corners, frees ``scan_en`` and
repairs hold with a margin of 5 ps, which added one delay cell. Its first
version (tile_eco_1) rerouted only the nets of new or moved cells and stopped
after 1.5 hours with DRT-1231, a pin whose only access point a new cell had
taken. This version destroys every signal net's wires and lets the detailed
router rebuild them from the global route's guides:

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 23409 nets rerouted
   [INFO DRT-0199]   Number of violations = 4851.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 router violations

The stage took 33 minutes, and the GDS streamed without error
(``runs/img/tile_eco_2.png``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tile_route_3
     - tile_eco_2
   * - setup, SS
     - +20.9 ps
     - +16.4 ps
   * - hold, worst corner
     - -1.6 ps (SS)
     - +4.9 ps
   * - wire length
     - 151,500 um
     - 151,560 um
   * - power (TT, workload)
     - 4.67 mW
     - 4.67 mW

The sign-off run on this database, ``signoff run signoff/rdu_tile.toml -j 8
--record --out build/signoff/rdu_tile``, took 20 minutes:

.. code-block:: text

   SIGNOFF PASS rdu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The tile is handed off as
``build/rdu_tile/7_eco``, which ``TILE_FINAL`` names and which ``make signoff``
builds.
