Verification
============

The design is verified by one self-checking testbench of ``rdu_top``
(``tb/rdu_tb.sv``), written from the interface specification, and a reference
model (``model/rdu_model.sv``) written before the RTL. The tiles are tested
where they stand, in the top, so the same bench serves both levels. The
sign-off command runs the bench on the RTL, and later on the synthesized and
final netlists, and draws mutants from the RTL to see that the bench catches
them.

Model and checks
----------------

The model works at transaction level. It keeps both buffers of every slot,
the shadow and active masks, the zone, the reference term and the error bits,
and for every command that gives flags it predicts all 1,024 advance flags and
the slot. It also predicts ``LINES``, ``DROPS``, ``ERROR`` and ``STATUS``. The
bench compares every ``flag_valid`` cycle against the model, checks that flags
and slot hold while ``flag_valid`` is 0, and holds the outputs whose timing
the specification gives as a window (``seq_ready``, ``seq_accept``,
``seq_error``, ``plane_tready``, the AHB responses) to that window. Its AHB
master keeps to AHB-Lite, and in the reset cases the bus ready comes from
another slave's data phase rather than from ``ahb_hreadyout``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Four slots, full aperture, a step every cycle in slot rotation. Prints
       ``element_updates_per_cycle`` (1,024) and ``step_latency_cycles`` (13)
       and asserts that the latency is the same for every element and command.
   * - ``idle``
     - Clocks running, no command, for the idle power window.
   * - ``partial``
     - Two slots, a quarter aperture (16 rows and 16 columns), each beam every
       four cycles, for the partial-load power window.
   * - ``commands``
     - Line starts, steps and zone advances, masks, all errors, review cases
       R1, R2, R3, R7 and S5.
   * - ``stream``
     - Back-to-back packets, bad ``plane_tlast`` early and late, ``plane_tdest``
       changing, four slots interleaved with line starts, a packet finishing
       with its slot's line start, ``CTRL.STREAM_ENABLE`` (R5).
   * - ``ahb``
     - Every register, unmapped, misaligned and wrong-size accesses, writes to
       read-only registers, clears, counters read during traffic (R8).
   * - ``compute_reset``
     - ``rst_n`` alone at each handshake phase with traffic running, a 2 ns
       pulse with a finished packet waiting, commands and mask writes right
       after reset (R4, R6, S1, S6).
   * - ``fabric_reset``
     - ``fab_rst_n`` alone at each handshake phase, and AHB transfers addressed
       in the first cycle after it rises (R4, R6, S4).
   * - ``clear_reset``
     - ``ERROR.COMMAND`` set and cleared, then ``rst_n`` alone with an
       ``ERROR`` clear written while it is low and a reserved command in the
       first cycle of ``seq_accept``. The set must stand, in ``seq_error``
       and in back-to-back ``ERROR`` reads, for 90 cycles until software
       clears it. Run after an odd and after an even number of earlier
       clears, with the write early and late in the reset.
   * - ``random +seed=1``
     - Random commands, masks, references, packets and register accesses.

The ten runs take about 28 s of simulation together. In signoff_9 sign-off
ran all ten on the top's RTL and, in its gate simulation, on the top's
synthesized and final netlists, each from three random starts and from all
ones, and every run ended in BENCH PASS. CI runs them all on the RTL. Open items of every kind, the bench's included, are
listed in ``signoff/pending``; it names no miss of the bench.

The design's own assertions (handshake, tag and bus invariants in the RTL)
hold only once reset has acted. Gate simulation starts every register from a
random value, so the bench keeps them off with ``$assertoff`` until four
``fab_clk`` cycles after both resets are first released. With that, sign-off's
gate simulation passed all 18 runs on the routed tile (9 on the synthesized and
9 on the final netlist, each from three random starts and from all ones).

Mutants
-------

The sign-off command's mutant check passes at both levels. The survivors seen
so far have one cause: they change what a register holds only where no output
can show it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``rst_n_q`` stuck at 1, or the reset term of the tile's input gate
       enable stuck, in ``rdu_tile``
     - The tile's reset only clears registers whose values no output uses
       before the next line start loads every enabled element. It is there for
       simulation from an unknown state and for the gate's latch at power-up,
       which a two-state RTL simulation cannot show. The four-state reset check
       covers it.
   * - The column enable stuck at 1 in an element's slot write select
     - A masked element then writes zero into its fraction, but an element
       becomes enabled only at a line start, which loads it, so the stale value
       is never used. The enable saves power only.
   * - ``!rst_sync_n`` stuck at 0 in ``clear_restart``, in ``rdu_ahb_regs``
     - The fabric reset then never returns the ``ERROR`` clear request and
       mask to 0. From any two-state start they still form a consistent
       handshake, and only a clear written just after a long fabric reset
       can be timed differently, which the specification allows either way.
       The return to 0 is there so that both leave power-up known. The
       four-state reset check, which sets and clears ``ERROR.COMMAND`` after
       power-up, fails on this mutant (its second bad input, in
       ``tests/cases/check_reset_x``).

Sign-off's coverage check runs in CI at both levels. The tile's RTL is covered
in full (46 of 46 lines, 10 of 10 branches), the top's to 99.5% of lines (417
of 419) and 99.3% of branches (148 of 149) in signoff_9. What is left is the
clearing of a stale AHB address phase at power-up in ``rdu_ahb_regs``, which
only a start from unknown register values reaches.

The project's own checks
------------------------

``scripts/check_reset_sync.py`` holds each reset synchronizer to the rule
that its output reaches the logic only through one plain flop (review case S2).
It passes on the top's synthesized netlist and fails on
``tests/cases/check_reset_sync/async_into_logic.v``, where the synchronizer
drives a gate directly. Both run in CI.

``make checks`` runs the others, and ``make checks-bad`` shows each failing on
its bad input: the clock-gated share of flops over both levels, the SLVT share
of cells, the tile's utilization and the channel widths, a four-state reset
simulation of the RTL in Icarus (no control output unknown after reset, and
an ``ERROR`` bit set and cleared after it),
``LINES`` reads through compute resets and ``ERROR`` clears through fabric
resets (both below), ``scan_out`` of the RTL held at 0 (below), and a scan
shift simulation through the four chains of the placed tile. They read what
is in the build and build nothing. The four RTL simulations also run in CI.

``check-lines-capture`` holds the RTL to the rule that a ``LINES`` read never
returns a count that the counter did not hold. A two-state simulation changes
every bit of the Gray count at the same instant, so the testbench
(``tests/sim/rdu_lines_capture_tb.sv``, in Verilator) models the crossing.
Whenever ``comp_lines_gray`` changes less than 943 ps (the max delay of the
crossing) before a ``fab_clk`` edge, the first stage of the fabric's line
count synchronizer (``u_fabric.u_sync_lines.stage1``) is given a mixture of
the old and new bits just after that edge. Each trial brings ``LINES`` to 5
with five packets and line starts, and then lets ``rst_n`` fall so that the
count's reset from 0111 to 0000 lands at a chosen time before a ``fab_clk``
edge. ``LINES`` is read back to back throughout, and every read must return 5
or 0 across the reset and a value that the counter held otherwise.

.. list-table::
   :header-rows: 1

   * - Trials
     - Reset of the count
     - ``rst_n``
   * - 24, in three rounds of eight
     - 0.05 to 0.88 ns before a ``fab_clk`` edge, each round taking all eight
       mixtures of the three changed bits
     - low for 0.3, 1.5 or 30 ns, falling at points spread over the
       ``fab_clk`` period
   * - 1
     - 0.06 ns before the first ``fab_clk`` edge after the fall, mixture 0101
     - falls just after a ``fab_clk`` edge, low for 0.3 ns
   * - 2
     - 1.2 and 1.75 ns before a ``fab_clk`` edge, outside the window
     - low for 1.5 and 30 ns

The check also fails when no capture mixed two or more bits, since it would
then have tested nothing. It takes about a minute, nearly all of it the Verilator
build on one thread. Its bad input, in ``tests/cases/check_lines_capture``,
reads ``LINES`` straight from the synchronizer without the hold that covers a
compute reset, and the check fails on it with 19 reads (one for each mixture
that is neither 0111 nor 0000).

The model covers the line count's synchronizer alone. The other compute-side
status bits cross as independent levels, each of which means something on
its own, and no simulation takes part of their changes. The mixtures are a
fixed list of the three bits that the reset of a count of 5 changes, and
``+seed`` varies only the single-bit captures.

``check-clear-crossing`` holds the RTL to the rule that ``fab_clear_mask``
never changes while slot control may take it. Slot control takes the mask
without a synchronizer whenever its synchronized request
(``clear_request_seen``) differs from its acknowledge. In each sequence of the
testbench (``tests/sim/rdu_clear_crossing_tb.sv``, in Verilator), operation 3
sets ``ERROR.COMMAND``, two writes of 0x1 to ``ERROR`` 4 ns apart make the
fabric hold the second clear back, and ``fab_rst_n`` then falls 0 to 7.9 ns
after the second write and stays low for 0.7 to 13.9 ns. We run 80 such falls
at each of four phases of ``clk`` against ``fab_clk``, chosen so that slot
control is still taking the held clear at the edge where a fall in the first
2 ns takes effect. In 240 of the 320 sequences the reset takes effect with a
request crossing, 80 of them during the take.

The check fails when ``error_clear`` in slot control changes other than at a
``clk`` edge, when the mask changes during a take, or when a sequence does not
run as planned. Its bad input, in ``tests/cases/check_clear_crossing``,
returns the request and mask to 0 at the edge where the fabric reset takes
effect, as the RTL did before commit ``e44eff2``, and the check fails on it
in 80 sequences. It takes about 30 s, nearly all of it the Verilator build.
Phases at which the held clear is acknowledged before that edge, other clock
periods, other masks and a compute reset during the sequence are not run, and
the two-state simulation shows the change that would cause metastability, not
the metastability itself.

``check-scan-tie`` holds the RTL to the rule of the interface specification
(Clocks and resets) that ``scan_out`` is 0 until the chains are stitched in
the layout. The RTL ties each tile's ``scan_out`` and the fabric chains'
``scan_out[17:16]`` to 0, and the flow puts the ends of the chains in their
place. The testbench (``tests/sim/rdu_scan_tie_tb.sv``, four-state, in
Icarus) samples all 18 bits at every falling edge of ``clk`` and ``fab_clk``:
through power-up with both resets low, 300 ``clk`` cycles after their
release, a reserved command (which must set ``seq_error``), ``rst_n`` low
alone, ``fab_rst_n`` low alone and 300 more cycles, with ``scan_en`` and
``scan_in`` drawn anew at every ``clk`` cycle; 993 samples in all. A bit that
is not 0, X and Z included, fails it. Its two bad inputs, in
``tests/cases/check_scan_tie``, tie each tile's ``scan_out`` high (the top's
``scan_out[15:0]`` read 1) and tie the fabric chains' ``scan_out[17:16]``
high, and the check fails on each in all 993 samples. It takes about 12 s a
run.

The bench does not check ``scan_out``, since sign-off's gate simulation runs
the bench on the final netlist too, where each bit is the last flop of a
stitched chain and follows that flop's functional data. In the layout the
stitch removes the tie's net and its cells whatever level it holds
(``release_scan_output`` in ``flow/scan_stitch.tcl``), so a tie at the wrong
level does not reach the hardened tile or top. The tile was taken through
placement at commit ``b8efce8`` with the first bad input applied (6
threads): its synthesized netlist drives ``scan_out[3:0]`` from a
``TIEHIx1`` cell through four buffers, and in the placed database each
``scan_out`` bit is driven, through its output buffer, by the last flop of
its chain, and no tie cell is left, as in CI's placed tile at the same
commit without the fault. Placement moved, so the chains' order differs in
places. The top's fabric chains were not run with the fault. ``check-scan-tile`` and
``check-scan-top`` (below) test the stitched chains.

Four more read both levels' final netlists or databases. ``make signoff``
runs them on the final ones beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Bad input that it fails on
   * - ``flat-timing``
     - The top's final netlist with all sixteen tiles as netlists, each with
       its own SPEF (``read_spef -path``), timed in ``sta`` at SS (setup) and
       FF (hold) in the functional mode. Fails on negative slack or any net
       that is not fully annotated. Paths are split into those inside a tile,
       inside the top and across a tile edge. The port budgets count from the
       top's own register nearest its registers' mean clock arrival, the rule
       of signoff's ``at_mean_arrival`` applied to the top's registers alone,
       since at the top's sign-off the tiles are blocks and their registers
       are no sinks (run record eco_vt_1).
     - A 643 ps clock (setup alone fails), one tile left out of the
       parasitics (annotation fails), and an SDC whose budgets name no
       reference register (the check stops).
   * - ``clock-tree-figures``
     - Minimum, mean and maximum clock arrival and skew at the registers of
       each level and corner, the top's counted with and without the tiles'
       registers, and at the macros' clock pins. No limit on skew or insertion
       delay is stated, so it reports and fails only on missing data, or on a
       limits file that states such a limit.
     - A missing SPEF, a clock on the reset input, a limits file with a skew
       limit.
   * - ``check-scan-top``
     - Verilator simulation of the top's netlist over sixteen tile netlists
       with ``scan_en`` high: a pattern through each of the 18 chains must
       arrive after exactly the listed length, and every flop must hold the
       expected value.
     - A database in which one tile is left out of chain 6 and two flops of
       chain 17 are swapped.
   * - ``power-figures``
     - Gate-level runs of ``workload``, ``idle`` and ``partial`` on both final
       netlists in Verilator, with SAIF over each run's measurement window,
       and standard-cell power at TT in OpenROAD with the extracted SPEF. Fails
       under 95% of pins annotated, or on an idle ratio over 15% or a partial
       ratio over 40% of full load.
     - The idle run given the workload's activity (fails on the idle ratio
       alone), and an idle run whose top activity is a SAIF file with three
       ports and no cells (fails on annotation alone).

Three of them read the final netlists and SPEF as they stand and build
nothing. ``check-scan-top`` reads the placed databases unless
``SCAN_TOP_DB`` and ``SCAN_TOP_TILE_DB`` name others, as ``make signoff``
does. Only ``power-figures`` depends on the final netlists through make; on
a clean tree it stops where ``make top-eco-gds`` stops (see the README), so
build both levels first.

Verilator traces cells that it inlines into a module only if the line that
instantiates that module is traced, and tracing the bench's instance of the
top stops with an internal error (V3Localize). The power build therefore
wraps the top's netlist, kept as a module of its own, behind a copy of each
input bit, and removes the wrapper's level from the SAIF files. Every pin of
the top and of each tile is annotated in all three runs.
