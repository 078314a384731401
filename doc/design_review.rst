Design review
=============

The plan was reviewed before any design work, by working concrete cases through
it step by step. A second review of the plan later added cases S1 to S6. Each
row gives the failing case against the plan as it then stood, its severity, the
fix that the design carries, and the testbench runs (``+test=NAME``) and the
flow or sign-off runs that cover it. The testbench checks every flag and slot
tag against the reference model in every run. The table gives the covering
runs as of the top's second full run (top_route_2) and the tile's signed-off
run (tile_eco_2).

Every bench run passed in CI (``make ci``, last on a clean clone of commit
``9898fe0``), in the tile's sign-off of tile_eco_2 and in the top's full
sign-off of top_route_1, where gate simulation ran the bench on the netlists
as well. The sign-off of top_route_2 covered slack, clocks, electrical and IR
drop only and was not recorded, so the bench, gate simulation and crossings
were not run on that database.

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
       as zone 1's reference term. A line has 14 zone advances; an advance in
       zone 15 keeps zone 15 and sets ``ERROR.ZONE``.
     - ``commands``: a step right after a line start, and 15 zone advances in
       one line. Run in CI, tile_eco_2 and top_route_1.
   * - R2
     - The reference term was slot state added at edge 4 but written at edge 2
       by a zone advance, so a step followed by a zone advance of the same slot
       added the new reference term to the old zone's row terms.
     - serious
     - The reference term is read at edge 2 and travels with the step tag to
       the plane register.
     - ``commands``: step, zone advance, step of one slot in consecutive cycles,
       and two zone advances back to back. Run in CI, tile_eco_2 and
       top_route_1.
   * - R3
     - No tile port carried the valid early enough for the root clock gate, and
       leaving the input registers ungated put clock gating at 94.4%.
     - serious
     - A wake bit runs one cycle ahead of the tag. The input registers have
       their own gate (wake or registered valid), the root gate opens from the
       registered valid.
     - ``commands``: single steps after long idle gaps, run in CI, tile_eco_2
       and top_route_1. ``make check-gating`` gives 99.51% of flops gated over
       both levels on tile_route_2 and top_route_1, and its bad input is the
       tile with its input registers ungated. No result on tile_eco_2 or
       top_route_2 is recorded.
   * - R4
     - A compute reset alone in mid-packet let the fabric resume the packet
       into a buffer that the compute side now read. A fabric reset alone left
       a grant that the fabric had forgotten.
     - serious
     - A reset of either domain is a phase of the buffer handshake: the fabric
       aborts on the compute reset, the compute side clears ``next_ready`` and
       ``taken`` on the fabric reset and keeps its current buffer.
     - ``compute_reset`` and ``fabric_reset``: each reset alone at each
       handshake phase, with traffic running. Run in CI, tile_eco_2 and
       top_route_1.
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
       in CI, tile_eco_2 and top_route_1.
   * - R6
     - An AHB transfer in the first cycle after ``fab_rst_n`` rose was answered
       OKAY and lost, and sequencer commands in the first cycles after
       ``rst_n`` rose were dropped without a sign.
     - serious
     - ``ahb_hreadyout`` is low while the fabric logic is in reset. Commands
       and mask writes are taken only while ``seq_accept`` is high, which it
       is only once the tiles are out of reset.
     - ``compute_reset`` and ``fabric_reset``: accesses in the first cycle after
       each reset, run in CI, tile_eco_2 and top_route_1. ``make
       check-reset-x``, the four-state reset simulation of the RTL, passed
       when it was added in commit ``4921b47``, on the frozen RTL. No later
       run is recorded.
   * - R7
     - A line start's masks were read from the active masks at the same edge at
       which they took the shadow, so a newly enabled element kept a stale
       fraction for a whole line.
     - minor
     - A line start takes the shadow masks directly, including a mask write to
       its slot in the same cycle.
     - ``commands``: a mask write in the cycle of its slot's line start, and an
       aperture that grows between lines. Run in CI, tile_eco_2 and
       top_route_1.
   * - R8
     - A line count crossing bit by bit could read 0x1FF between 0x0FF and
       0x100, and a cleared error bit read back as 1 just after the clear.
     - minor
     - The count is Gray-coded before it crosses, and the read-back delay of a
       clear is specified, with a set winning over a clear.
     - ``ahb``: counter reads during traffic against the model, and a clear
       followed by reads. Run in CI, tile_eco_2 and top_route_1.
   * - R9
     - A tile port split of 55% outside and 45% inside added up to 944 ps, but
       only 915 ps remain after the setup uncertainty.
     - minor
     - 503 ps outside and 412 ps inside.
     - The tile's functional constraints. The tile's sign-off timing passes in
       tile_eco_2 (+16.4 ps setup at SS). ``make flat-timing`` on top_route_2
       over tile_eco_2 gives +38.1 ps setup at SS across tile edges, where
       hold (-6.2 ps at FF, 3 endpoints) is open. The top's sign-off timing in
       top_route_2 misses setup only at the sequencer inputs, inside the top.
   * - S1
     - A compute reset shorter than a ``fab_clk`` period left a stale ``full``:
       the compute side came out of reset, saw ``full`` and set ``seq_ready``
       while the fabric, not yet aborted, went on to write the other buffer,
       so a line could start on a half-written buffer.
     - serious
     - The fabric sees ``rst_n`` through a synchronizer with asynchronous
       assertion, so no pulse is missed. After its own reset the compute side
       ignores ``full`` until it has seen the fabric's live flag drop and rise
       again.
     - ``compute_reset``: a 2 ns pulse with a finished packet waiting. Run in
       CI, tile_eco_2 and top_route_1.
   * - S2
     - The reset synchronizer's output fell asynchronously into flops that take
       reset through their D logic, so at one edge a write address could take
       its reset value in some bits and not others, and write into the line in
       progress.
     - serious
     - Two plain flops follow each reset synchronizer, so every flop of a
       domain enters reset at the same edge.
     - ``make check-reset-sync`` on the top's synthesized netlist and ``make
       check-reset-sync-bad``, both in CI. Sign-off's crossings check at the top passed on the
       database of top_route_1 once the configuration listed the crossings. It
       was not run on top_route_2.
   * - S3
     - The top's IR-drop limits counted only the plane store macros, although
       the tiles draw almost all the current through the top's mesh.
     - serious
     - The top's drop analysis counts each tile's full-load power from the
       tile's own power run, at its M6 supply pins.
     - The top's sign-off drop analysis gives 1.04% in top_route_2 against
       the top's 2% share, after 2.02% in top_route_1, and the tile's gives
       0.10% in tile_eco_2. Each plane store macro is counted there at
       8.33 mW rather than the specification's 4 mW, which is listed as open.
   * - S4
     - An AHB write addressed in the first cycle after ``fab_rst_n`` rose, with
       HREADY high from another slave's data phase, was not captured, yet
       later answered OKAY.
     - serious
     - The address-phase registers take no reset and capture whenever HREADY
       is high, and the held transfer is served once the logic is out of
       reset.
     - ``fabric_reset``: a write and a read in that cycle with HREADY driven by
       another slave. Run in CI, tile_eco_2 and top_route_1.
   * - S5
     - A row term plus the reference term could overflow 16 bits although the
       total step was legal, and give a wrong flag with no error.
     - serious
     - The specification requires row term plus reference to fit in signed
       16 bits, and an overflow in an enabled row sets ``ERROR.REFERENCE``.
     - ``commands``: row 24,576, reference 16,384, column -16,384. Run in CI,
       tile_eco_2 and top_route_1.
   * - S6
     - Mask writes right after reset could be lost while slot control was still
       in reset, and the masks' reset value was not given.
     - minor
     - ``seq_accept`` says when commands and mask writes are taken; the masks
       reset to all ones.
     - ``compute_reset``: mask writes waiting for ``seq_accept`` after reset.
       Run in CI, tile_eco_2 and top_route_1.
