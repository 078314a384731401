Integration of rdu_top
======================

``rdu_top`` is a hard block of 426.8 x 453.6 um on ASAP7 that advances the
receive delays of all 1,024 elements of the probe and sends one advance flag
per element to the channel array. It takes commands from the line sequencer on
its west edge, sends the flags from its south edge, and is loaded and
configured from the fabric on its north edge. Inside are sixteen hardened
tiles (``rdu_tile``) in a 4 x 4 array and sixteen ``fakeregfile_128x64`` SRAM
macros. What each port does is in the interface specification (Interface of
rdu_top). This page gives what the chip needs to place, feed, clock, time and
test the block.

The current RTL is signed off at both levels: run signoff_9, one ``make
signoff`` on commit ``ec34b5e`` (its tile flow run just before it from the
same empty build folder), gave SIGNOFF PASS at ``rdu_tile`` and at
``rdu_top``, setup +7.4 ps at SS and hold +1.7 ps at FF at the top, and
every project check passed. Since signoff_7 the top's crossings between the
clock domains changed at commits ``a4b9fbf`` (the ERROR clear acknowledge in a
compute reset and the ``LINES`` hold) and ``e44eff2`` (the ERROR clear request
and mask through a fabric reset). Its ports, pins, outline, supply and clocks
are unchanged. The scan chain lengths below are signoff_9's. The other
figures on this page come from run signoff_7, one ``make signoff`` from a
clean checkout of commit ``7a95826``, the RTL before those changes, on the
final databases after the timing ECO of both levels, unless another run is
named; signoff_9's stand beside them in the README and in its run record
(top clock slew 44.4 ps at TT, port skew 28.9 ps at SS, static drop 1.31%,
sign-off's power 405.8 mW). signoff_7's sign-off gave SIGNOFF PASS at
``rdu_tile`` and at ``rdu_top``, setup +4.0 ps at SS and hold +3.3 ps at FF at
the top. The tile's release run passed on those databases, and the top's did
not finish, so the last release is still release 1.0 (signoff_2, not signed
off; see the README). Flat figures are from ``make flat-timing`` and ``make
clock-tree-figures``, which ran in the checks of signoff_7.

The views that this page describes (GDS, LEF, Liberty, netlists, SPEF and
SDC of both levels) are built by ``make handoff`` into ``build/handoff/``,
as the README says. They were last built in signoff_9, from the final
databases of both levels, and ``make handoff-compare`` gave PASS on them at
both levels. The top's view lay at most 4.6 ps from its netlist with SPEF
(inputs at setup, 10.9 against 15.5 ps at SS), and at a single port it read
up to 12.0 ps less setup slack and 5.2 ps more hold slack
(``plane_tdata[34]``). On signoff_2's views it gave PASS at both levels. The worst slack of
each group of ports (setup at SS and hold at FF, inputs and outputs) read
through the Liberty view lay within 5 ps of that of the netlist with SPEF,
at most 4.7 ps apart (the top's inputs at setup), and 3.5 ps on signoff_5's.
At a single port the top's view read up to 11.1 ps less setup slack
(``plane_tdata[37]``, which has about 600 ps) and up to 4.9 ps more hold
slack than the netlist (signoff_2).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 426.816 x 453.600 um, origin (0, 0) at the lower-left corner, no
       rotation
   * - core
     - 1.08 um inside the die on every side
   * - signal pins
     - on the die edge, 0.2 um deep, M4 on the west edge and M5 on the north
       and south edges; none on the east edge
   * - signal routing
     - M2 to M7, and only M7 over the tiles
   * - power mesh
     - M8 and M9; the supply pins are the M9 straps
   * - tiles
     - 89.154 x 89.640 um at a pitch of 97.200 x 97.728 um, tile (0, 0) at the
       north-west
   * - plane store macros
     - 8.36 x 33.60 um, eight in a column on the west edge and eight along
       the north edge

The block uses every metal layer up to M9, so there is no routing channel
for the chip over it. The placement, orientation and halos of the tiles and
macros, the pin sides and the routing layers are held to the top's floorplan
targets by ``make top-check`` (all 68 pass on the final database of
signoff_7).

Supply and IR drop
------------------

VDD and VSS are fed only through the M9 straps, which run the full height of
the block from y = 1.071 to 452.529 um. Each strap is 1.6 um wide, and the
straps alternate at a pitch of 10 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres (um)
   * - VSS
     - 22
     - x = 5.08 + 20 n, n = 0 to 21
   * - VDD
     - 21
     - x = 15.08 + 20 n, n = 0 to 20

The chip must feed every strap, and the plan's budget assumes several feed
points on the straps under each bump rather than one point a bump. Sign-off's
static analysis held every strap at the supply over its whole length, so the
figures below leave out any drop in the chip's grid up to the straps and
along the straps between the chip's feed points. No bump map is given, so
that share has not been analysed. ``make ir-feed IR_FEED_PITCH=P`` runs
sign-off's drop analysis with each strap fed only every P um, once the
chip's pitch is known; it has not been run yet. They
are static drops at 0.7 V with the power of sign-off's workload run at TT,
405.2 mW for the block in signoff_7. Each tile counts with the 14.89 mW of
its sustained window (2,107 to 3,063 ns of the run), so the top's drop is the
figure at full load. The macros' share of that power comes from their
typical-only view, so the power and the drops are estimates.

The specification allows 3% per rail for the block, shared as 1% in the tile
and 2% at the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Worst drop
     - Run
   * - tile
     - 1%
     - 0.29% (2.0 mV) at the 14.89 mW of the sustained window
     - signoff_7
   * - top
     - 2%
     - 1.57% (11.0 mV) on VDD, 1.53% on VSS, with each tile at 14.89 mW;
       2.02% in top_route_1 before the M8 and M9 straps every 10 um
     - signoff_7, top_route_1

In signoff_7 the worst drop lies at x = 12.8 um, beside the row-term macros
on the west edge (y = 271 um on VDD, 248 um on VSS), so the straps near
x = 5 and x = 15 um matter most. Each macro counts 8.33 mW in this analysis,
the 4.33 mW of its typical Liberty view and the 4 mW that the sign-off
configuration adds to each macro, where the specification counts 4 mW (see
the open items).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Uncertainty setup / hold
     - Domain
   * - ``clk``
     - north edge, M5, x = 228.204 um, over the channel between tile columns
       1 and 2
     - 0.943 ns (1.06 GHz)
     - 28 / 8 ps
     - tiles, plane read, slot control, flag aligner
   * - ``fab_clk``
     - north edge, M5, x = 30.972 um, north-west corner
     - 2.0 ns
     - 60 / 8 ps
     - plane stream, plane write, AHB-Lite

The two clocks are asynchronous, so the chip needs no phase relation between
them. In functional operation either clock may run below its stated
frequency, provided the ``clk`` period stays shorter than the ``fab_clk``
period. Inside the block ``clk`` drives the tiles' own H-tree and the tree of
the top's registers and macro read clocks. ``fab_clk`` drives one tree for the
fabric registers and the macro write clocks. The constraints give both clocks
a 50% duty cycle, and every flop in the block takes the rising edge.

The port budgets below are counted from the block's mean clock arrival at its
own registers (the register nearest that mean is the reference). These are
sign-off's figures for signoff_7, after the ``clk`` or ``fab_clk`` pin:

.. list-table::
   :header-rows: 1

   * - Mean arrival
     - SS
     - TT
     - FF
   * - ``clk``, top's registers
     - 590.3 ps
     - 445.8 ps
     - 365.3 ps
   * - ``fab_clk``, top's registers
     - 570.7 ps
     - 430.8 ps
     - 353.6 ps
   * - ``clk`` inside the tile, mean register arrival from the tile's own
       pin, as written beside the tile's views (signoff_7)
     - 269.5 ps
     - 194.4 ps
     - 151.3 ps

Sign-off takes the reference register at each corner. In signoff_2, for
``clk`` it lay on the mean at every corner. No fabric register was clocked
that near the mean of ``fab_clk`` at SS and TT, so there its reference was
8.3 ps early at SS (561.8 ps) and 1.9 ps early at TT (428.4 ps). These
offsets were not read again for signoff_7.

``make clock-tree-figures`` over both levels' netlists and SPEF gives the
spread of the trees, as late arrivals with the 5% derate (signoff_7, final
databases of both levels). It runs at SS and FF only.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Count
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - ``clk``, top's registers
     - 6,237
     - 585.3 / 634.5 / 716.9 ps
     - 131.5 ps
     - 376.7 / 390.8 / 447.1 ps
     - 70.4 ps
   * - ``clk``, tiles' registers
     - 75,232
     - 602.8 / 633.6 / 659.5 ps
     - 56.7 ps
     - 374.8 / 397.0 / 420.6 ps
     - 45.8 ps
   * - ``clk``, all registers
     - 81,469
     - 585.3 / 633.7 / 716.9 ps
     - 131.5 ps
     - 374.8 / 396.5 / 447.1 ps
     - 72.3 ps
   * - ``clk``, macro read clocks
     - 16
     - 636.9 / 645.6 / 662.9 ps
     - 26.0 ps
     - 385.4 / 391.7 / 404.9 ps
     - 19.5 ps
   * - ``fab_clk``, top's registers
     - 511
     - 596.3 / 612.5 / 638.5 ps
     - 42.2 ps
     - 372.0 / 377.8 / 383.1 ps
     - 11.1 ps
   * - ``fab_clk``, macro write clocks
     - 16
     - 558.6 / 590.0 / 616.4 ps
     - 57.7 ps
     - 352.2 / 373.2 / 400.1 ps
     - 47.9 ps

The top's registers and the tiles' are clocked together on the mean. The
top's are 0.9 ps later at SS and 6.2 ps earlier at FF. In signoff_7
sign-off gives a skew of 121.2 ps among the top's own registers and 32.6 ps
among the registers on port paths, against 47.15 ps, at the worst corner.
The spread among the top's own registers has no limit. Its latest register
is at 716.9 ps at SS, 82 ps after the mean.

The chip's clock tree must give the following at the two pins:

* a clock driven at least as strongly as by a ``BUFx2_ASAP7_75t_R`` right at
  the pin, which is what the block's timing assumes;
* an arrival at the registers of the sequencer, the channel array and the
  fabric that talk to the block of about the block's mean arrival after the
  pin (``clk`` 590 ps at SS, 446 ps at TT, 365 ps at FF, ``fab_clk`` 571,
  431 and 354 ps in signoff_7), since any difference is taken from or added
  to the budgets outside the block;
* jitter within the uncertainty that the block's constraints already carry
  (28 ps setup and 8 ps hold on ``clk``, 60 and 8 ps on ``fab_clk``);
* in scan shift, both clocks at 10 ns, in any phase.

Ports and budgets
-----------------

Every input is driven in the block's timing by a ``BUFx2_ASAP7_75t_R`` and
every output drives 10 fF. The delays in the table are the time outside the
block, counted from the reference clock arrival above. A minimum delay of 0
means that the block holds its own hold time at an input, and that a
receiver may need no hold time beyond the clock edge at an output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input delay max / min
     - Output delay max / min
   * - Sequencer
     - ``seq_valid``, ``seq_slot``, ``seq_op``, ``seq_ref``,
       ``seq_mask_valid``, ``seq_mask_slot``, ``seq_mask_col``,
       ``seq_mask`` (57 in); ``seq_accept``, ``seq_ready``, ``seq_error``
       (6 out)
     - west
     - ``clk``
     - 613 / 0 ps
     - 613 / 0 ps
   * - Flags
     - ``flag_valid``, ``flag_slot``, ``flag_adv`` (1,027 out)
     - south
     - ``clk``
     -
     - 425 / 0 ps
   * - Plane stream
     - ``plane_tvalid``, ``plane_tdata``, ``plane_tlast``, ``plane_tdest``
       (68 in); ``plane_tready`` (1 out)
     - north
     - ``fab_clk``
     - 1.0 ns / 0
     - 1.0 ns / 0
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready`` (48 in);
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` (34 out)
     - north
     - ``fab_clk``
     - 1.0 ns / 0
     - 1.0 ns / 0
   * - Scan, functional mode
     - ``scan_in``, ``scan_out`` (18 each); 0 to 15 on ``clk``, 16 and 17
       on ``fab_clk``
     - north
     - both
     - 94 / 0 ps
     - 94 / 0 ps
   * - Resets
     - ``rst_n``, ``fab_rst_n``
     - north
     - asynchronous
     - 0, bounded to 943 ps inside, no hold check
     -

Every sequencer and flag port goes straight to or from a register near its
edge, so the block's own share is a clock-to-output or a setup time plus the
wire to the pin. At the ports, sign-off of signoff_7 finds no miss at any
corner. Setup is met at every port, by 4.0 ps at SS at the worst
(``seq_mask[17]``, with ``seq_slot[1]`` at 5.3 ps and other ``seq_mask``
inputs from 10.5 ps), and the least at an output is 47.4 ps
(``seq_error``). With the minimum delay of 0 in the table, hold is met by
8.3 ps at FF at the worst input among the ten worst hold paths of the
report (``ahb_hwdata[1]``) and by 42.3 ps at the worst output
(``flag_adv[962]``).
Flat timing over both levels' netlists and SPEF agrees (signoff_7). It
gives setup +4.1 ps at SS at ``seq_mask[17]``, hold +3.3 ps at FF at the
scan link into ``tag_row_mask[18]_reg``, and +251.8 ps and +4.6 ps across
the tile edges.

Pins by edge
~~~~~~~~~~~~

Pins stand on the routing tracks, one every 0.192 um along an edge except
where the flags run closer. Every position is that of the pin's centre in
top_route_1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Position (um)
   * - west
     - M4
     - the 63 ``seq_*`` ports in name order from the north (``seq_accept``
       first, ``seq_valid`` last), bus bits from 0
     - y = 215.532 to 203.580
   * - south
     - M5
     - ``flag_valid``, ``flag_slot`` bits 0 and 1, then ``flag_adv`` from
       bit 0
     - x = 39.372 to 415.836
   * - north
     - M5
     - ``plane_*``, ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_in[16]``,
       ``scan_in[17]``, ``scan_out[16]``, ``scan_out[17]``
     - x = 1.980 to 31.932
   * - north
     - M5
     - ``scan_in[4C + k]`` and ``scan_out[4C + k]`` over tile column C,
       alternating from k = 0
     - x = 81.804 to 83.148, 179.004 to 180.348, 276.204 to 277.548,
       373.404 to 374.748
   * - north
     - M5
     - ``clk``, ``rst_n``, ``scan_en``
     - x = 228.204, 228.396, 228.588

Flag pin order
--------------

The 1,027 flag pins are in index order from west to east, after
``flag_valid`` and ``flag_slot``, and the 256 flags of tile column C stand
under that column. Within a probe column the pins come in groups of four on
neighbouring M5 tracks, 0.048 um apart. The full order, with each pin's
position and element, is the generated page Flag pins of rdu_top, written
from the final database by ``make flag-pin-table FLAG_PIN_RUN=RUN``
(``scripts/flag_pin_table.tcl``). The page is never edited by hand.

The order is ours to choose and is shared with the owner of the channel
array. The block team keeps it. It generates the page again from every
database that it hands off, and the top's floorplan targets hold the order,
so a change to the pin script fails ``make top-check`` until the targets are
changed too. A change is made only with the channel-array owner's agreement,
and that owner gets the new page with the hand-off.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Domain
   * - ``rst_n``
     - north, M5, x = 228.396 um
     - ``clk``
   * - ``fab_rst_n``
     - north, M5, x = 31.164 um
     - ``fab_clk``

Both resets are active low. They are asserted asynchronously and released
through a two-flop synchronizer and two plain flops in their own domain, so
the chip can drive them from any clock or none. At power-up each must be held
low for at least four cycles of its clock while the clocks run. A reset of one
domain alone is allowed at any time, and the interface specification gives
its effect on the other domain. Inside the block each reset net is bound to
943 ps, and recovery at the synchronizers has 192 ps of slack at SS in
signoff_7.

Scan
----

The block has 18 scan chains, shifted with ``scan_en`` at 1 and both clocks
at 10 ns (100 MHz), as the shift-mode constraints give. In shift the tester
has half the period outside, 5 ns, on every ``scan_in`` and ``scan_out``.
``scan_en`` is a case constant in both modes, so its switching is not timed.
It drives about 6,700 loads through a buffer tree, so it should be given at
least one shift period to settle before the next clock edge. ``scan_en`` is
also the test enable of every clock gate, so all gates are open in shift.
``rst_n`` and ``fab_rst_n`` stay high through shift. The three reset
synchronizers and their plain flops (12 flops) are left out of the chains.

Chain 4C + k runs through chain k of the four tiles of tile column C, from
tile (0, C) down to tile (3, C), and then through 389 or 390 of the top's
compute flops. Chains 16 and 17 hold the fabric flops. No chain changes clock,
so none has a lockup latch. The scan flops have only an inverted output, so
every flop inverts the data that it passes on. The flow writes each chain's
order at placement (``scan_chains.txt`` of each level).

.. csv-table:: Chain lengths (signoff_9)
   :header: "Chains", "Clock", "Flops in tiles", "Flops in the top", "Total"

   "0, 2, 4, 6", ``clk``, "4 x 1,175", 389, "5,089"
   "1, 3, 5, 7", ``clk``, "4 x 1,176", 390, "5,094"
   "8, 10, 12, 14", ``clk``, "4 x 1,175", 390, "5,090"
   "9, 11, 13", ``clk``, "4 x 1,176", 389, "5,093"
   15, ``clk``, "4 x 1,176", 390, "5,094"
   16, ``fab_clk``, 0, 254, 254
   17, ``fab_clk``, 0, 255, 255

A full load of the longest chain takes 5,094 shift cycles, 50.9 us at
100 MHz. In signoff_9 the project's scan shift simulation passed a pattern
through the 4 chains of the tile and all 18 chains of the top on the final
databases, and the top's floorplan check traced the same chains in the
layout (6,742 of the 6,754 flops chained).

The constraints have two modes, functional and shift. No capture mode of its
own is constrained, and the switch of ``scan_en`` before a capture edge is
not timed in either mode.

What rests on the typical-only SRAM view
----------------------------------------

The ``fakeregfile_128x64`` macros have one Liberty view, at the typical
corner, which serves the slow and fast corners with a 10% derate. These
figures rest on it and are estimates:

* setup and hold on every path through a macro, among them the worst hold
  in signoff_2's sign-off, +1.9 ps at FF at the write enable of ``g_ram[3]``
  (from ``u_plane_store.g_ram[3].u_ram.write_enable_reg``), the worst setup
  through a macro, +12.5 ps at SS from the read data of ``g_ram[3]`` to
  ``u_plane_read.group_overflow[1]_reg``, and the plan's 218 ps read
  clock-to-output (these path figures were not read again for signoff_7,
  whose sign-off met setup and hold at every path);
* the macros' power, 4.33 mW each from the view at TT, and with it the
  block's 405.2 mW in sign-off (signoff_7), the macros' 69.2 mW in the power
  figures and the IR drops above;
* the pulse width and period checks on the read clocks.

The kit has no layout for the macro, so the top's GDS holds each macro as a
black box. The chip's GDS must take the macro's layout from the memory's own
source, and DRC and LVS of the block have not seen inside it.

Open items
----------

Every miss stands in ``signoff/pending`` with its figure and cause, and
the README lists every open item. In signoff_9 sign-off passed at both
levels and every project check passed. What remains open for the chip is
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Seen at the chip
   * - release
     - The top's ``signoff run --release`` on signoff_7's databases did not
       finish, and none was run on signoff_9's, so no signed-off release has
       been cut. Release 1.0
       (signoff_2) failed its release run at the top on one clock pin
       (106.8 ps at TT), which global route now buffers.
     - signoff_7, signoff_2
     - yes: take views from a signed-off release
   * - ``make signoff`` wall time
     - 5 h 27 min against 5 hours, on a host where every stage ran 1.6 to
       2.0 times slower than in signoff_6 (2 h 55 min, the same flow).
     - signoff_7
     - no
   * - macro power in the static drop
     - 8.33 mW a macro where the specification counts 4 mW, because
       sign-off adds the locked 4 mW to the 4.33 mW of the macro's Liberty
       view. The top passes the drop all the same (1.57%).
     - signoff_7
     - in the IR share
   * - drop between feed points
     - The top's drop is analysed with every M9 strap held along its whole
       length; the drop along the straps between the chip's feed points is
       not in the figures (see Supply and IR drop).
     - signoff_7
     - yes: in the chip's IR budget
