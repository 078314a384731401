Top clock tree 5: band trees and a balance on global-route parasitics
====================================================================

The first routed top (top_route_1) had its tiles' registers 135 ps after the
top's at SS in flat timing, hold misses of -80.2 ps at SS and -64.2 ps at FF
at the sequencer inputs, a west-edge leaf that reached the slot control
registers through a channel between tile rows (49 slew violations, clock pins
up to 178 ps at TT), 5,112 hold cells and 1,812 tie cells. These runs tried
the changes at global route, on the routed tile of tile_route_2 and its
views, with ``make BUILD=/var/cache/rdu-exp top-groute`` at 6 threads. They
are experiments, and their databases were not kept.

Changes, in the order they were tried:

- Every clock gate of the top is moved to the middle of the registers that it
  clocks before the tree (they stood by their enable logic, up to 200 um
  away).
- Each band (west, north, south) gets a root buffer of its own, fed from the
  ``clk`` port along the north band and down the middle column channel with
  BUFx24 repeaters, and the builder makes trees only below the band roots,
  ``fab_clk`` and the gated nets.
- The balance reads the tile's mean register arrival from a file that the
  views now write (324.8 ps at SS with a 25 ps clock slew, 329.1 ps with
  50 ps), not the middle of the view's earliest and latest clock tree paths
  (277.9 ps). It brings each band to the latest band, then registers and
  tiles to each other, after the tree and again after global route.
- One tie cell of each value per plane store macro (1,008 tie cells fewer).
- Gate cloning off in timing repair, and the clock trees kept out of the
  repairs after the tree.
- Clock routing layers M6 and M7 in place of M4 to M7.

Two faults were met and mended on the way:

.. code-block:: text

   [ERROR CTS-0056] Error when finding -clk_nets in DB.
   Signal 8 received ... dpl::Opendp::pointOffMacro ... rsz::Resizer::insertBufferBeforeLoad

The first came from a Tcl list that braced the gated nets' names, which hold
brackets; the names now go in as plain words. The second is the buffer
insertion legalising its cell in a session in which the detailed placer has
not run; the route stage now runs ``detailed_placement`` first.

.. list-table::
   :header-rows: 1

   * - at global route (SS setup, FF hold)
     - top_route_1
     - band trees (c)
     - and the fixes (d)
     - clock on M6, M7 (e)
   * - worst setup
     - -15.9 ps
     - -15.0 ps
     - -4.2 ps
     - -3.3 ps
   * - worst hold
     - -29.1 ps
     - -61.5 ps
     - -53.3 ps
     - -32.0 ps
   * - tile clock pins, SS (after the tree / after global route)
     - 430.5 / not read
     - 390.3 / 535.7 ps
     - 417.7 / 575.8 ps
     - 417.7 / 440.9 ps
   * - registers' mean after the balance, SS
     - 711.8 ps (tree)
     - 865.2 ps
     - 899.1 ps
     - 763.4 ps
   * - hold cells after global route
     - 5,112 (final)
     - not read
     - 3,368
     - 3,021
   * - tie cells
     - 1,812
     - 804
     - 804
     - 804

After global route the three bands came within 10 ps of each other on their
own (731.6, 737.3 and 727.7 ps in run c), so the balance at the tree, on
clock wires estimated on M5, was the one that was wrong. The tile tree was
the slow part: in run d its branch from the array's centre to the west
column channel took 132 ps of wire and reached the next buffer with 397 ps
of slew. With the clock on M6 and M7 the tile pins came 135 ps earlier and
the whole tree 136 ps earlier.

Two things were left for the full run and after it:

- The hold misses that remain are at the sequencer inputs into the slot
  control registers (-32.0 ps in run e), where setup has only about 10 ps,
  so hold repair can add no delay cell. The reference register of the input
  budgets sits behind up to 18 delay buffers in series, whose delay halves
  from SS to FF, while the west band's feed is mostly wire. The band balance,
  made at SS, therefore leaves the west band late against the mean at FF. A
  balance with fewer series buffers (feeds of matched length) would keep the
  bands together at both corners.
- Three ``tile_rst_n`` registers sat 360 ps early in run c behind a clone of
  a band root buffer; with cloning off and the trees kept out of the repairs,
  none is left off its tree. The place stage's ``repair_design`` still puts
  ``wire`` buffers on the ``clk`` net before the tree exists.

The 768 tie cells left in run e drive the flag inputs of the north tile row;
the full run gives them one tie cell a tile as well.
