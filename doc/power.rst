Power of rdu_top
================

Standard-cell power at full load, idle and partial load, from the final
netlists with their extracted parasitics and activity from gate-level runs of
the testbench, with every pin annotated. ``make power-figures`` gives the figures
under Source and Figures, and ``make power-breakdown`` the division of the
top's own power. ``make power-figures-bad`` shows that the check fails on
an idle run given the workload's activity, and on a run that leaves the top's
cells without activity.

Source
------

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - tile netlist and SPEF
     - run signoff_7, the signed-off tile (``7_eco.v``, ``7_eco.spef``)
   * - top netlist and SPEF, tile views
     - run signoff_7, the signed-off top (``7_eco.v``, ``7_eco.spef``, ``views/rdu_tile.lef``
       and ``views/rdu_tile_TT.lib``)
   * - flow, bench and scripts
     - commit ``7a95826``, in the checks stage of ``make signoff``
   * - corner
     - TT: the kit's TT NLDM libraries (RVT, LVT, SLVT) at 0.7 V and 25 C;
       ``clk`` at 943 ps, ``fab_clk`` at 2.0 ns, propagated clocks
       (``constraints/rdu_top.func.sdc``, ``constraints/rdu_tile.func.sdc``)
   * - activity
     - Verilator runs of ``workload``, ``idle`` and ``partial`` on the top's
       netlist over sixteen tile netlists and the plane store model. SAIF over
       each run's measurement window, less the 13-cycle latency at both ends:
       987, 774 and 985 cycles of ``clk``. Each run passes the bench's checks
       on the netlists.
   * - annotation
     - 100% in every run at both levels: 111,288 of 111,288 pins of the top,
       and 84,720 of 84,720 pins in each of the sixteen tiles, each tile with
       its own activity. The check fails under 95% in any run at either level.

Figures
-------

Full load is four slots stepping every cycle with the full aperture, partial
load two slots with a quarter aperture (16 rows and 16 columns), idle the
clocks running with no command. The top's own cells exclude the tiles and the
plane store macros. The tiles are summed over the sixteen instances, each from
the tile's netlist and SPEF with that instance's activity.

.. list-table::
   :header-rows: 1

   * - Standard cells, mW
     - Full load
     - Idle
     - Partial load
   * - top's own cells
     - 33.40
     - 12.12
     - 22.16
   * - tiles, 16 instances
     - 242.65
     - 1.39
     - 71.98
   * - total
     - 276.05
     - 13.51
     - 94.14

.. list-table::
   :header-rows: 1

   * - Ratio to full load
     - Limit
     - Measured
     - Result
   * - idle
     - at most 15%
     - 4.9%
     - within the limit
   * - partial load
     - at most 40%
     - 34.1%
     - within the limit

Of the full load, 164.9 mW is internal power, 110.6 mW switching power and
0.5 mW leakage. Each tile draws 15.0 to 15.4 mW at full load and 0.09 mW at
idle. In the partial run the two slots step in two cycles of every four, and
the quarter aperture (rows and columns 8 to 23) covers the four middle tiles,
which draw 9.8 to 9.9 mW each; the other twelve draw 2.6 to 2.9 mW each,
because their input registers still load and pass the terms and tags east and
south on every step. On the first routed databases (tile_route_2 and
top_route_1) the same runs gave 297.3, 9.6 and 93.3 mW in all. The sixteen
tiles drew 271.56 mW at full load and 4.71 mW at idle there, so the signed-off
tile's clock tree, with no buffers below the element gates and a fifth of the
hold cells, saved 28.9 mW at full load and 3.3 mW at idle. The top's own cells
draw 8.3 mW more at idle than in top_route_2 (3.8 mW), and the breakdown
below gives the cause.

Where the top's own power goes
------------------------------

``make power-breakdown`` divides the top's own standard-cell power among
classes of cell, with views, parasitics and activity made as for the
figures above (``scripts/power_breakdown.tcl``; the classes follow the
cells' names and masters). It was not run on signoff_7's databases. On
signoff_2's final databases (commit ``886e13a``), whose top drew 33.32,
12.12 and 22.12 mW in the three runs:

.. list-table::
   :header-rows: 1

   * - rdu_top own cells, mW
     - cells
     - Full load
     - Idle
   * - clock balance delay chains (``clock_balance_``, ``delaybuf_``)
     - 1,248
     - 8.42
     - 8.42
   * - clock tree buffers and loads
     - 1,215
     - 7.99
     - 1.15
   * - registers
     -
     - 10.53
     - 0.61
   * - logic
     -
     - 4.94
     - 1.58
   * - hold buffers (``hold*``)
     - 8,239
     - 1.35
     - 0.33
   * - clock gates
     - 53
     - 0.09 (the total less the rest)
     - 0.02
   * - total
     - 31,118
     - 33.32
     - 12.12

The balance stage's delay chains draw the same 8.42 mW in every run: they
stand on the clock ahead of the clock gates or on ungated registers, so they
toggle on every edge, idle or not. They are 8.4 of the top's 12.1 mW at
idle and the whole rise from top_route_2. Both ratios stay within their
limits with them.

Plane store macros
------------------

The sixteen ``fakeregfile_128x64`` macros draw 69.2 mW at full load, 69.2 mW
at idle and 69.3 mW at partial load, given apart and not counted in the
ratios. These are estimates: the kit has only a typical view of the macro,
and its power model charges a fixed energy on every edge of the read and write
clocks, which run in all three runs, so the figure hardly depends on the
reads and writes. The specification's static IR drop budget counts 4 mW per
macro, and sign-off's drop analysis counts 8.33 mW a macro (the locked 4 mW
on top of the view's 4.33 mW), which is listed as open.

Refreshing the figures
----------------------

``make power-figures`` runs the activity (``make power-activity``, once for
each new netlist) and then the figures, and fails if a pin share is under 95%
or a ratio is over its limit. It reads the final databases in ``build/`` by
default, the ECO databases (``7_eco``) of both levels, as the figures on
this page were made. Other databases are named with ``POWER_TILE_NETLIST``,
``POWER_TILE_SPEF``, ``POWER_TOP_NETLIST``, ``POWER_TOP_SPEF``,
``POWER_TILE_LEF`` and ``POWER_TILE_LIB``, and the output folder with
``POWER_DIR``. The summary is ``$(POWER_DIR)/figures/summary.txt``, and the
figures of each tile instance and of the top, with their internal, switching
and leakage parts and their annotated pins, are in ``rdu_tile.txt`` and
``rdu_top.txt`` beside it. In signoff_2 the checks stage, with the activity
at ``POWER_JOBS=3`` beside the other checks, took 30 minutes in all, and 59
minutes in signoff_7 on a slower host.
