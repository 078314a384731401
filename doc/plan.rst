Receive-delay update engine: design specification
=================================================

The receive-delay update engine (``rdu``) advances the receive delays of a
32 x 32 matrix probe for four beam slots. Each element keeps a 16-bit fraction
of a sample per slot. Every ``clk`` cycle one slot steps: all 1,024 elements of
that slot add a row term and a column term to their fraction, and the carry out
of each add is the element's advance flag, which tells the channel array to move
that element's delay pointer by one sample. Each beam steps every four cycles,
which gives 265 M steps per second at 1.06 GHz and matches 4x interpolated
66 MHz channel data.

The block is one top partition, ``rdu_top``, over sixteen identical hardened
tiles, ``rdu_tile``, in a 4 x 4 array. Each tile holds 8 x 8 elements. The top
holds the plane store (16 two-clock SRAM macros that keep the row and column
terms of every zone), the slot control that takes the line sequencer's commands,
the skew registers that feed the array, the flag aligner, the plane stream
writer and the AHB-Lite registers. The ports, registers and the rules for
every request are in the interface specification (Interface of rdu_top).

Element
-------

Element (i, j) holds ``frac[s]`` for each slot s below ``SLOTS``. In a step of
slot s it computes

``sum = frac[s] + row[i] + col[j]``

with the row and column terms signed 16-bit values and the fraction unsigned,
all on a scale of 2^-16 of a sample. Bit 16 of the 17-bit sum is the advance
flag and bits 15:0 are written back. At a line start the element loads
``row_seed[i] + col_seed[j]`` through the same adder with the fraction operand
forced to 0, and its flag is bit 16 of that sum. The sequencer keeps the true
sum in [0, 2), so the flag is exact and no rounding is involved.

The adder is one row of 3:2 carry-save adders and one 17-bit carry-propagate
adder. Signed operands are added with the sign-extension encoding of carry-save
arithmetic (Schwarz, Future Research in Computer Arithmetic, section 2,
Multiplication): instead of extending the sign of each term to bit 16, the sign
bit of each term is inverted and the constant 2 x 2^15 = 2^16 is added once.
Modulo 2^17 that constant only inverts bit 16 of the result, so the carry-save
row works on three 16-bit operands and the constant folds into the final adder's
top bit.

Example: ``frac`` = 0xF000, row term 0x0800 and column term 0x1000 give 0x10800,
so the flag is 1 and the new fraction is 0x0800. With a row term of -0x0400
(0xFC00) instead, the sum is 0x10400: flag 1, fraction 0x0400.

The four ``frac`` registers take the adder output on their D pins directly, and
each has its own clock gate. The slot select is therefore a clock-gate enable and
not a data multiplexer. An element updates only when the step is valid, its row
is enabled and its column is enabled. Otherwise its slot registers keep their
clocks stopped, its flag is 0, and its adder sees constant operands (operand
isolation), so a masked element does not toggle.

Tile
----

The tile registers eight row terms with their row enables and the step tag
(valid, slot, load) at its west edge, and eight column terms with their column
enables at its north edge. The same registers drive the east and south outputs,
so each tile hop is one cycle. A wake bit travels east one cycle ahead of the tag
on the free-running clock, so the input registers' clock gate can open from a
register a cycle before the first valid term arrives; that gate is enabled by the
registered wake bit or the registered valid, so the valid register also clears.
A root clock gate over the element and flag registers opens from the registered
valid, one cycle after the input registers load.

The input registers also hold the element selects, decoded from the tag and the
row enables for each element row: an active bit, and an update enable and a read
select for each slot (72 flops). Each element only adds its column enable to
them, so the slot decode and its fanout stay out of the adder's cycle (run
tile_place_4, where the decode in the element cycle had missed setup by 3.5 ps
at placement).

Flags move south. A tile takes 192 flags from the tile north of it and sends 256
south: ``flag_out = {flag_in[191:0], own[63:0]}``, all registered. Tile row 0
gets zeros on ``flag_in``. The element at tile-local row r and column c owns flag
``own[8r + c]``.

Every tile output comes straight from a register, and every input goes into
one, the tag and row enables through the small decode of the element selects,
so the tile's port budgets are simple. The tile takes a synchronous, pipelined
``rst_n`` from the top and registers it once.

Top
---

**Plane store.** Sixteen ``fakeregfile_128x64`` macros behind the wrapper
``rdu_plane_ram``. One entry across the 16 macros (1,024 bits) is one slot's 32
row terms and 32 column terms for one plane, at address
``{slot[1:0], buffer, plane[3:0]}``. Plane 0 is the seed plane and planes 1 to 15
are the zones. Macros 0 to 7 hold row terms (macro m holds probe rows 4m to
4m + 3) and macros 8 to 15 column terms in the same way. The read port runs on
``clk`` and reads one entry for every command that gives flags. The write port
runs on ``fab_clk``.

**Slot control.** Takes the sequencer's commands and mask writes, keeps each
slot's buffer, zone, reference term and masks, and issues the read address and
the step tag at edge 2. The zone, the read address, the active masks and the
slot's reference term are all read and written at edge 2, so commands of one
slot in consecutive cycles see each other's effects in order. The reference term
travels with the tag and is added to the 32 row terms when the plane register
loads, and an overflow of that add sets an error.

**Buffer handshake.** Each slot has two buffers. The compute side keeps
``current[s]`` and ``next_ready[s]``. The fabric side writes a packet only while
it holds the right to write that slot, always into buffer ``!current[s]``. A
four-phase handshake per slot (``full`` from the fabric, ``taken`` from the
compute side) crosses through two-flop synchronizers. A reset of either domain is
a phase of this handshake: the fabric drops a live flag while it or the compute
side is in reset, and aborts its packet; the compute side clears ``next_ready``
and ``taken`` while it sees that flag low and takes no packet as ready until it
has seen the flag drop and rise again. This holds even for a compute reset much
shorter than a ``fab_clk`` period, because the fabric's copy of ``rst_n`` is
taken through a synchronizer with asynchronous assertion.

**Flag aligner.** Tile column C's flags reach the south edge C cycles after
column 0's. The aligner delays column C by 3 - C cycles, and one output register
drives ``flag_adv``, ``flag_slot`` and ``flag_valid``. The tag comes from the
top's own copy of the pipeline.

**Plane stream and AHB-Lite.** On ``fab_clk``. ``plane_tready`` comes from a
register in front of a four-beat input buffer, so it does not depend on
``plane_tdest`` through logic. The AHB-Lite slave answers with zero wait states
once out of reset and holds ``ahb_hreadyout`` low while the fabric logic is in
reset. Its address-phase registers take no reset, so a transfer whose address
phase is ended by another slave in the first cycle after ``fab_rst_n`` rises is
still captured and served. Compute-side status crosses through synchronizers,
the line count in Gray code.

Pipeline and latency
--------------------

A command presented in cycle 0 gives its flags in cycle 13, the same cycle for
every element. Edge n ends cycle n - 1.

.. list-table::
   :header-rows: 1

   * - Register
     - Written at edge
   * - sequencer port registers
     - 1
   * - read address, step tag, active masks, reference term
     - 2
   * - plane store read register (address sampled)
     - 3
   * - plane register, reference term added to the row terms
     - 4
   * - row skew registers of tile row R, column skew registers of tile column C
     - 4 + R, 4 + C
   * - tile (R, C) input registers
     - 5 + R + C
   * - tile (R, C) element fraction and flag
     - 6 + R + C
   * - tile (3, C) ``flag_out``
     - 9 + C
   * - aligner
     - 12
   * - flag output register
     - 13

The requirement is at most 14 cycles. The spare cycle is kept for a repeater
stage if the floorplan needs one. The fraction's read-add-write loop is one
cycle, so steps of one slot may come in consecutive cycles.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Domain
   * - ``clk``
     - 0.943 ns
     - 28 / 8 ps
     - tiles, slot control, plane read, skew, flag aligner
   * - ``fab_clk``
     - 2.0 ns
     - 60 / 8 ps
     - plane stream, plane write, AHB-Lite

The clocks are asynchronous. Modes are ``func`` and ``shift``; in ``shift``
``scan_en`` is 1 and both clocks run at 10 ns.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain, followed by two plain flops. Every flop outside the
synchronizers takes its reset through its D logic, because no ASAP7 scan flop
has an asynchronous reset. The two plain flops make the reset synchronous on both
edges: without them an asynchronous assertion just before an edge could reset
some bits of a register and not others (for example the buffer bit of a plane
store write address but not its plane bits). The tiles get the compute reset
through a register per tile, and ``seq_accept`` rises only once every tile is out
of reset.

In ``func`` either clock may run with a longer period than the table gives,
provided the ``clk`` period stays shorter than the ``fab_clk`` period. Slot
control must leave its reset before the fabric's live flag reaches it, or it
never sees the flag low and takes no packet as ready. After ``rst_n`` rises,
slot control is out of reset after 4 ``clk`` edges, and ``fab_live`` rises
after 5 ``fab_clk`` edges and reaches slot control 2 ``clk`` edges later, so 3
``clk`` periods must be shorter than 4 ``fab_clk`` periods. Once each
synchronizer may take an extra edge, 4 ``clk`` periods must be shorter than 4
``fab_clk`` periods, which is the rule above.

Crossings between the domains are the buffer handshake bits, the fabric's live
flag and the compute side's armed flag, the error clear request and its
acknowledgement (with a mask held stable while the request is in flight, even
through a reset of either domain), the
compute-side status bits, and the Gray-coded line count. Each goes through a
two-flop synchronizer. The plane store itself is the data crossing: the fabric
writes only a buffer that the compute side does not read until the handshake has
passed it over.

Clock trees
~~~~~~~~~~~

Inside the tile, 4,096 of the 4,702 registers sit behind the 256 element
gates, 16 to a gate. Each element gate is an ICGx5 and drives its registers
directly. On the placement estimate no clock pin behind an ICGx5 saw more than
45 ps of slew at TT, where ICGx3 left 354 pins over 50 ps (run tile_route_3),
and the routed tile's worst clock pin slew at TT is 53.3 ps in sign-off against
the 60 ps limit (same run). The tree builder makes trees only below the two
root gates, whose sinks are the element gates and the 604 ungated registers,
with a buffer at least every 20 um, so that no first-level net spans the
tile. Any register or gate that the builder leaves on a net that
also drives buffers gets a leaf buffer of its own. The flow then measures
every register's clock arrival at SS and delays whatever is early: first the
input gate's branch against the root gate's, then every register group more
than half a buffer (7 ps) ahead of the root branch's mean, one buffer a round.
After the tree the registers sat 300 to 351 ps after the tile's pin at SS, with
285 delay and leaf buffers added (placement estimate, run tile_route_3). The
scan chains are then stitched again, each keeping its flops and its ports,
so that the flops on one clock net follow each other and only the links
between nets can see skew. The tile's views carry the insertion delay as its
earliest and latest clock tree paths, and the mean register arrival is
written beside them, since the top balances against the mean. The middle of
the earliest and latest paths had read 47 ps below the mean (277.9 against
324.8 ps at SS for run tile_route_2).

At the top, the tiles' registers and the top's own must be clocked together,
so each tile pin has to be clocked the tile's mean insertion delay (269.5 ps at
SS for run tile_eco_2, written beside its views) ahead of the top's
registers. The tiles get an H-tree of their own from the ``clk`` pin: a trunk
down the channel between tile columns 1 and 2, one branch to each of the other
two column channels, a split there for the north and south halves and again
for each tile row, and a last buffer that drives the two tiles on either side
of its channel. Every buffer stands in a channel between tile columns,
because the channels between tile rows are covered by the tiles' halos.

The top's own logic lies in three bands around the array, and each band gets
a root buffer of its own: the north band's under the north macros, the west
band's between the west macros and the array, fed along the north band, and
the south band's fed down the middle column channel, with a BUFx24 about
every 100 um. Every clock gate is first moved to the middle of the registers
that it clocks, and the tree builder then makes trees only below the band
roots, below ``fab_clk`` and below each gate, so that no leaf crosses the
array. Each plane store read clock stands behind a buffer of its own as a
register-like sink of its band, and the write clocks stay on the ``fab_clk``
tree with the fabric registers. All clock nets are routed on M6 and M7, which
made the tile tree 135 ps faster than on M4 to M7 (run top_cts_5).

The builder's H-tree on a band 128 um long and 13 um high put leaf buffers up
to 105 um from their registers, and a gate whose registers lie in two bands
stood 40 um from the root of its own tree (run top_route_2, read in
top_cts_6). So every buffer of the ``clk`` trees, and every gate, is moved to
the middle of its loads after the tree is built, the leaves first, and long
clock wires are repaired only then. Inside a gate's tree the builder can
still hang a register far from its leaf buffer (``col_en[5]_reg``, 85.6 um
away and 106.8 ps of slew at TT in signoff_2), so at global route, after the
second balance and ahead of the repairs, every register or gate clock pin
more than 60 um from its driver (Manhattan distance) gets a buffer of its
own. In signoff_5 this buffered 8 pins, and in signoff_6 the worst clock
pin of the top had 44.98 ps of slew at TT against 60 ps.

The flow balances the trees twice, after the tree on clock wires estimated on
M5 and again on global-route parasitics. The unit of the balance is a group
of registers that one delay point moves together: the registers behind one
clock gate (delayed at the gate's clock pin), the registers without a gate on
one net of a band tree (delayed as a set of load pins), and each plane store
macro's read or write clock. A gate and its tree add 40 to 90 ps at SS, so
the registers without a gate, among them most of the sequencer's port
registers, were the earliest. First the band roots are delayed so that each
band's median register is clocked with the latest band's. Then every group,
and the tiles' registers (the tile pin's arrival plus the tile's mean
insertion delay), is brought to one target with delay buffers at its delay
point. The target is the later of the tiles' registers and the arrival below
which 95% of the top's registers lie. A buffer chain changes its delay from SS
to FF less than a tree with its gate and wires does, so a group balanced at
SS alone was 29 ps late at FF, where the sequencer's inputs then met hold only
by breaking setup (run top_cts_6). Each group therefore gets the mean of the
buffer counts that SS and FF ask for. An early group gets its delay buffers at
its delay point, a late group moves up one stage of its tree, and the tile
tree is delayed at its root if the tiles are early. The balance never removes
a cell, because deleting a buffer stopped the parasitics estimate (EST-0104).
``fab_clk`` gets the same balance, after the builder's own chain of delay
buffers in front of its ungated registers, which left them 240 ps behind the
gated ones, is tapped earlier.

In signoff_1 the ``clk`` group means lay between 633.7 and 705.0 ps at SS and
between 409.6 and 473.8 ps at FF after the tree, and between 648.1 and 713.8
ps at SS and 419.1 and 472.0 ps at FF at global route. Sign-off of its routed
top gave a port register skew of 41.2 ps against 47.15 ps. The mean of the two
counts is a compromise, though. The sequencer's capture registers are clocked
about 14 ps before the mean arrival at SS and 14 ps after it at FF
(``mask_in[1]`` at 615.2 and 374.2 ps against 629.2 and 359.8 ps, without
derates), because the delay buffers (BUFx12f, 15.0 ps at SS and 10.3 ps at FF)
change less from SS to FF than the gated trees that set the mean. This is the
cause of the hold misses at the sequencer inputs that the top's ECO and Vt
pass repair (see Timing repair). In signoff_6, sign-off gave a port register
skew of 33.2 ps at SS.

Floorplan
---------

Tile: near square, sized for 52% utilization after routing, with the elements
in an 8 x 8 grid in data-flow order. The west and east pins stand at the same
y, the north and south pins at the same x, and the flag pins are interleaved so
that ``flag_in[k]`` and ``flag_out[k + 64]`` sit on neighbouring tracks.
``clk``, ``rst_n`` and ``scan_en`` stand at the middle of the north edge, and
scan chain k enters at the north and leaves at the south of quarter k. Signals
are routed on M2 to M6, and the power pins are on M6.

Top: the 4 x 4 tile array at a pitch of the tile width plus a channel of 8 um
(the limit is 10 um), with abutting ports aligned across the channels. The eight
row-term macros stand in a column in the west band, two for each tile row,
mirrored so that their pins face the array, with the plane registers, reference
adders and row skew registers between them and the array. The eight column-term
macros stand upright in the north band, two over each tile column, mirrored so
that their pin edges face each other. The macros are never turned, so their M4
pins and power stripes keep M4's preferred direction. Slot control and the
sequencer pins are at the middle of the west edge, the AHB and plane stream
logic and pins in the north-west corner, and the flag aligner with the 1,027 flag
pins along the south edge. ``clk``, ``rst_n`` and ``scan_en`` stand on the north
edge over the channel between tile columns 1 and 2, where the tile tree's trunk
starts, and the compute scan chains 4C to 4C + 3 enter and leave on the north
edge over tile column C. Top signals are routed on M2 to M7, and only M7 crosses
the tiles. M8 and M9 carry the power mesh, with its pins on M9.

The first synthesis gave 20,235 cells for the tile with four slots, so
``SLOTS`` stays at the planned 4 (three slots would give about 15,700, further
from the estimate of 26,000). From its synthesized area of 3,077 um2, about
340 um2 more for the scan flops and 15% growth to routing, a core of 87.0 x
87.5 um puts the routed cells at 52%, which makes the tile 89.2 x 89.6 um with
its margin. The tile pitch at the top is then 97.2 x 97.7 um, with channels of
8.0 and 8.1 um. The array is 380.8 um wide and 382.8 um high. A west band of
38 um holds the row macros (8.4 um) and the row plane registers, adders and
skew registers beside them, a north band of 51 um the column macros (33.6 um
tall) and the column registers below them, and a south band of 18 um the
aligner and flag output registers. With 8 um at the east edge, and the height
rounded up to the grid of 2.16 um, the die is
426.8 x 453.6 um (runs synth_1, tile_place_4 and top_place_6).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - setup at the slow corner
     - 943 ps less 28 ps uncertainty leaves 915 ps, with 5% derate on cells and
       nets and 10% on the macros, which have only a typical view
   * - tile data ports
     - 503 ps outside and 412 ps inside, clock-to-output and setup counted
       inside; 503 + 412 = 915 ps
   * - plane store read
     - 218 ps clock to output (240 ps after the 10% derate), then the 16-bit
       reference add, into the plane register
   * - sequencer ports
     - 613 ps outside (65%), so every ``seq_*`` port is a register at the west
       edge
   * - flag ports
     - 425 ps outside, so every ``flag_*`` port comes from the output register
       in the south band
   * - plane stream and AHB ports
     - 1.0 ns outside, of 2.0 ns
   * - top scan ports
     - 94 ps outside (a tenth of the period) in ``func``, where the chains
       carry nothing, and 5.0 ns (half the shift period) in ``shift``
   * - hold at the top's ports
     - 0 ps outside at every port, counted from the mean clock arrival
   * - crossings and asynchronous inputs
     - at most 0.943 ns, held by ``set_max_delay``, with no hold check
   * - static IR drop
     - 3% of the rail in total: 1% in the tile and 2% at the top, counting 4 mW
       for each plane store macro and, at each tile's M6 supply pins, that tile's
       full-load power from its own power run
   * - SLVT
     - at most 28% of cells over both levels; synthesis maps RVT and LVT, and
       only timing repair uses SLVT
   * - clock gating
     - at least 95% of flops behind a clock gate over both levels

Every port budget counts from the clock arrival of the register nearest the
level's mean register clock arrival, which the SDC finds when it is read after
the clock tree is built. A session must read its parasitics before the SDC,
or it counts from another register (see Timing repair). The tile's port budgets
add up to the 915 ps left after the setup uncertainty. A budget of 55% outside
and 45% inside would have added up to 944 ps.

The IR drop limits count 4 mW for each plane store macro. Sign-off adds that
figure to the 4.33 mW that the macro's Liberty view already gives, so the drop
is computed with 8.33 mW a macro, which is on the safe side. The tiles are
counted at the power of the tile's own sign-off over the sustained stepping
window of the workload run (``window_start_ns`` to ``window_end_ns``), because
over the whole run, with its set-up, a tile draws only 4.67 mW (tile_eco_2)
against 14.9 mW in the window (signoff_1). At that power the top's drop is
1.59% on VDD and 1.52% on VSS in signoff_6, and the tile's 0.29% (signoff_2).
Sign-off feeds the top's M9 straps over their whole length, as supply pins.
The plan's model of several source points under each bump needs the chip's
bump map, which is not given, so the drop of the straps between bumps is not
in these figures.

For hold, every tile input is driven by a port register of a neighbouring
tile or of the top, and every tile output drives one. The minimum budgets
follow from the earliest that such a register can change, and from how far
apart the top's tree may clock two tiles.

The port registers are scan flops of the SDFH family, which repair never
swaps (``SDF*`` is kept out of it). Their clock-to-QN is read from the
platform's FF Liberty at the smallest clock slew of its tables (5 ps), since
a faster clock edge gives a faster output. At the 4 fF port
load of the SDC the fastest of them is SDFHx2 in SLVT, at 31.9 ps, and in LVT
and RVT, which synthesis maps, they take 37.2 ps and more. The budget counts
28 ps, which is what SDFHx1 in SLVT gives at the lighter load of 2.88 fF with
the early derate, so about 2 ps are kept in hand at the SDC's load. The top's
tile tree is an H-tree whose last buffers each drive two tile pins, and it
must hold the tiles' clock pins within 10 ps of each other at FF. That 10 ps
is a plan figure, and no check of the flow measures it alone. The
neighbour that drives an input may therefore be clocked up to 10 ps before
the tile that receives it.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - clock-to-QN at FF, SDFHx2 SLVT, 5 ps clock slew, 4 fF
     - 31.9 ps
   * - with the early derate of 0.95
     - 30.3 ps
   * - clock-to-QN counted by the budget (SDFHx1 SLVT at 2.88 fF, 29.4 ps,
       with the derate)
     - 28 ps
   * - output budget, the output must change at least 28 ps after the tile's
       mean clock arrival
     - ``set_output_delay -min -28``
   * - spread of the tile clock pins allowed by the top's tree, FF
     - 10 ps
   * - input budget, the input changes at least 28 - 10 ps after the tile's
       mean clock arrival
     - ``set_input_delay -min 18``

Both modes of the tile's SDC use these values, and the tile's sign-off
configuration gives the same budgets for every port (``input_ns`` of 0.018
and 0.503 ns, ``output_ns`` of -0.028 and 0.503 ns, with a BUFx2 driver and a
4 fF load). The 8 ps hold uncertainty comes on top of them in every check.
The skew is counted once, on the input side, so the two sides meet across a
tile edge. Each tile checks its own side. Its output registers must not be
clocked so early that the 28 ps is lost, and its input registers not so late
that 18 ps is not enough. Flat timing of both levels checks the sum across
every tile edge at FF, which gave +3.3 ps in signoff_6. The spread of the
tile clock pins alone is recorded only for the first version of the tile
tree, on placement parasitics, where the sixteen pins arrived within 0.4 ps
of each other at SS and FF (run top_cts_4).

With budgets of 0 ps on both sides, the tile's flow had put 3,259 hold cells
at its port registers and on scan links (run tile_route_2). With these
budgets, the balanced tree and the chains stitched again by clock net, it put
566 (run tile_route_3).

Timing repair
-------------

Both levels repair setup at SS and hold at FF in one session, after the clock
tree and again on global-route parasitics, with margins of 5 ps for setup and
8 ps for hold. In the tile, 5 ps of the hold margin cover the 4 to 6 ps by
which hold inside a tile reads worse in flat timing of the top than in the
tile alone. ``scan_en`` is freed for the hold repair, so that the chains'
links, which only the shift mode times, are repaired in the same pass. The
tile may use the HB delay cells from the start. The top repairs hold with
plain buffers first and leaves to the HB cells only what is left, because an
HB cell adds about 2.7 times its FF delay at SS. With them the repair stalled
at -30 ps on the sequencer inputs, where plain buffers left -3.6 ps (run
top_cts_6).

Each level then has a timing ECO on its routed database, whose result
(``7_eco``) is the database that is signed off and handed off. It reads the
routed database with its extracted SPEF at SS and FF, repairs hold by buffers
with ``scan_en`` freed, and then removes the wires of every signal net and
lets the detailed router rebuild them from the global route's guides. The
tile's ECO repairs hold alone, with a margin of 5 ps. The top's also repairs
setup, by Vt swaps and sizing only, before and after its hold passes.
Rerouting only the nets of new or moved cells had stopped with DRT-1231, a
pin left without an access point (tile_eco_1, and the top's ECO in
signoff_1). The top's ECO reads the SDC after the parasitics, because read
before them it picked a reference register 34 ps later at SS than sign-off's,
and the sequencer inputs were repaired against the wrong edge (signoff_1). It
also has a last hold pass that may take setup, followed by a sizing pass that
gives setup back. The tile's ECO added one hold cell and gave SIGNOFF PASS
(run tile_eco_2).

At the top a pass of threshold-voltage swaps follows the ECO's reroute
(``flow/top/eco_vt.tcl``). It reads the rerouted database with its SPEF as
sign-off reads it, one corner a session, and mends the last misses of a few
picoseconds by swapping cells on each failing path, the launch and capture
registers included, to a slower or faster flavour. A swap moves no wire, so
only the GDS is written again. In signoff_6 the ECO left hold at +2.8 ps and
setup at +5.7 ps in its own sessions with 166 hold buffers, the pass swapped
two cells, and sign-off gave setup +6.4 ps at SS and hold +4.3 ps at FF. The
pass cannot add a buffer, so a miss that no swap mends is left to sign-off
(run eco_vt_1).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - element registers in a tile
     - 64 x (4 x 16 + 1) = 4,160
   * - input registers in a tile, with the element selects
     - 128 + 8 + 4 + 128 + 8 + 8 x 9 = 348
   * - flag pass registers in a tile
     - 192
   * - flops in a tile, with its wake and reset registers
     - 4,702 (run synth_1)
   * - flops in the sixteen tiles
     - 75,232
   * - plane register at the top
     - 1,024 plus the tag
   * - skew registers
     - (0 + 1 + 2 + 3) x (128 + 8) for the rows and as many for the columns,
       and 3 x 4 for the tag, which the rows share, 1,644 in all
   * - aligner and output registers
     - (3 + 2 + 1) x 256 + 1,027 = 2,563

Almost every flop sits behind a clock gate. The ungated ones are the
synchronizers, the tiles' wake and reset registers, and the sequencer and AHB
port registers, 398 of the 81,980 flops of both levels (6,748 at the top, run
synth_1), or 0.49% (``make check-gating`` on the final netlists of
signoff_6).

Power plan
----------

Four measures keep idle and partial load low: a clock gate on each element's
slot register, valid gating on every pipeline register, operand isolation in the
element, and a root clock gate in each tile. Full load is four slots stepping
every cycle with the full aperture. Partial load is two slots with a quarter
aperture (16 rows and 16 columns). Idle is clocks running with no command.

Scan
----

Each tile has four chains. At the top, chain k of the four tiles of tile column C
are stitched into top chain 4C + k, which also takes the top's own compute flops.
Chains 16 and 17 hold the fabric domain's flops. Reset synchronizers stay out of
the chains, and no chain ends on a synchronizer's first stage. The clock gates'
test enable is ``scan_en``. In run signoff_9 each compute chain took its four
tile chains and 389 or 390 of the top's flops, and the fabric chains 254 and
255 flops. The tile's chains are stitched again after its clock tree, each
keeping its flops and its ports (see Clock trees).

RTL freeze
----------

The RTL was frozen at its state of commit ``68e48bd``, which the first full
pass to GDS at both levels was built from. It has changed twice since, both
times in the top's crossings between the domains: at commit ``a4b9fbf`` the
ERROR clear acknowledge in a compute reset and the ``LINES`` hold, and at
commit ``e44eff2`` the ERROR clear request and mask through a fabric reset
(run records signoff_8 and signoff_9). The tile's RTL is unchanged.
Coverage at both levels runs in CI from the freeze on. A later change to the
RTL needs a reason from a report, a review finding or a failing test, and is
recorded with that reason in ``runs/``.
