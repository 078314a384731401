Design review
=============

The plan was reviewed before any design work, by working concrete cases through
it step by step. A second review of the plan later added cases S1 to S6.
Cases A1 to A4 are later changes to the architecture, each with the failing
case from the run that led to it. Each row gives the failing case against the
design as it then stood, its severity, the fix that the design carries, and the
testbench runs (``+test=NAME``) and the flow or sign-off runs that cover it.
Where no recorded run covers a case, the row says so. The testbench checks
every flag and slot tag against the reference model in every run.

The table gives the covering runs as of signoff_7. It and signoff_6 are
the two ``make signoff`` runs from a clean checkout that signed both levels
off (SIGNOFF PASS at ``rdu_tile`` and ``rdu_top``, with every project check
passed); the figures in the table are signoff_6's unless signoff_7 is
named. Every bench run passed in CI (``make ci``,
last on a clean clone of commit ``7a95826``), in the tile's sign-offs of tile_eco_2, signoff_1, signoff_2,
signoff_6 and signoff_7, and in the top's sign-offs of top_route_1, signoff_1, signoff_2,
signoff_6 and signoff_7, where gate simulation ran the bench on the netlists as well. The
sign-off of top_route_2 covered slack, clocks, electrical and IR drop only and
was not recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A line start did not select a zone. The steps after it either added the
       seed plane again as an increment, or used zone 1 with the previous
       line's reference term.
     - serious
     - A line start loads the seed plane, selects zone 1 and takes ``seq_ref``
       as zone 1's reference term. A line has 14 zone advances, and an advance
       in zone 15 keeps zone 15 and sets ``ERROR.ZONE``.
     - ``commands``: a step right after a line start, and 15 zone advances in
       one line. Run in CI, tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - R2
     - The reference term was slot state added at edge 4 but written at edge 2
       by a zone advance, so a step followed by a zone advance of the same slot
       added the new reference term to the old zone's row terms.
     - serious
     - The reference term is read at edge 2 and travels with the step tag to
       the plane register.
     - ``commands``: step, zone advance, step of one slot in consecutive cycles,
       and two zone advances back to back. Run in CI, tile_eco_2, top_route_1,
       signoff_1, signoff_2, signoff_6 and signoff_7.
   * - R3
     - No tile port carried the valid early enough for the root clock gate, and
       leaving the input registers ungated put clock gating at 94.4%.
     - serious
     - A wake bit runs one cycle ahead of the tag. The input registers have
       their own gate (wake or registered valid), the root gate opens from the
       registered valid.
     - ``commands``: single steps after long idle gaps, run in CI, tile_eco_2,
       top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7. ``make check-gating`` gives 99.51% of flops
       gated over both levels on the final netlists of signoff_6 (as in
       signoff_2, tile_route_2 and top_route_1), and its bad input is the tile with its
       input registers ungated.
   * - R4
     - A compute reset alone in mid-packet let the fabric resume the packet
       into a buffer that the compute side now read. A fabric reset alone left
       a grant that the fabric had forgotten.
     - serious
     - A reset of either domain is a phase of the buffer handshake. The fabric
       aborts on the compute reset, and the compute side clears ``next_ready``
       and ``taken`` on the fabric reset and keeps its current buffer.
     - ``compute_reset`` and ``fabric_reset``: each reset alone at each
       handshake phase, with traffic running. Run in CI, tile_eco_2,
       top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - R5
     - The fabric acted on buffer state that was several cycles old, so a
       second packet for a slot overwrote the buffer that had just been marked
       full.
     - serious
     - The right to write lives in the fabric domain (the idle state of a
       four-phase handshake per slot), and ``plane_tready`` comes from a
       register in front of an input buffer.
     - ``stream``: back-to-back packets for one slot, a packet finishing with
       its slot's line start, all four slots interleaved with line starts. Run
       in CI, tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - R6
     - An AHB transfer in the first cycle after ``fab_rst_n`` rose was answered
       OKAY and lost, and sequencer commands in the first cycles after
       ``rst_n`` rose were dropped without a sign.
     - serious
     - ``ahb_hreadyout`` is low while the fabric logic is in reset. Commands
       and mask writes are taken only while ``seq_accept`` is high, which it
       is only once the tiles are out of reset.
     - ``compute_reset`` and ``fabric_reset``: accesses in the first cycle after
       each reset, run in CI, tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7. ``make
       check-reset-x``, the four-state reset simulation of the RTL, passed
       when it was added in commit ``4921b47``, on the frozen RTL, and in the
       checks of signoff_6.
   * - R7
     - A line start's masks were read from the active masks at the same edge at
       which they took the shadow, so a newly enabled element kept a stale
       fraction for a whole line.
     - minor
     - A line start takes the shadow masks directly, including a mask write to
       its slot in the same cycle.
     - ``commands``: a mask write in the cycle of its slot's line start, and an
       aperture that grows between lines. Run in CI, tile_eco_2, top_route_1,
       signoff_1, signoff_2, signoff_6 and signoff_7.
   * - R8
     - A line count crossing bit by bit could read 0x1FF between 0x0FF and
       0x100, and a cleared error bit read back as 1 just after the clear.
     - minor
     - The count is Gray-coded before it crosses, and the read-back delay of a
       clear is specified, with a set winning over a clear.
     - ``ahb``: counter reads during traffic against the model, and a clear
       followed by reads. Run in CI, tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - R9
     - A tile port split of 55% outside and 45% inside added up to 944 ps, but
       only 915 ps remain after the setup uncertainty.
     - minor
     - 503 ps outside and 412 ps inside.
     - The tile's functional constraints. The tile's sign-off timing passes in
       tile_eco_2, signoff_1, signoff_2, signoff_6 and signoff_7 (+16.4 ps setup at SS). ``make
       flat-timing`` on the databases of signoff_6 gives +6.8 ps setup at SS
       over both levels and +250.6 ps across the tile edges.
   * - S1
     - A compute reset shorter than a ``fab_clk`` period left a stale ``full``.
       The compute side came out of reset, saw ``full`` and set ``seq_ready``
       while the fabric, not yet aborted, went on to write the other buffer,
       so a line could start on a half-written buffer.
     - serious
     - The fabric sees ``rst_n`` through a synchronizer with asynchronous
       assertion, so no pulse is missed. After its own reset the compute side
       ignores ``full`` until it has seen the fabric's live flag drop and rise
       again.
     - ``compute_reset``: a 2 ns pulse with a finished packet waiting. Run in
       CI, tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - S2
     - The reset synchronizer's output fell asynchronously into flops that take
       reset through their D logic, so at one edge a write address could take
       its reset value in some bits and not others, and write into the line in
       progress.
     - serious
     - Two plain flops follow each reset synchronizer, so every flop of a
       domain enters reset at the same edge.
     - ``make check-reset-sync`` on the top's synthesized netlist and ``make
       check-reset-sync-bad``, both in CI. Sign-off's crossings check at the
       top passed on the database of top_route_1 once the configuration
       listed the crossings, and in the recorded sign-off of signoff_1
       (``6_final``), in which every check passed but slack, clocks,
       electrical and record.
   * - S3
     - The top's IR-drop limits counted only the plane store macros, although
       the tiles draw almost all the current through the top's mesh.
     - serious
     - The top's drop analysis counts each tile's full-load power from the
       tile's own power run, at its M6 supply pins.
     - The top's sign-off drop analysis gives 1.59% in signoff_6 (1.57% in
       signoff_2) against the top's 2% share, with each tile counted at the 14.89 mW of its
       sustained window (1.12% in signoff_1 at the whole run's 4.67 mW), and
       the tile's gives 0.29% over that window (signoff_2). Each plane store
       macro is counted at 8.33 mW rather than the specification's 4 mW,
       which is listed as open.
   * - S4
     - An AHB write addressed in the first cycle after ``fab_rst_n`` rose, with
       HREADY high from another slave's data phase, was not captured, yet
       later answered OKAY.
     - serious
     - The address-phase registers take no reset and capture whenever HREADY
       is high, and the held transfer is served once the logic is out of
       reset.
     - ``fabric_reset``: a write and a read in that cycle with HREADY driven by
       another slave. Run in CI, tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - S5
     - A row term plus the reference term could overflow 16 bits although the
       total step was legal, and give a wrong flag with no error.
     - serious
     - The specification requires row term plus reference to fit in signed
       16 bits, and an overflow in an enabled row sets ``ERROR.REFERENCE``.
     - ``commands``: row 24,576, reference 16,384, column -16,384. Run in CI,
       tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - S6
     - Mask writes right after reset could be lost while slot control was still
       in reset, and the masks' reset value was not given.
     - minor
     - ``seq_accept`` says when commands and mask writes are taken, and the
       masks reset to all ones.
     - ``compute_reset``: mask writes waiting for ``seq_accept`` after reset.
       Run in CI, tile_eco_2, top_route_1, signoff_1, signoff_2, signoff_6 and signoff_7.
   * - A1
     - With minimum port budgets of 0 ps, the tile's inputs counted from the
       mean clock arrival while its port registers sat up to 50 ps after it at
       FF, so every row, column and flag input needed about 50 ps of delay.
       The routed tile had 3,259 hold cells and 56% utilization against the
       52% that its outline was sized for, and 2,341 of those cells sat on
       scan links between flops of different clock leaves (tile_route_2).
     - serious
     - Hold budgets of 18 ps at the inputs and -28 ps at the outputs, derived
       in the design specification (Budgets), in both modes of the tile's SDC
       and in its sign-off configuration. The element gates drive their
       registers without a tree, the tree is balanced, and the chains are
       stitched again by clock net after the tree.
     - tile_route_3 (566 hold cells, 49.9% utilization), and the tile's
       sign-offs in tile_eco_2, signoff_1, signoff_2, signoff_6 and signoff_7 (hold +4.9 ps,
       SIGNOFF PASS). Flat timing gives +3.3 ps of hold at FF across the tile
       edges in signoff_2 and signoff_6, and +4.6 ps in signoff_7 (+0.7 ps in signoff_1). The 10 ps spread of the tile clock pins that the input
       budget allows has no routed figure of its own, only 0.4 ps on
       placement parasitics in top_cts_4.
   * - A2
     - The tree builder put the sixteen tiles on one tree with the plane store
       macros and delayed the top's registers to the tiles' insertion delay,
       which left the top's sinks between 400 and 1,180 ps at SS and hold
       388 ps short (top_cts_3). With a tile tree of the top's own, balanced
       once on clock wires estimated on M5, the routed tiles' registers were
       clocked 135 ps after the top's at SS, and flat hold across the tile
       edges missed by 34.6 ps on 239 endpoints (top_route_1).
     - serious
     - The tiles get an H-tree of their own in the channels between tile
       columns, each band of the top's logic gets a root buffer of its own,
       and every clock gate stands among its registers. The balance counts
       the tile's mean register arrival from its views and runs again on
       global-route parasitics, and the clock nets are routed on M6 and M7.
     - top_cts_4 and top_cts_5 (trials at the tree and global route),
       top_route_2 (flat hold across the tile edges -6.2 ps on 3 endpoints)
       signoff_1 (``6_final``), where the tiles' registers are clocked
       8.5 ps after the top's at SS, signoff_2, where they are 1.3 ps
       before them and flat hold across the tile edges is +3.3 ps, and
       signoff_6 (+3.3 ps across the tile edges, +4.2 ps inside the top).
   * - A3
     - Each band was balanced by its mean at SS. The registers without a clock
       gate, most of the sequencer's port registers among them, sat up to
       90 ps before the gated ones at SS and after the mean at FF. Hold repair
       at FF then took the setup margin of the sequencer inputs (-72.3 ps at
       SS on 57 endpoints), with a port register skew of 127.0 ps against
       47.15 ps, and leaf buffers up to 105 um from their registers left 183
       clock pins over 60 ps of slew at TT (top_route_2).
     - serious
     - Tree buffers and gates move to the middle of their loads before long
       clock wires are repaired. The balance works on register groups (one
       gate, one ungated net, one macro clock), brings the band roots level by
       their median register, and gives each group the mean of the buffer
       counts that SS and FF ask for. The builder's delay chain on ``fab_clk``
       is tapped earlier, and hold is repaired with plain buffers first.
     - top_cts_6 (group means 633.7 to 705.0 ps at SS and 409.6 to 473.8 ps
       at FF, hold -5.9 ps at the tree), signoff_1 (``6_final``, port
       register skew 41.2 ps, 15 clock pins over 60 ps), top_cts_7 (registers
       without a gate balanced by 40 um square, each chain among its
       registers) and signoff_2 (setup +6.1 ps and hold +1.9 ps in sign-off,
       port register skew 33.1 ps). One clock pin inside a gate's tree,
       85.6 um from its leaf buffer, was at 106.8 ps of slew at TT in
       signoff_2. Global route now buffers every clock pin more than 60 um
       from its driver (8 pins in signoff_5), and in signoff_6 the worst
       clock pin is at 44.98 ps and the port register skew 33.2 ps.
   * - A4
     - Repair on global-route parasitics left misses that only the extracted
       parasitics of the routed database show, one scan link at -1.6 ps of
       hold in the tile (tile_route_3) and -48.8 ps of hold at the sequencer
       inputs in the top's final stage, -83.0 ps in sign-off (signoff_1). An
       ECO that rerouted only the nets of new or moved cells stopped in
       detailed routing with DRT-1231 at both levels (tile_eco_1, signoff_1).
       The top's sessions read the SDC before the parasitics, so their port
       budgets counted from a register 34 ps later at SS than sign-off's.
     - serious
     - A timing ECO at each level on the routed database with its SPEF at SS
       and FF. It repairs hold by buffers, and at the top also setup by Vt
       swaps and sizing, then reroutes every signal net from the global
       route's guides. The top's ECO reads the SDC after the parasitics. The
       ECO's result (``7_eco``) is signed off and handed off.
     - Tile: tile_eco_2, signoff_1, signoff_2, signoff_6 and signoff_7 (one hold cell, no router
       violation, SIGNOFF PASS). Top: signoff_2, where the ECO repaired hold
       with SLVT buffers only and kept 20 ps of setup margin for the reroute
       (trials top_eco_3 and top_eco_4 in top_cts_7), and sign-off met setup
       (+6.1 ps) and hold (+1.9 ps) on ``7_eco``. In signoff_1 the ECO had
       stopped with DRT-1231. A pass of Vt swaps now follows the ECO's
       reroute. In signoff_5 the ECO alone left hold at -8.9 ps in
       sign-off. In signoff_6 the pass swapped two cells, and sign-off met
       setup (+6.4 ps) and hold (+4.3 ps).
