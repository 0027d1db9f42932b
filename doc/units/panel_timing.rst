Panel timing
============

The panel timing counts the panel frame in lines and four-pixel slots and paces
the slots with a line-length accumulator, so the line period can be any
Q16.16 number of core cycles. While the stream is on, it reads the alignment
FIFO once for every active slot and passes the words, with their line and
frame marks, to the link FIFO. Its counters run on the ungated ``core_clk``
and always count, also in self-refresh, because the phase loop and the
sequencer follow its frame. The read side, from ``waiting_slot`` and
``waiting_frame`` on, takes ``read_clk``, the branch behind the root gate
``u_gate_read``, which stops once the stream has stopped in self-refresh. Two
local clock gates take the registers that change rarely off their clocks
(see Clock gates).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``h_active_slots``, ``h_total_slots``, ``v_active``, ``v_total``
     - in
     - panel timing in slots and lines
   * - ``line_length[31:0]``
     - in
     - line period in core cycles, unsigned Q16.16, from the phase lock
   * - ``stream_enable``
     - in
     - stream the next frame
   * - ``line[11:0]``, ``slot[11:0]``
     - out
     - the counters
   * - ``frame_start``, ``vblank_start``
     - out
     - one-cycle pulses at line 0 slot 0 and at line ``v_active`` slot 0
   * - ``vblank``
     - out
     - line at or after ``v_active``
   * - ``rd_req``, ``rd_frame_start``
     - out
     - FIFO read, and the first read of a frame
   * - ``rd_valid``, ``rd_data[95:0]``
     - in
     - the FIFO word, three cycles after ``rd_req``
   * - ``lf_valid``, ``lf_word[99:0]``, ``lf_ready``
     - out, out, in
     - link FIFO write

Line-length accumulator
-----------------------

Each core cycle the 32-bit accumulator adds ``h_total_slots << 16``. When the
sum reaches ``line_length`` the slot counter advances and the accumulator keeps
the sum minus ``line_length``, else it keeps the sum. A line of
``h_total_slots`` slots therefore takes ``line_length`` cycles on average, and
each slot takes the floor or the ceiling of ``line_length / h_total_slots``
cycles.

For 2560x1600 with reduced blanking (2,720 pixels, 680 slots a line) at
268.5 Mpixel/s, ``line_length`` is 2,720 / 2.685 = 1013.0354 cycles,
0x03F5_090F. A slot then comes every 1.4898 cycles on average, and a line takes
1,013 or 1,014 cycles. Counting from an accumulator at 0, slot advance number
k falls exactly on cycle ceil(k × ``line_length`` / (``h_total_slots`` << 16)).

The add, compare and wrap take one cycle. The difference is
accumulator + step + ~``line_length`` + 1, and its three operands first go
through one carry-save row, so the sum and the difference each have one carry
chain and are formed side by side. The sign of the difference selects. The
accumulator works in 34 bits, so any 32-bit line length is handled, but
``line_length`` must be more than ``h_total_slots`` cycles, because the
counter moves one slot per cycle at most.

The settings and ``line_length`` come from the far side of the block, so they
are registered here first. Together with the three stages of the phase lock,
a phase error sample reaches the accumulator in four cycles. The accumulator
stands still while the registered ``line_length`` is zero, which is the case
in the first cycles after reset.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - settings
     - ``length_q``, ``total_slots_q``, other copies
     - copies of the inputs, and last slot, last line and last active slot
   * - accumulate
     - ``accumulator``, ``slot_advance``
     - add, compare, wrap
   * - count
     - ``slot``, ``line``, ``position_new``
     - slot and line counters, which wrap when they reach or pass their last
       value, so a smaller setting never leaves them out of range
   * - decode
     - ``frame_start``, ``vblank``, ``vblank_start``, slot descriptor
     - position decode of the counters, one cycle after they change (the
       descriptor holds read, marker, sof, sol, eol and first blank line)
   * - wait
     - descriptor copy
     - waits for the stream decision
   * - issue
     - ``rd_req``, ``rd_frame_start``, ``streaming``
     - stream decision and FIFO read
   * - marks
     - ``due_*`` delay line
     - marks wait for the FIFO read latency
   * - link word
     - ``lf_valid``, ``lf_word``
     - word or marker, four cycles after ``rd_req``

The decoded outputs follow the ``line`` and ``slot`` outputs by one cycle, and
``rd_req`` follows them by three. For example, ``frame_start`` is high in the
cycle after ``line`` and ``slot`` became 0, and the frame's first ``rd_req``
two cycles later.

Streaming
---------

``stream_enable`` is taken in the cycle after ``frame_start`` is high and
holds for the whole frame. A change at any other time waits for the next frame
start. A sequencer that loads ``stream_enable`` from a register on
``frame_start`` therefore decides the frame that has just begun, and that is
why the reads wait one cycle after the decode.

In a streamed frame every slot with ``line < v_active`` and
``slot < h_active_slots`` issues one ``rd_req``. The read at line 0 slot 0 also
carries ``rd_frame_start``. Three cycles later the FIFO returns the word, and
the next cycle writes it to the link FIFO in the link FIFO word format (see
Widths and formats), with sof at line 0 slot 0, sol at slot 0 and eol at slot
``h_active_slots - 1``. At slot 0 of every line from ``v_active`` to
``v_total - 1`` a blank-line marker goes through the same delay line, so
markers and words reach the link FIFO in panel order.

``lf_valid`` is a one-cycle pulse. If ``lf_ready`` is low in that cycle the
word is dropped and nothing is counted. The link FIFO is deep enough that this
does not happen at the rated pixel rate. A pixel word is only written when the
FIFO also returned ``rd_valid``, so a stale ``rd_valid`` from a stopped read
branch never reaches the link FIFO.

Clock gates
-----------

The copies of the settings and the link FIFO word are the two wide registers
that do not need every edge. Each takes a gated clock from a ``clock_gate``
with ``scan_mode`` as its test enable, the settings from ``core_clk`` and the
word from ``read_clk``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_gate_settings``
     - ``length_q``, ``length_ready_q``, the other five copies (105 bits)
     - any copy differs from the value it would load, or reset
   * - ``u_gate_word``
     - ``lf_word`` (100 bits)
     - a read or a marker is due at the link FIFO word, the only cycles in
       which ``lf_valid`` can rise

The settings copies used to load in every cycle. They now load only in a
cycle in which the 105-bit value that they would load differs from what they
hold, which gives the same register contents in every cycle. The comparator
stands still with the settings, so in self-refresh the gate stays closed
until the loop trims the line length. ``lf_word`` is read only while
``lf_valid`` is high, so its value in other cycles does not matter. The
accumulator, counters and decode stay on ``core_clk``, the stream decision and
the mark delays on ``read_clk``.

Reset
-----

Reset clears the accumulator, the counters (line 0, slot 0), the stream state
and every output. No ``frame_start`` is given for the frame that begins at
reset. The first comes at the end of that frame, after ``v_total`` lines. The
delay-line marks and ``lf_word`` have no reset, because ``lf_valid`` and the
valid bits of the delay line are cleared.

Decisions and corner cases
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Settings changed mid-frame
     - The counters wrap at or beyond their last value. The panel settings
       change at the panel's vertical blank, so a streamed frame sees one
       set of them, except the first frame after a return from
       self-refresh, in whose first line a copy started in link resume can
       still change them. The pipe settings change at source frame starts
       instead (Pixel pipe, Frame settings).
   * - ``v_active`` equal to ``v_total``
     - No vertical blank, no marker and no ``vblank_start``.
   * - Stream switched off while the read branch stops
     - The sequencer stops the read branch only at the frame start where the
       stream stops, and starts the stream only once the branch's enable has
       been on for three cycles, so no read meets a stopped FIFO.
   * - ``lf_ready`` low
     - The word is dropped.

Unit test
---------

``tests/unit/core_panel_tb.sv`` (file list ``core_panel.f``) checks the slot
advance cycle exactly against ceil(k × L / step) for three lines of the
2560x1600 timing and then measures 201 lines. Every line takes 1,013 or 1,014
cycles, and the 201 lines take 203,620 cycles against 203,620.1 for 201 ×
1013.0354. On a small panel of 12 by 7 slots and lines at 18.75 cycles a line,
a register in the testbench loads ``stream_enable`` on ``frame_start``, as the
sequencer does, and short changes in the middle of frames must have no effect.
Every link FIFO word of the three streamed frames, with data from a FIFO
stand-in, is compared with the expected sequence of pixel words and markers.
The test also checks that no read comes outside the streamed frames or active
video, the frame-start read, the four cycles from read to link word, ``vblank``
and the position of every ``frame_start`` and ``vblank_start``.

For the clock gates it counts exactly one edge of the word clock for every
link FIFO word, none of the settings clock in 3,000 cycles with the settings
still and none of the word clock with the stream off. A new line length and a
new ``v_total`` each give one edge and reach their copies at the next edge,
and a reset with the gate closed clears the copies, which load again in the
first cycle after it. The bench drives ``read_clk`` with ``clk``, so the read
side runs in every cycle. It passes in Verilator and in the four-state
simulator, and ``make bench-unit`` runs it.
