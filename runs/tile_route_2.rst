Tile route 2: detailed route, fill and GDS
==========================================

This run repeats tile_route_1 from its clock tree database with ``make
tile-gds`` at 8 threads, and lets the detailed router finish. Nothing
upstream changed, so global routing and its repair gave the same figures as
before (setup -2.4 ps, TNS -9.9 ps, hold +6.1 ps on global-route
parasitics, no overflow). The finish stage then placed fill, wrote the
database, DEF, netlist and SPEF, and the GDS was streamed with the
platform's cell layouts (``runs/img/tile_route_2.png``).

The router needed four iterations, about 1 hour 23 minutes with other jobs
on the machine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5361.
   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 255.
   [INFO DRT-0199]   Number of violations = 0.
   cells 159, top rdu_tile, errors 0

Timing on the extracted parasitics, setup at SS and hold at FF in one
session, improved on setup and lost the hold margin:

.. list-table::
   :header-rows: 1

   * - figure
     - global route (tile_route_1)
     - final
   * - worst setup slack / TNS (SS)
     - -2.4 / -9.9 ps
     - +22.2 / 0 ps
   * - worst hold slack (FF)
     - +6.1 ps
     - -0.4 ps (scan link ``col_term_out[123]_reg`` to ``flag_out[119]_reg``)
   * - router violations
     -
     - 0
   * - cells without taps and fill
     - 26,094
     - 26,344 (3,259 HB4xp67 hold cells, 813 SLVT)
   * - cell area, utilization
     -
     - 4,235 um2, 56%
   * - signal wire length
     -
     - 147,239 um

The utilization is 4 points over the 52% that the outline was sized for,
because hold repair added 3,259 delay cells (7.9% of the area) where the
floorplan allowed 15% growth for all repairs together. Their cause is the
input budget, whose minimum of 0 counts from the mean clock arrival while
the port registers sit up to 50 ps after it at FF, so every row, column and
flag input needs about 50 ps of delay. A minimum input delay of 50 ps, with
the matching output budget, would remove most of them; that changes the
tile's port budgets and needs a new run from the clock tree.

Not run in this record: the sign-off run, the shift mode with the tree, and
the typical corner.
