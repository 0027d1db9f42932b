Alignment FIFO
==============

The alignment FIFO sits between the pixel pipe and the panel timing. It holds
2,048 words of 96 bits (8,192 pixels, 3.2 lines at 2560) and moves one word in
and one word out per core cycle. The words live in four banks of 512, and each
bank is three ``sram_512x32`` side by side, bits 31:0, 63:32 and 95:64. Port 0
of every macro only writes and port 1 only reads.

The write side runs on ``write_clk`` (``pipe_clk``) and the read side on
``read_clk``. Both are gated copies of ``core_clk`` with a common root, so the
pointers of one side are used by the other without synchronizers. A stopped
branch simply holds its pointers and registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``wr_valid``, ``wr_data[95:0]``, ``wr_sof``
     - in
     - ``write_clk``
     - one word, with the first word of a source frame marked
   * - ``rd_req``, ``rd_frame_start``
     - in
     - ``read_clk``
     - read one word, optionally from the recorded frame start
   * - ``rd_valid``, ``rd_data[95:0]``
     - out
     - ``read_clk``
     - the word, three cycles after ``rd_req``
   * - ``overflow``
     - out
     - ``write_clk``
     - one-cycle pulse, a word was dropped
   * - ``underflow``
     - out
     - ``read_clk``
     - one-cycle pulse with ``rd_valid``, the word read is all zeros
   * - ``fill[11:0]``
     - out
     - both
     - write pointer minus read pointer, combinational

Pointers
--------

Every pointer is 12 bits, a wrap bit above an 11-bit word address. The bank is
bits 10:9 and the word within the bank bits 8:0.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Holds
   * - ``write_ptr``
     - ``write_clk``
     - next word to write, which counts accepted words
   * - ``written_ptr``
     - ``write_clk``
     - ``write_ptr`` one cycle late, which counts words whose macro write
       edge has passed
   * - ``frame_ptr``
     - ``write_clk``
     - pointer of the last accepted word that carried ``wr_sof``
   * - ``read_ptr``
     - ``read_clk``
     - next word to read

A word is accepted when ``wr_valid`` is high and the FIFO is not full. The
FIFO is full when ``write_ptr`` minus the read pointer after this cycle's read
is 2,048. The read of a cycle is counted before its write, so a write in the
cycle of a read is accepted even at 2,048 words. A write into a full FIFO is
dropped and ``overflow`` pulses in the next cycle. A dropped word with
``wr_sof`` does not update ``frame_ptr``.

A word is readable when the level ``written_ptr`` minus its pointer lies
between 1 and 2,048. With ``wr_valid`` in cycle t, the write registers load at
the end of t, the macro writes at the end of t+1, and a ``rd_req`` in cycle t+2
or later reads the word. A word therefore becomes readable two cycles after it
is presented at the write side, in the cycle after the macro's write edge. A
read in cycle t+1 would meet the write on the same macro edge, and is an
underflow instead.

Write side
----------

Every macro has its own write registers beside port 0: ``write_enable_q``,
``write_addr_q`` and ``write_data_q``. They load at the cycle's end from
``write_ptr`` and the word, and port 0 samples them at the next edge. Only the
three macros of the addressed bank get a write enable, and only their address
and data registers load, so a word costs one bank's write power.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registers at the end of the cycle
   * - 1 (``rd_req``)
     - The macro address comes from the macro's read address register, or for
       a frame-start read from ``frame_ptr`` through a 2:1 select beside the
       macro. The chip select is ``rd_req`` and a bank match. The level of the
       word is formed from registers and selected.
     - port 1 samples, and ``read_ptr``, ``read_addr_q``, ``read_select_q``,
       ``read_issued_q``, stage 1 (valid, bank, empty)
   * - 2
     - The macro drives read data after the falling edge, about 5 ns before
       the capture edge.
     - ``capture_q`` of the macros that were read, stage 2
   * - 3
     - The bank select takes the four banks' capture registers, and an empty
       read gives zeros.
     - ``rd_valid``, ``rd_data``, ``underflow``

``rd_valid`` is high in cycle 4, three cycles after ``rd_req``. The read
address registers are copies of ``read_ptr`` (address and bank match), one per
macro, so every address pin is driven from a register beside it. Only the
bank that holds the word is selected, and only its capture registers load.

Frame realignment
-----------------

A ``rd_req`` with ``rd_frame_start`` reads the word at ``frame_ptr``, and the
reads after it go on from there. The panel timing asserts it with the first
read of every streamed panel frame, so a word lost to a reset or a source that
stops mid-line displaces the picture for one frame at most.

For example, with words 0 to 59 written and word 40 marked sof, five reads
return words 0 to 4, a frame-start read returns word 40 and the next read
word 41.

The record is used as it stands. If the record is older than 2,048 words its
words have been overwritten. The level is 12 bits wide, so it then reads the
record's age modulo 4,096, and the reads until a frame-start read finds a
newer record either underflow or return words of other lines. This happens
only while the source is far from lock.

Underflow
---------

A read of a word that is not readable still goes ahead. ``rd_valid`` rises as
usual, ``rd_data`` is all zeros, ``underflow`` pulses with it, and the read
pointer advances. The read pointer may then run ahead of the write pointer,
``fill`` reads above 2,048, and writes go on until the next frame-start read.

Such a read can meet a write of the same word on one macro edge. The macro then
returns undefined data, which the zeros replace, and the write is not
disturbed.

Reset
-----

``rst_n`` clears the pointers, the stage valid bits, the write and read
enables and both pulses. The write data and address registers, the capture
registers and ``rd_data`` have no reset and are never used before they are
loaded.

Decisions and corner cases
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``rd_req`` while ``read_clk`` is stopped
     - Not allowed. The full check counts the read whatever the read clock
       does. The panel timing only reads while streaming, and the sequencer
       keeps the read branch running whenever the stream runs.
   * - Write side running, read side stopped
     - The FIFO fills to 2,048 words and then drops every word with an
       ``overflow`` pulse. Dropped sof words leave ``frame_ptr`` as it was.
   * - A pulse at the last edge before its branch stops
     - ``overflow`` or ``underflow`` stays high until the branch runs again.
       The configuration registers count the pulses only while the link
       streams video, when both branches run.
   * - ``fill``
     - Combinational from both sides' pointers, for a status register that
       registers it.

Placement names
---------------

After synthesis the macros and their registers carry the generate names
below, under the instance ``u_fifo``. Bank ``b`` is 0 to 3 and column ``s`` is
0 to 2 (bits ``32s+31:32s``).

.. list-table::
   :header-rows: 1

   * - Group
     - Pattern
     - Sits beside
   * - macros
     - ``u_fifo.g_bank[b].g_slice[s].u_sram.u_macro``
     -
   * - write registers
     - ``u_fifo.g_bank[b].g_slice[s].write_*_q*``
     - port 0 (data on the south face, enable and address on the west face)
   * - read request registers
     - ``u_fifo.g_bank[b].g_slice[s].read_*_q*``
     - port 1 (chip select and address on the east, north and south faces)
   * - capture registers
     - ``u_fifo.g_bank[b].g_slice[s].capture_q*``
     - port 1 read data (north face)

The 2:1 address select and the chip select gate of each macro lie between its
read request registers and the pins, so they must be placed with them.

Unit test
---------

``tests/unit/core_fifo_tb.sv`` (file list ``core_fifo.f``) runs the FIFO with
the kit's SRAM model. Directed cases check the three-cycle read, a read on the
first and on the second edge after a write, realignment to the latest sof
word, overflow at 2,048 words with a read and a write in one cycle at full,
underflow with zeros, and held pointers with either branch stopped. Two runs of
40,000 cycles of random traffic, with random branch stops and frame-start
reads, compare every output in every cycle with a reference model in the
testbench. Every cycle also checks that at most one bank's three macros are
selected for reading and for writing, and that a macro never sees a read and a
write of one word on one edge unless that read underflows.

The run ``meet_fifo_word`` reads a word in the cycle it is presented and in
the cycle of its macro write edge, where the bench sees the macro take a
read and a write of one word. Both reads underflow with zeros, and a read in
the next cycle returns the word. ``make bench-unit`` runs the bench, and
``make bench-unit-cases`` sees the run fail on a word made readable one or
two cycles early.
