Interface of rdu_top
====================

The engine keeps one 16-bit delay fraction for each element of a 32 x 32 probe
and each beam slot. Every cycle it can advance all 1,024 elements of one slot by
a row term plus a column term, and it reports the carry out of each element's
add as that element's advance flag. This page gives every port and register of
``rdu_top`` and the rules that a testbench or an integrator needs. The internal
pipeline, floorplan and budgets are in the design specification (Receive-delay
update engine: design specification, sections Pipeline and latency, Floorplan
and Budgets).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Compute clock, 0.943 ns (1.06 GHz). Sequencer, flag and tile logic.
   * - ``rst_n``
     - in
     - Compute reset, active low, asynchronous assertion.
   * - ``fab_clk``
     - in
     - Fabric clock, 2.0 ns. Plane stream and AHB-Lite.
   * - ``fab_rst_n``
     - in
     - Fabric reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - Scan chains. Chains 0 to 15 are in the compute domain (chain 4C + k
       runs through chain k of the four tiles of tile column C), chains 16 and
       17 are in the fabric domain. ``scan_out`` is 0 until the chains are
       stitched in the layout.

These pins stand on the north edge. ``clk``, ``rst_n`` and ``scan_en`` sit over
the channel between tile columns 1 and 2, ``fab_clk`` and ``fab_rst_n`` in the
north-west corner with the other fabric ports, scan chains 4C to 4C + 3 over
tile column C, and chains 16 and 17 in the north-west corner.

The two clocks are asynchronous to each other. In functional operation either
clock may run below its stated frequency, provided the ``clk`` period stays
shorter than the ``fab_clk`` period. At power-up both resets must be held low
for at least 4 cycles of their clock while the clocks run. Each reset is taken
into its own domain by a synchronizer, so the logic behind a reset stays in
reset for a few cycles after the reset pin rises. A port never accepts a
transfer while the logic behind it is in reset: ``seq_accept``,
``plane_tready`` and ``ahb_hreadyout`` are low for that time. ``plane_tready``
is also 0 while ``rst_n`` is low, from 3 ``fab_clk`` cycles after it falls
until the fabric has seen it rise, at power-up too.

The reset also takes effect a fixed time after the pin falls, so that every
register of a domain enters reset at the same edge: the registers take their
reset values at the third edge of their clock after the pin falls (the fourth
if the pin falls within a setup time of an edge). Until then the ports work as
before, and a transfer that they accept in those cycles is lost with the rest
of the state. For example, ``plane_tready`` and ``ahb_hreadyout`` can still be
1 at the first two ``fab_clk`` edges after ``fab_rst_n`` falls.
A pulse of any length resets its whole domain, because the synchronizer holds
the reset for two edges after the pin rises.

Sequencer interface (west edge, ``clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``seq_valid``
     - in
     - 1
     - A command is presented.
   * - ``seq_slot``
     - in
     - 2
     - Beam slot of the command.
   * - ``seq_op``
     - in
     - 2
     - 0 step, 1 line start, 2 zone advance, 3 reserved.
   * - ``seq_ref``
     - in
     - 16
     - Reference term (signed) for a line start or a zone advance.
   * - ``seq_mask_valid``
     - in
     - 1
     - A mask write is presented.
   * - ``seq_mask_slot``
     - in
     - 2
     - Slot of the mask write.
   * - ``seq_mask_col``
     - in
     - 1
     - 0 writes the row mask, 1 the column mask.
   * - ``seq_mask``
     - in
     - 32
     - Bit i enables probe row i (or column i).
   * - ``seq_accept``
     - out
     - 1
     - Commands and mask writes are taken. Low in reset.
   * - ``seq_ready``
     - out
     - 4
     - Bit s: slot s has a complete next line in the plane store.
   * - ``seq_error``
     - out
     - 1
     - OR of the sticky compute-side error bits (``ERROR[3:0]``).

Every input is registered at the edge that ends the cycle in which it is
presented. A command is taken when ``seq_valid`` and ``seq_accept`` are both 1
in the same cycle, and a mask write likewise with ``seq_mask_valid``. A command
and a mask write can be presented in the same cycle. While ``seq_accept`` is 0
both are ignored and set no error. ``seq_accept`` rises at most 16 cycles after
``rst_n`` rises, once the tiles are out of reset too, and falls within 4 cycles
after ``rst_n`` falls.

Commands
~~~~~~~~

Each slot has a state: whether it has started a line since reset, its current
buffer, its zone (1 to 15), its reference term and its active row and column
masks. A command works on the state of its slot.

.. list-table::
   :header-rows: 1

   * - ``seq_op``
     - Command
     - Effect
   * - 0
     - step
     - Each enabled element adds the row term of its row and the column term of
       its column from the slot's current zone plane to its fraction. The
       slot's reference term is added to every row term first.
   * - 1
     - line start
     - If ``seq_ready[s]`` (the next buffer is complete): the next buffer
       becomes current, the active masks take the shadow masks, the zone
       becomes 1, ``seq_ref`` becomes the reference term, the line counter
       counts, and each enabled element loads row seed plus column seed (plane
       0 of the new buffer) as its fraction.
   * - 2
     - zone advance
     - The zone counts up by one, ``seq_ref`` becomes the reference term, and
       the slot steps with the new zone and reference.
   * - 3
     - reserved
     - Ignored. Sets ``ERROR.COMMAND``.

Each taken command of the first three kinds gives one set of flags, except
where the table below says it is ignored. Cases outside normal operation:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Step or zone advance for a slot that has not started a line since reset
     - Ignored, no flags. Sets ``ERROR.COMMAND``.
   * - Line start with ``seq_ready[s]`` = 0, slot started
     - Everything that a line start does except that the buffer does not
       change and the line counter does not count: the seed of the current
       buffer is loaded again. Sets ``ERROR.NOT_READY``.
   * - Line start with ``seq_ready[s]`` = 0, slot not started
     - Ignored, no flags. Sets ``ERROR.NOT_READY``.
   * - Zone advance in zone 15
     - The zone stays 15, ``seq_ref`` is taken, the slot steps. Sets
       ``ERROR.ZONE``.
   * - Slot number not below ``SLOTS`` (only when ``SLOTS`` = 3)
     - Ignored, no flags. Sets ``ERROR.COMMAND`` only, also for a line start.
   * - A row term plus the reference term does not fit in signed 16 bits, for
       an enabled row of a step or zone advance
     - The wrapped 16-bit sum is used. Sets ``ERROR.REFERENCE``.

A line uses zones 1 to 15 with 14 zone advances. The seed plane carries no
reference term.

Commands of one slot in consecutive cycles take effect in order: each sees the
zone, reference term, buffer and masks that the one before it left. Steps of one
slot may come in every cycle.

Masks
~~~~~

Each slot has a shadow row mask and a shadow column mask. A mask write replaces
one of them. The active masks take the shadows at the slot's next line start, so
the aperture never changes within a line. A mask write to the slot of a line
start in the same cycle is seen by that line start. Two mask writes to the same
mask in consecutive cycles leave the second. After reset every shadow and every
active mask is all ones (the full aperture).

Element (i, j) is enabled for a command when bit i of the active row mask and
bit j of the active column mask are both 1. A disabled element keeps its
fraction and gives flag 0.

Arithmetic
~~~~~~~~~~

Fractions are unsigned 16-bit values with the LSB equal to 2^-16 of a sample.
Terms are signed 16-bit values on the same scale. For an enabled element (i, j)
of slot s:

* step and zone advance: ``sum = frac + (row[i] + ref) + col[j]``, where
  ``row[i] + ref`` is taken modulo 2^16 as a signed 16-bit value, and the sum is
  taken modulo 2^17 with the terms sign-extended;
* line start: ``sum = row_seed[i] + col_seed[j]``, sign-extended, modulo 2^17.

Bit 16 of ``sum`` is the advance flag and bits 15:0 are the new fraction. The
sequencer must keep the true sum in [0, 2) samples, so the flag is exact. For
example, ``frac`` = 0xF000, ``row[i] + ref`` = 0x0800 and ``col[j]`` =
0x1000 give ``sum`` = 0x10800: flag 1 and fraction 0x0800.

Flag interface (south edge, ``clk``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``flag_valid``
     - out
     - 1
     - The flags belong to one command.
   * - ``flag_slot``
     - out
     - 2
     - Slot of that command.
   * - ``flag_adv``
     - out
     - 1024
     - ``flag_adv[32*j + i]`` is the advance flag of element (i, j).

A command presented in cycle 0 gives its flags in cycle 13, the same cycle for
every element. All three outputs come from one register and hold their values
while ``flag_valid`` is 0. Element (i, j) is in probe row i (0 at the north)
and probe column j (0 at the west). The pins stand on the south edge in index
order of ``flag_adv`` from west to east, so the 32 flags of probe column j lie
under tile column j / 8. ``flag_valid`` and ``flag_slot`` stand at the west end
of the row.

Plane stream (north edge, ``fab_clk``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``plane_tvalid``
     - in
     - 1
     - AXI4-Stream valid.
   * - ``plane_tready``
     - out
     - 1
     - AXI4-Stream ready, from a register.
   * - ``plane_tdata``
     - in
     - 64
     - Four terms, term t in bits 16t+15:16t.
   * - ``plane_tlast``
     - in
     - 1
     - Last beat of a packet.
   * - ``plane_tdest``
     - in
     - 2
     - Slot of the packet.

A packet carries one slot's next line: 256 beats, the last with
``plane_tlast``. Beat b holds plane p = b / 16 of macro m = b mod 16. Plane 0 is
the seed plane and planes 1 to 15 are zones 1 to 15. For m below 8 the four
terms are the row terms of probe rows 4m to 4m + 3, and for m of 8 and above the
column terms of probe columns 4(m - 8) to 4(m - 8) + 3, term t belonging to row
(or column) 4m + t (or 4(m - 8) + t).

Each slot has two buffers. A packet is written into the buffer that the slot is
not reading, and only while the slot has no complete packet waiting to be taken.
When its last beat is written, ``seq_ready[s]`` rises within 12 ``clk`` cycles
plus 3 ``fab_clk`` cycles. The line start that takes the buffer drops
``seq_ready[s]``. Counting the cycle in which the line start is presented as
cycle 0, ``seq_ready[s]`` is 0 from cycle 3 on, and may already be 0 in cycle 2.
After that, a new packet for the slot is written as soon as the handshake
between the domains has completed, within 8 ``fab_clk`` cycles plus 8 ``clk``
cycles.

The stream is served in order. A packet starts when its first beat leaves the
four-beat input buffer to be written. A packet whose slot still has a complete
packet waiting is held at its first beat, and the packets behind it wait too.
``plane_tready`` falls when the input buffer is full. ``CTRL.STREAM_ENABLE`` = 0
holds the next packet likewise, and a packet in progress completes.

A packet is dropped when ``plane_tlast`` comes on a beat other than beat 255, or
when ``plane_tdest`` changes within the packet. The drop is counted in ``DROPS``
and flagged in ``ERROR.DROPPED`` when the beat that shows it leaves the input
buffer (an early ``plane_tlast``, beat 255 without it, or a changed
``plane_tdest``). Its beats are taken and discarded up to and including
its ``plane_tlast``, so a packet without ``plane_tlast`` on beat 255 runs on to
the next ``plane_tlast``. A dropped packet does not make the slot ready. It may
have overwritten part of the buffer that the slot is not reading, which the next
good packet for the slot overwrites again.

AHB-Lite slave (north edge, ``fab_clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 8
     - Byte address within the block.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. Bit 1 marks a transfer (NONSEQ or SEQ).
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size. Only 2 (32 bits) is served.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready: the previous data phase on the bus ends in this cycle.
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave's ready.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are 1. Out of reset the slave answers with zero wait states: a
read returns its data in the data phase, and a write takes ``ahb_hwdata`` there.
A transfer to an unmapped address, with ``ahb_haddr[1:0]`` not 0, or with
``ahb_hsize`` not 2, gets a two-cycle ERROR response and changes nothing.
Writes to read-only registers are ignored and answered OKAY.

``ahb_hreadyout`` is 0 while the fabric logic is in reset, including the release
cycles after ``fab_rst_n`` rises. The address phase is still taken in that
time, because another slave's data phase can end it: a transfer addressed in the
first cycle after ``fab_rst_n`` rises is held in its data phase until the logic
is out of reset (at most 6 ``fab_clk`` cycles) and then completes normally.
This holds once the reset has taken effect. After a pulse shorter than 3
``fab_clk`` cycles, a transfer answered before then is lost with the rest of
the state.
While ``fab_rst_n`` is 0 the bus must be idle, as AHB requires of its masters.

Registers
~~~~~~~~~

Bits that the tables do not list read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x5244_5504
     - Bits 7:0 give ``SLOTS`` (0x5244_5503 when ``SLOTS`` = 3).
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_0001
     - Bit 0 ``STREAM_ENABLE``.
   * - 0x08
     - ``ERROR``
     - W1C
     - 0
     - Sticky error bits, below.
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - Buffer state of each slot, below.
   * - 0x10
     - ``LINES``
     - RO
     - 0
     - Bits 15:0 count line starts that took a new buffer, modulo 2^16.
   * - 0x14
     - ``DROPS``
     - RO
     - 0
     - Bits 15:0 count dropped packets, modulo 2^16.

.. list-table:: ``ERROR`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Domain
     - Set by
   * - 0
     - ``COMMAND``
     - compute
     - a step or zone advance before the slot's first line start, operation 3,
       or a slot not below ``SLOTS``
   * - 1
     - ``NOT_READY``
     - compute
     - a line start without a ready buffer
   * - 2
     - ``ZONE``
     - compute
     - a zone advance in zone 15
   * - 3
     - ``REFERENCE``
     - compute
     - a row term plus reference term that overflows signed 16 bits
   * - 8
     - ``DROPPED``
     - fabric
     - a dropped packet

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bits
     - Name
     - Domain
     - Meaning for slot s (bit 4g + s)
   * - 3:0
     - ``CURRENT``
     - compute
     - the buffer that the slot reads
   * - 7:4
     - ``READY``
     - compute
     - ``seq_ready[s]``
   * - 11:8
     - ``FULL``
     - fabric
     - a complete packet waits to be taken
   * - 15:12
     - ``STARTED``
     - compute
     - the slot has started a line since reset

For a command presented in cycle 0, its ``ERROR`` bit is set at the end of
cycle 1 (``ERROR.REFERENCE`` at the end of cycle 5) and ``seq_error`` one cycle
later. ``CURRENT`` and ``STARTED`` change at the end of cycle 1, and ``LINES``
at the end of cycle 2. Compute-side bits reach the registers through two-flop
synchronizers, and the read data is driven in the data phase from their second
stage, so a read returns the value that the bit had between 3 and 1
``fab_clk`` cycles before its data phase ends. ``READY`` is taken one ``clk``
cycle ahead of the ``seq_ready`` port, and because the ``clk`` period is
shorter than the ``fab_clk`` period this holds for it against ``seq_ready``
too.

``LINES`` is Gray-coded before it crosses, and a compute reset clears the
count in one step. A read of ``LINES`` whose data phase ends at or after the
third ``fab_clk`` edge after ``rst_n`` falls returns 0, even where the count is
cleared on ``clk`` later than the read window above allows, until 2 ``fab_clk``
cycles after the fabric has seen ``rst_n`` rise, which is at most 6 ``fab_clk``
cycles after the rise. This keeps a read from returning a value that the
counter did not hold, and it relies on the ``clk`` period being shorter than the
``fab_clk`` period.

Writing 1 to a compute-side ``ERROR`` bit clears it in the compute
domain within 4 ``fab_clk`` cycles, and a read shows the clear within 8
``fab_clk`` cycles of the write; reads in between may still return 1. A set in
the same ``clk`` cycle as the clear wins, and so does any set after it.
A clear written while an earlier clear is still crossing is held back until the
earlier one is acknowledged, which adds up to 8 ``fab_clk`` cycles.
``seq_error`` falls when the compute-side bits are all clear. ``ERROR.DROPPED``
is cleared at once.

Resets
------

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Event
     - Compute domain
     - Fabric domain
   * - ``rst_n`` pulse, ``fab_rst_n`` high
     - Every slot returns to not started, buffer 0, zone 1, reference 0,
       masks all ones. Errors, ``LINES``, ``seq_ready`` and ``flag_valid``
       clear. Commands in flight are lost. An ``ERROR`` clear written while
       ``rst_n`` is low, or still crossing when the compute side enters reset,
       clears nothing, because the reset has already cleared the bits, and it
       neither holds back nor delays a later clear. A set after the reset is
       kept until software clears it. A clear written in the last cycles of the
       reset may take effect just after it, within the clear bounds given under
       Registers.
     - Sees the compute reset, even a pulse much shorter than one ``fab_clk``
       period. The packet being written when the fabric sees the reset, 3
       ``fab_clk`` cycles after ``rst_n`` falls, is dropped up to its
       ``plane_tlast`` and counted. A packet complete by then is discarded
       without a count, and one not yet started is written after the reset.
       New packets are written once the compute side is out of reset and has
       answered the fabric (within 8 ``fab_clk`` cycles plus 20 ``clk`` cycles
       of ``rst_n`` rising). Beats taken before ``plane_tready`` falls belong to
       the dropped packet or wait in the input buffer.
   * - ``fab_rst_n`` pulse, ``rst_n`` high
     - Each slot keeps its current buffer and its running line, which goes on.
       ``seq_ready`` falls, and a complete packet not yet taken is lost, within
       3 ``fab_clk`` cycles plus 4 ``clk`` cycles after ``fab_rst_n`` falls. A
       line start before then may still take that packet whole. After that,
       each slot needs a new packet before its next line start. An ``ERROR``
       clear still crossing may be lost.
     - ``CTRL``, ``DROPS``, ``ERROR.DROPPED`` and the input buffer reset; a
       packet in progress is lost without a count. ``plane_tready`` and
       ``ahb_hreadyout`` are 0 until the logic is out of reset. New packets
       are written within 8 ``fab_clk`` cycles plus 20 ``clk`` cycles of
       ``fab_rst_n`` rising. After a pulse that is low at 3 or more
       ``fab_clk`` edges, the fabric may send an empty ``ERROR`` clear, so a
       clear written just after the reset can be held back as for a clear
       still crossing.

The compute side takes a packet as ready only after it has seen the fabric side
answer its own reset, so a line can never start on a buffer that the fabric
was writing when one side was reset.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Commands of one slot in consecutive cycles
     - In order, each seeing the effects of the one before.
   * - A mask write and a line start of the same slot in one cycle
     - The line start takes the new mask.
   * - A packet's last beat and a line start of its slot
     - If ``seq_ready[s]`` is 1 in the cycle in which the line start is
       presented, and no line start of that slot was presented in the two
       cycles before, the line start takes the new buffer. If it is 0, the order is
       free: the line start is judged one cycle later, and either takes the
       buffer or is a line start without a ready buffer, after which the packet
       stays ready for the next line start.
   * - An ``ERROR`` clear and a set of the same bit
     - The set wins.
   * - A plane store read and a write of one entry
     - Cannot happen. The fabric writes only the buffer that the slot is not
       reading, and a line start reads a new buffer only after its packet is
       complete.
   * - Two slots' commands in consecutive cycles
     - Independent; the order is that of the commands.
   * - An AHB write to ``CTRL`` and a packet start
     - A packet whose first beat leaves the input buffer after the write's
       data phase ends sees the new value.

Parameters
----------

``SLOTS``, the number of beam slots per element, is 4 and may be set to 3 in the
project's package. The ports keep their widths. With 3 slots, mask writes for
slot 3 are ignored, commands for it are handled as the cases under Commands
give, and packets for it are dropped and counted.
