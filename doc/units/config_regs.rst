Sideband port and configuration registers
=========================================

The register map of the interface document is held in ``config_regs``, which
has three writers: the sideband, the configuration packets of input 0 and
those of input 1. ``sideband_port`` sits at the north pins and turns the
sideband pins into one request a cycle toward ``config_regs``. Both run on
the ungated ``core_clk`` and reset with ``core_rst_sync_n``, and the storage
of both that changes rarely sits behind local clock gates.

Every writer has its own pending set, so a commit by one writer never applies
another writer's half-written change. The sideband keeps a pending copy of
every shadowed register with a changed flag. A packet input keeps a list of
its last three shadowed writes, which is all it can need, because a packet
carries at most three writes and commits with its last. A commit marks the
writer's changes, and the next panel vertical-blank start copies them into
the active set, earliest commit first, so that a later commit overwrites an
earlier one. Immediate registers, the status read-back and the counters are
kept in ``config_regs`` too.

Sideband port
-------------

Every sideband pin goes to or comes from a flop beside it. The input flops
take ``sb_valid``, ``sb_write``, ``sb_addr`` and ``sb_wdata`` at every edge,
together with the ``sb_ready`` that the pins showed, and the request counts as
accepted when both were 1. ``sb_ready``, ``sb_rvalid``, ``sb_rdata`` and
``sb_irq`` are flop outputs. An accepted request reaches ``config_regs`` in the
next cycle.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Edge
     - Where the read is
   * - N
     - accepted into the input flops (``sb_valid`` and ``sb_ready`` both 1)
   * - N+1
     - ``config_regs`` registers the address (a write takes effect here)
   * - N+2
     - ``config_regs`` registers the read data (``resp_valid``, ``resp_rdata``)
   * - N+3
     - the output flops show ``sb_rvalid`` and ``sb_rdata``

So a read is answered in the cycle after edge N+3, three cycles after the edge
that accepted it, as the interface document asks. Reads never wait inside the
block, so back-to-back reads are answered back to back. ``sb_rdata`` is forced
to 0 when ``sb_rvalid`` is 0.

Reads and immediate writes go on while the sideband's own commit is pending.
``config_regs`` refuses a sideband write to a shadowed register, and a write
of 1 to ``COMMIT`` bit 0, while that commit is pending. The port
has already accepted such a write at its pins, so it keeps it in a two-entry
queue and drops ``sb_ready`` at the next edge. The request that the pins
accept at that edge is still taken: a read goes past the waiting write and is
answered on time, and a write joins the queue behind it. ``sb_ready`` stays low
until every queued write has been taken, which is one or two cycles after
the copy ends. A write that follows a waiting write always waits too, even if
it is immediate, so writes keep their order. Reads are only held off while a
write waits, so software can poll ``COMMIT`` bit 0 and read ``IRQ_STATUS``
while its commit is pending.

``sb_ready`` is 0 in reset and rises at the first edge after the reset ends.
``sb_irq`` is the registered OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits that
are both set, so it follows a status change by one cycle.

Between the port and the registers the requests use valid and ready. The
registers take every read at once, and refuse a write only as above.

.. list-table:: Port to registers
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``
     - to registers
     - one request, a queued write first unless a read is due
   * - ``req_ready``
     - to port
     - 0 only for a shadowed write or a commit while the sideband commit is
       pending, combinational from the request
   * - ``resp_valid``, ``resp_rdata``
     - to port
     - read data, registered, two edges after the request was taken
   * - ``irq``
     - to port
     - combinational from ``IRQ_STATUS`` and ``IRQ_ENABLE``

Pending sets and commit
-----------------------

A sideband write to a shadowed register loads the sideband's pending copy
and sets the register's changed flag. A packet word for a shadowed register
is pushed onto its input's list, with the register number and the data. A
fourth word before a commit pushes the oldest out.

A commit is a sideband write of 1 to ``COMMIT`` bit 0, or the word of a packet
that has the ``last`` bit. A packet's last word commits even when it writes an
immediate register or an address that a packet may not write. A commit is
taken only when the writer has changes (a changed flag or a list entry,
counting the write made in the same cycle). A commit with nothing to apply
does nothing, so ``COMMIT`` bit 0 then reads 0.

From its commit until the end of the copy, the writer is committed. Its
writes to shadowed registers and its commits wait: the sideband as described
above, a packet input by holding ``cfg_ready`` low while its next word targets
a shadowed register. A packet word for an immediate register passes. If it is
a last word, its commit finds the writer committed and does nothing.

Copy sequence
-------------

``config_copy_sequence`` starts when ``vblank_start`` comes while any writer is
committed, and while the link sends no video it starts in the cycle after a
commit. It takes the set of committed writers and their commit order at
that cycle, so a commit in the cycle of the vertical-blank start waits for the
next one. It then steps through three slots, one per writer, earliest commit
first. A sideband slot takes 21 steps, one per shadowed register, and applies
each register whose changed flag is set. A packet slot takes three steps and
applies each valid list entry, oldest first. Slots of writers that are not
committed run empty, so the copy always takes 27 cycles. In the last cycle
the committed writers are released, their changed flags and lists are
cleared, and their waiting writes go on.

A step that applies ``LINE_LENGTH_NOMINAL`` sets ``line_length_loaded`` for
the next cycle, the first in which the new value is on
``line_length_nominal``, and the lock loop restarts on it (Phase compare and
lock, Restarts). Every applied write sets it, also one of the value already
held. A write that never reaches the copy, such as one pushed out of a
packet list or still uncommitted, does not.

The commit order is kept as three bits (input 0 after the sideband, input 1
after the sideband, input 1 after input 0), and each commit makes its writer
the latest. Commits in one cycle count in the order sideband, input 0,
input 1, so input 1 wins over input 0, which wins over the sideband.

For example, say the sideband writes ``MATRIX0`` to ``MATRIX2`` and has not
committed when a packet from input 0 writes ``MATRIX2`` and ``MATRIX0`` and
commits. At the next vertical-blank start only input 0's two registers
change. When the sideband commits later, its three registers are applied at
the following vertical-blank start, and its ``MATRIX0`` overwrites input 0's.

The active set changes during the 27 cycles after the vertical-blank start,
which is within the first line of vertical blank on a panel line of 27 core
cycles or more (a 2,560-pixel panel's line is 1,013). The testbench's tall
panel, whose line is 17.9 cycles, commits nothing while it streams. A
read answered in that window can return the value from before or after the
copy. Every other consumer samples these registers well after that, or
settles within a line (the panel timing and the lock loop).

Immediate registers, status and counters
----------------------------------------

``CONTROL``, ``SWITCH`` and ``IRQ_ENABLE`` can be written by the sideband and by
packets. When more than one writes the same register in a cycle, the sideband
wins, then input 1, then input 0. A write to ``SWITCH`` gives a one-cycle
``switch_request`` in the next cycle, with ``switch_target`` set to bit 0 and
held until the next switch write. ``psr_request`` is ``CONTROL`` bit 0.
``IRQ_STATUS`` and ``COMMIT`` can only be written by the sideband. Packet
writes to them, and any write to a read-only or unused address, are dropped.

``IRQ_STATUS`` bits are set by one-cycle events, and a sideband write of 1
clears a bit. An event wins over a clear in the same cycle.

.. list-table:: Interrupt events
   :header-rows: 1

   * - Bit
     - Set by
   * - 5:0
     - ``seq_events`` bits 5:0 from the sequencer
   * - 6
     - ``fifo_errors[0]`` (alignment FIFO overflow) or ``pixel_overflow`` of
       either input, while the link streams video
   * - 7
     - ``fifo_errors[1]`` (alignment FIFO underflow), while the link streams
       video

The four ``PACKET_ERRORS`` counters count events and stop at 255. Only a core
reset clears them. The overflow counter adds every source that fires in a
cycle, up to three at once. FIFO errors are counted, and set bits 6 and 7,
only while the link streams video (link mode 4 or 5, ``STATUS`` bit 7).
Outside it the writer and reader run apart on purpose, during a switch and in
self-refresh, and a pulse of a branch that has just stopped stays high.

``STATUS`` bits 2:0, 3, 5 and 6 come from ``seq_state``, ``active_input`` and
``source_present``. The sequencer drives those bits of ``seq_status`` as 0,
and the other bits are taken from it. The source registers take their fields
from ``source0_timing`` and ``source1_timing`` as the register map shows.
Signed fields of the matrix registers read back as the 14 stored bits, with
the bits above them 0.

Only the addresses 0x000 to 0x03F are decoded. A read of any other address,
or of an unused one within them, returns 0.

Outputs
-------

The active set drives the output ports directly from its flops, and
``line_length_loaded`` and ``copying`` come from flops of their own.
``copy_busy`` is ``copying`` ORed with the three committed flags.
``nominal_busy`` takes only the committed writers that hold a
``LINE_LENGTH_NOMINAL`` write: the sideband when its changed flag for that
register is set, and a packet input when a valid entry of its list has that
register's index. A committed writer takes no writes until its copy ends, so
the flag holds still and falls in the cycle after the last step of that
writer's copy.

.. list-table:: Active-set outputs
   :header-rows: 1

   * - Output
     - Bits
     - Register fields
   * - ``h_active_slots``, ``h_total_slots``
     - 12, 12
     - ``PANEL_H`` [11:0], [27:16]
   * - ``v_active``, ``v_total``
     - 12, 12
     - ``PANEL_V`` [11:0], [27:16]
   * - ``line_length_nominal``, ``setpoint``
     - 32, 24
     - ``LINE_LENGTH_NOMINAL``, ``SETPOINT``
   * - ``line_length_loaded``
     - 1
     - high for one cycle after a copy step that applies
       ``LINE_LENGTH_NOMINAL``
   * - ``kp_shift``, ``ki_shift``, ``lock_timeout``, ``lock_frames``
     - 4, 4, 8, 8
     - ``LOCK`` [3:0], [7:4], [15:8], [23:16]
   * - ``narrow_range``, ``wide_range``
     - 16, 16
     - ``TRIM_RANGE`` [15:0], [31:16]
   * - ``tps1_cycles``, ``tps2_cycles``
     - 16, 16
     - ``LINK_TRAIN`` [15:0], [31:16]
   * - ``matrix``
     - 126
     - C\ :sub:`kj` at [14(3k+j)+13 : 14(3k+j)], from ``MATRIX0`` to ``MATRIX4``
   * - ``offsets``
     - 42
     - offset k at [14k+13 : 14k], from ``MATRIX4`` and ``MATRIX5``
   * - ``dither_enable``
     - 1
     - ``PIPE`` [0]
   * - ``msa``
     - 192
     - ``MSA_H`` to ``MSA_MISC``, packed as the eDP transmitter's ``msa``
       table shows
   * - ``copying``
     - 1
     - high while the copy sequence runs, when the active set can be half
       written. The pixel pipe takes no settings then.
   * - ``copy_busy``
     - 1
     - high while a committed writer waits for its copy or the copy runs.
       The sequencer defers the end of link resume by one frame start at
       most for it.
   * - ``nominal_busy``
     - 1
     - high while a committed writer that holds a ``LINE_LENGTH_NOMINAL``
       write waits for its copy or is being copied. The sequencer ends link
       resume only with it low.

The ``LOCK`` reset value, 0x0004_4056, holds the settings that the phase lock
section derives for 2560x1600. Its four fields are set in one place at the top
of ``config_regs``.

Clock gates
-----------

The pending sets, the active set and the read data take gated copies of
``core_clk``. Each gate is a ``clock_gate`` with ``scan_mode`` as its test
enable, and its enable is the load condition of the flops behind it in the
same cycle. The flops keep their own load enables, so a gate only has to open
in every cycle in which one of its flops loads. A registered enable would
open a cycle late: after back-to-back writes of A to X and B to Y, X would
load B.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_gate_pending``
     - sideband pending values (553 bits)
     - a sideband write to a shadowed register that is taken (not held by a
       pending commit)
   * - ``u_gate_active``
     - active set (553 bits)
     - a copy step that applies a value, or reset
   * - ``u_input0_list.u_gate_entries``, ``u_input1_list.u_gate_entries``
     - list entries, index and data (111 bits each)
     - a push into the list
   * - ``u_gate_read``
     - read address, read data (39 bits)
     - a read request, the two cycles after it, or reset
   * - ``u_sideband.u_gate_queue``
     - queue entries, address and data (88 bits)
     - an accepted write, each of which is captured at the write pointer
   * - ``u_sideband.u_gate_rdata``
     - ``sb_rdata`` (32 bits)
     - ``resp_valid``, ``sb_rvalid``, or reset

The sideband's pin registers sample every edge and stay on ``core_clk``, as
do the changed flags, the list valid bits, the commit and copy state,
``line_length_loaded``, the immediate registers, the interrupt bits and the
counters. In self-refresh with nothing written every gate stays closed.
The gates in front of flops with a reset value also open during reset, so
that a simulator which starts with the reset already low still loads those
values at a clock edge. The read data returns to 0 in the cycle after a
response, which is why its gate stays open while ``resp_valid`` is high.

Reset
-----

A core reset sets every register of the map to its reset value, clears the
changed flags, the lists, the committed writers, the copy sequence, the
sideband queue and the counters, and holds ``sb_ready`` low. Pending values
and list data have no reset, because a changed flag or a valid bit qualifies
them.

Corner cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Commit with no changes
     - Ignored, and the writer does not become committed
   * - Commit while committed
     - Ignored (only a packet can send one, because the sideband waits)
   * - Sideband and packet writes to one immediate register in one cycle
     - Sideband, then input 1, then input 0
   * - Receive reset in the middle of a packet
     - The input's list is cleared unless the input is committed, so the
       words already taken are never applied by a later packet. Immediate
       writes of the packet that were already made stay. A committed packet
       keeps its list and is applied at the copy.
   * - Read during the copy
     - Value before or after the copy
   * - IRQ event and clear of one bit in one cycle
     - The bit stays set

Size and timing
---------------

A trial synthesis of the three units together on the slow corner (with the
registers kept as written, as the flow keeps them) gave 4,633 cells, 1,744 of
them flops: ``config_regs`` 3,715 (1,470 flops), ``sideband_port`` 320 and
``psr_sequencer`` 513. The sideband pending copy and the active set, 553 bits
each, are most of it. Three full pending copies, as first written, gave 7,563
cells for ``config_regs`` alone, which is why the packet inputs keep lists.
At a 6 ns clock the longest internal path, from the copy step through the
21-way pending mux to an active flop, took about 5.5 ns, so the 10 ns clock
has room. These are the synthesis tool's estimates before placement.

Verification
------------

``tests/unit/ctrl_config_tb.sv`` drives the sideband pins and both packet
FIFOs of ``sideband_port`` and ``config_regs`` together. A monitor checks
every read's latency and that ``sb_rdata`` is 0 outside a response (264 reads
in a run). The directed cases cover ``sb_ready`` in and after reset, every
reset value and the output packing, status read-back, immediate writes from
both writers and their priority, RW1C with a set and a clear in one cycle,
the saturating counters, a sideband write held by a partial matrix against
a packet commit, the later commit winning in both orders and within a cycle,
a commit in the cycle of the vertical-blank start from each writer, and
writes held after a commit on the sideband (with a read passing the held
write) and on a packet input. For the clock gates it counts the edges of
every gated clock: none in 100 idle cycles, three for one read in
``config_regs`` and two in the port, one for each of two back-to-back writes
in the port's queue and to ``SETPOINT`` and ``TRIM_RANGE`` (which must
each hold their own data after the copy), and one for each applied copy step.
It also copies a packet commit while a sideband write waits uncommitted, and
resets the block with every gate closed, after which all shadowed registers
read their reset values and a commit finds nothing pending. With the gates it
passed in Verilator and in the four-state simulator when it had 166 reads, before
the runs of the meeting requests were added. With the pending gate's enable
registered, the back-to-back writes fail. The bench leaves
``line_length_loaded`` unconnected, so the strobe is not checked there.
Ten deliberate faults in the RTL, each tried alone, all made it fail. The
packet receiver and FIFO crossing are modelled, not instantiated, and the
bench drives ``source_in_reset`` itself.

Eight runs at the end of the bench put two requests into one cycle, the
cases of the interface document (Where requests meet). Each run reads the
block's inputs at the edge (``req_*``, ``cfg*_valid`` and ``cfg*_ready``,
``vblank_start``, ``source_in_reset``, the copy and read stages) and fails
unless the two requests reached the block at the same edge. They cover
writes to one shadowed register from all three writers at once, committed
in two orders, and commits of all three writers and of the sideband with
input 0 in one cycle (``meet_shadowed_writes``), writes to ``IRQ_ENABLE``
and ``CONTROL`` from all writers at once (``meet_immediate_writes``),
commits of all writers at the vertical-blank start and one of input 1
during the sideband's copy (``meet_commit_vblank``), reads of ``PANEL_H``
and ``MSA_MISC`` in every cycle of a copy, one of them selected at the
edge that loads the register (``meet_read_copy``), a receive reset of
input 0 in the cycle that takes a packet's third word
(``meet_receive_reset``), a clear of all eight ``IRQ_STATUS`` bits as all
their events fire (``meet_irq_clear``), a read in the cycle after a write
to ``IRQ_ENABLE`` and ``MATRIX1`` (``meet_read_after_write``), and a write
presented as the reset ends (``meet_reset_access``). The run
``copy_nominal_flags`` checks ``copy_busy`` and ``nominal_busy`` after
commits with and without a nominal length, from the sideband and in each
entry of both packet lists, through the copy. ``make bench-unit`` runs the
bench, and ``make bench-unit-cases`` sees eleven faults fail the meeting
runs and two fail ``copy_nominal_flags``.
