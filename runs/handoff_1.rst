Hand-off 1: views of the signed-off tile and of top_route_2
===========================================================

``make handoff handoff-compare`` at 3 threads, with ``HANDOFF_TILE`` and
``HANDOFF_TOP`` naming copies of the final databases of tile_eco_2 and
top_route_2, on commit ``5a6a8ed``. It built every view in 9 minutes: GDS of
both levels (the top's with the tile's layout and the plane store macros as
black boxes), LEF abstracts, Liberty views at SS, TT and FF with OCV folded
into the input checks and the FF clock-to-output at the earliest arrival,
netlists with and without supply pins (``rdu_top.pg.v``: 396,570 supply pins,
all connected), SPEF and SDC. ``build/handoff/manifest.txt`` lists sizes and
checksums.

Each Liberty view against its own netlist and SPEF, worst slack at the
boundary (setup at SS, hold at FF), tolerance 5 ps:

.. list-table::
   :header-rows: 1

   * - level, check, paths
     - netlist
     - view
     - view - netlist
   * - tile, setup, inputs
     - 35.6 ps
     - 33.1 ps
     - -2.5 ps
   * - tile, setup, outputs
     - 75.3 ps
     - 75.5 ps
     - +0.2 ps
   * - tile, hold, inputs
     - 5.0 ps
     - 6.0 ps
     - +1.0 ps
   * - tile, hold, outputs
     - 20.1 ps
     - 19.9 ps
     - -0.2 ps
   * - top, setup, inputs
     - -64.8 ps
     - -67.7 ps
     - -2.9 ps
   * - top, setup, outputs
     - 104.6 ps
     - 104.9 ps
     - +0.4 ps
   * - top, hold, inputs
     - 6.5 ps
     - 7.8 ps
     - +1.3 ps
   * - top, hold, outputs
     - 31.6 ps
     - 31.0 ps
     - -0.5 ps

.. code-block:: text

   handoff compare rdu_tile: PASS
   handoff compare rdu_top: PASS

The largest difference at any single port was -4.8 ps (the top's
``plane_tdata[35]``, setup) and -4.5 ps (the tile's ``flag_in[82]``). Before
the views carried OCV, the tile's inputs read up to 37 ps and the top's up to
42 ps optimistic. The top's -64.8 ps at the inputs is its open setup miss at
the sequencer inputs, seen the same way through its view.
