Pixel pipe
==========

The pixel pipe takes words from the two receive FIFOs, keeps the selected
input, turns its pixels into 12-bit components, interpolates 4:2:2 chroma,
applies the colour matrix, dithers to 8 bits and packs four pixels into each
alignment FIFO word. It runs on ``pipe_clk``, the gated branch of
``core_clk``. Five units form a chain, and each is built for
``PIXELS_PER_CYCLE`` (PPC) of 4 or 2 pixels per cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Input
     - Output
   * - ``source_select``
     - two 101-bit receive words, valid and ready
     - PPC raw pixels, sof, sol, eol, colour format, ``load_settings``
   * - ``chroma_upsampler``
     - PPC raw pixels
     - PPC pixels of three 12-bit components, ycbcr flag
   * - ``color_matrix``
     - PPC pixels of 12-bit components
     - PPC pixels of 12-bit R, G, B
   * - ``dither``
     - PPC pixels of 12-bit R, G, B
     - PPC pixels of 8-bit R, G, B
   * - ``word_packer``
     - PPC pixels of 8-bit R, G, B
     - one 96-bit FIFO word and its sof

A beat is the group of PPC pixels that moves together in one cycle. At PPC = 4
a beat is a whole receive word, and at PPC = 2 a word travels as two beats,
pixels 0 and 1 first. Every stage carries a valid bit and the sof, sol and eol
marks with its data. There is no backpressure. Every stage takes a new beat in
every cycle, and a stage without a valid beat simply passes an invalid one. The
pipe can carry PPC pixels per cycle (400 Mpixel/s at PPC = 4), which is more
than a receive path delivers, so the receive FIFOs run empty now and then and
the beats arrive with gaps.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work done before the register
   * - select
     - ``out_*`` of ``source_select``
     - input multiplexer, pass decision, half-word choice at PPC = 2
   * - hold
     - ``hold_*``
     - beat waits for its right neighbour
   * - operand
     - ``operand_*``
     - edge rules, left and right chroma
   * - upsampled
     - ``out_*`` of ``chroma_upsampler``
     - chroma average, 12-bit components
   * - matrix input
     - ``operand_q``, ``digit_q``, ``ycbcr_q``
     - programmed or identity Booth digits
   * - matrix 1
     - ``columns_q``, ``constant_q``
     - partial products, four carry-save levels
   * - matrix 2
     - ``sum_row``, ``carry_row``
     - constant term, three carry-save levels
   * - matrix 3
     - ``low_bits``, ``high_bits``, ``high_bits_plus`` and flags
     - low 14-bit add, both upper sums, clamp flags
   * - matrix 4
     - ``result``
     - carry select and clamp
   * - dither 1
     - ``upper_q``, ``carry_q``
     - threshold, carry of the low four bits
   * - dither 2
     - ``out_pixels``
     - increment and saturation
   * - packer
     - ``out_data``
     - word assembly

At PPC = 4, a word that is read from a receive FIFO in cycle c is written to
the alignment FIFO in cycle c + 12, provided the next word of its line
follows in cycle c + 1 or the word ends its line. At PPC = 2 the word leaves
in cycle c + 13. The chroma upsampler is the only stage whose latency varies,
because a beat has to wait for its right neighbour (see below). From the
upsampler's output on, every stage has a fixed latency: the matrix 5 cycles,
the dither 2 and the packer 1.

Source select
-------------

``select`` comes from the sequencer and names the wanted input. Once the
wanted input has shown a word with sof, its words are passed until
``select`` changes. A change stops the old input at once, in the middle of a
line if need be, and nothing is passed until the new input shows a word with
sof. After reset nothing is passed until the first sof of input ``select``.
``switched`` pulses with the first beat of every passing period, so it also
pulses once after reset. ``active_input`` changes in the same cycle and names
the input whose pixels are being passed, or were last passed while the pipe
waits for a sof.

The input that is not passed has ready tied high, so its FIFO is read and its
words are dropped in every cycle. While the pipe waits for a sof, the wanted
input is read and dropped the same way until the sof word arrives. At PPC = 4
both readies are always 1. At PPC = 2 the passed word goes out as two beats
over two cycles. Its second half waits one cycle in a register inside
``source_select``, and during that cycle the passed input's ready is 0, so
a busy input is read every second cycle. Ready never depends on the word's
contents, which keeps the FIFO's read path short. If ``select`` changes while
a second half waits, the half is dropped.

The first beat of a word carries its sof and sol, and the second beat its eol.
The colour format of each beat is the word's format field.

Frame settings
--------------

The matrix coefficients, the offsets and the dither enable (``PIPE`` [0])
are taken from the active set once per source frame, so every frame on the
link is made with one set, wherever the panel's vertical-blank copy falls in
the source frame. ``source_select`` drives ``load_settings``, and the matrix
input registers and the dither's enable register load from the active set in
the cycles where it is high:

* the cycle in which a sof beat leaves ``source_select``,
* every cycle in which nothing is passed, that is after reset and after a
  change of select until the wanted input's sof.

``load_settings`` stays low in any cycle in which ``hold_settings`` is high.
In the top ``hold_settings`` is the configuration copy's ``copying``, which is
high through the 27 cycles in which the copy writes the active set one
register at a time. A frame whose sof leaves ``source_select`` during a copy
keeps the set of the frame before, and the new set applies from the next
frame. A frame therefore never mixes registers of two commits.

The set must stay in place until the frame's last beat has left the dither,
and it must be loaded before the first beat reaches the matrix. A sof beat
reaches the matrix input three cycles after it leaves ``source_select`` at
the earliest, and the constant term needs the set two cycles before that
(see Colour matrix). The last beat of the previous frame leaves the dither's
first stage eight cycles after it left ``source_select``, so the next sof
must follow it by at least eight cycles. Any source meets this, because
vertical blanking puts whole lines between its frames. Only a line cut short
at a change of input can end closer to the next sof, and its beats may then
be computed with the next frame's set. The cut frame is never shown, because
``select`` changes only on entry to source change, with the link off.

The rule gives these outcomes.

* A set committed while the link streams is copied at the next panel
  vertical-blank start and reaches the pipe with the next source frame that
  starts after the copy. With ``SETPOINT`` past the source's vertical blank,
  the copy falls in the middle of a source frame, and that frame is finished
  with the old set.
* A set committed in self-refresh is copied at once, while ``pipe_clk`` is
  stopped. The pipe takes it with the first frame after the clock restarts,
  which is the first frame of video after the return.
* A set committed after reset and before the first frame is followed while
  nothing is passed, so the first frame uses the set that is active at its
  sof. The same holds after a switch and for a change of colour format,
  because the format travels with each beat.

Chroma upsampler
----------------

For formats 0 (RGB) and 2 (YCbCr 4:4:4) each 8-bit channel is shifted left by
four. For format 1 (YCbCr 4:2:2, 12 bits) Y is ``{ch1, ch0[3:0]}`` and the
co-sited chroma C is ``{ch2, ch0[7:4]}``, Cb on even pixels and Cr on odd
pixels. The missing chroma of a pixel is the rounded mean of its left and
right neighbours, ``(C(i-1) + C(i+1) + 1) >> 1``, and a neighbour outside the
line is replaced by the other neighbour. Pixel 0 therefore gets
Cr = C(1), and the last pixel of a line, which is odd, gets Cb = C(W-2). The
output components are (Cr, Y, Cb) in the (c2, c1, c0) positions, and
``out_ycbcr`` is 1 for every format other than 0. Format 3 is not defined and
is passed as 4:4:4.

Because a beat starts on an even pixel, only its last pixel needs a
neighbour from outside the beat, the first pixel of the next beat. A beat
therefore waits in the hold register until the next beat of its line arrives,
and in the cycle of that arrival it moves on with the neighbour's chroma. An
eol beat needs no neighbour and moves on one cycle after it arrived. The
chroma of the last pixel of each beat that moves on is kept for the left
neighbour of the next beat. The operand stage applies the edge rules, and the
output stage forms the mean and the components.

A sol beat also ends the line of the beat in the hold register. This only
matters when ``source_select`` cut a line short at a change of input. The held
beat then takes the right edge rule as if it ended its line, and it moves on
when the new input's first beat arrives.

The pipe does not know the active width. It counts the last pixel of an eol
beat as pixel W-1, so for a line whose width is not a multiple of four the
zero pixels of the padded word take part in the interpolation. Such a source
cannot be switched to, because its width differs from the panel's.

Colour matrix
-------------

Each output k of a pixel is::

    out_k = clamp(((C_k0 x0 + C_k1 x1 + C_k2 x2 + 512) >>> 10) + OFF_k, 0, 4095)

with x0, x1, x2 the components c2, c1, c0, signed 14-bit coefficients C (Q3.10)
and signed 14-bit offsets. The outputs k = 0, 1, 2 are R, G and B, and the
shift is arithmetic. For RGB beats (``in_ycbcr`` = 0) the matrix is the
identity (C_kk = 1024, offsets 0), whatever set is programmed. The identity is
chosen per beat, so a frame of each kind can follow the other without a gap.

The reset set converts BT.709 limited-range YCbCr to full-range RGB. With the
inputs in the order (Cr, Y, Cb):

.. list-table::
   :header-rows: 1

   * - Output
     - C_k0 (Cr)
     - C_k1 (Y)
     - C_k2 (Cb)
     - OFF_k
   * - R
     - 1836
     - 1192
     - 0
     - -3970
   * - G
     - -546
     - 1192
     - -218
     - 1230
   * - B
     - 0
     - 1192
     - 2163
     - -4624

For example, 1192 is 1.164 x 1024, and OFF_R = -(1192 x 256 + 1836 x 2048) /
1024 removes the offsets of 16 and 128 at 12 bits.

We build the three products of an output with radix-4 Booth digits of the
coefficients, because the coefficients are quasi-static. The digits are formed
once from the registered set and shared by every pixel of the beat, and each
partial product row is the 12-bit component times 0, 1 or 2, inverted when the
digit is negative. A row is 13 bits wide and seven rows cover a 14-bit
coefficient, so one output has 21 rows.

The +1 of every negative row and the sign bits of the rows depend only on the
coefficients, so they are folded into one constant term per output together
with the rounding and the offset. Writing H for the sum of neg * 4^i over the
21 digits of an output (at most 16383), the 28-bit constant is::

    K = 512 + 1024 * OFF + H - 8192 * H  (modulo 2^28)

Adding the offset before the shift is exact, because 1024 * OFF has no bits
below bit 10. The 28-bit sum of rows and constant is the true sum in two's
complement, since its magnitude stays below 2^27, and bits 27:10 are the
shifted result. For the RGB identity K is 512.

Configuration path. ``coefficients`` and ``offsets`` are registered at the
matrix input when ``load_settings`` is high (see Frame settings). The Booth
digits are decoded from that register, and K takes two more register stages.
Both are chosen against the identity per beat.

The constant term lags the Booth digits by one stage. A beat that enters in
the cycle after a load would get the new digits and the old term, so no beat
may enter then. In the pipe the load comes with the sof beat at the select
output, at least three cycles before that beat reaches the matrix.

Datapath. Stage 1 forms the 21 rows and reduces them in four levels of 3:2
carry-save adders to five rows. Stage 2 adds K as a sixth row and reduces to
two rows in three more levels. Stage 3 adds the low 14 bits, and computes the
upper 14 bits both without and with a carry in, each with its clamp flags
(negative, above 4095). Stage 4 picks the upper sum by the low carry and
clamps. Only the columns that can be nonzero are registered between stages
(for example 83 bits per output after stage 1 rather than 5 x 28).

Dither
------

The output is ``out8 = min(255, (v12 + t) >> 4)`` per component. With
``enable`` set, t is BAYER[y % 4][x % 4] with

.. list-table::
   :header-rows: 1

   * - y % 4
     - x % 4 = 0
     - 1
     - 2
     - 3
   * - 0
     - 0
     - 8
     - 2
     - 10
   * - 1
     - 12
     - 4
     - 14
     - 6
   * - 2
     - 3
     - 11
     - 1
     - 9
   * - 3
     - 15
     - 7
     - 13
     - 5

and with ``enable`` clear t is 8, which rounds to nearest. x is the pixel's
index in the active line, which at PPC = 4 gives x % 4 = the pixel's place in
the beat. At PPC = 2 a phase bit counts the beats from sol. y is the active
line in the frame, counted by a two-bit counter that is cleared by a sof beat
and advanced by each further sol beat. ``enable`` is registered inside the
unit when ``load_settings`` is high, together with the matrix set. Stage 1
registers the upper eight bits of each component and the carry of
``v12[3:0] + t``, and stage 2 adds the carry unless the upper bits are already
255.

Word packer
-----------

At PPC = 4 the beat is registered as the FIFO word with its sof. At PPC = 2
the first beat of a word waits in a register and the second completes the
word, first beat in bits 47:0. The word's sof is that of its first beat. A
sol beat always starts a new word, so a half word left by a line cut short at a
change of input is dropped. A complete line always has a whole number of words.

Reset
-----

``rst_n`` clears the valid bits and marks of every stage, the pass state of
``source_select`` (nothing passed, ``active_input`` 0), the hold and half-word
flags, the line counter and column phase of the dither and its registered
enable. Datapath registers, the matrix set included, have no reset. Nothing
is passed after reset, so the settings load in every cycle outside a copy
and hold the active set long before the first sof can have passed.

Size and timing
---------------

Each unit was synthesized alone against the slow corner library (ss, 1.60 V,
100 C) with a 10 ns clock and an SDC that puts inputs 1.5 ns and outputs
1.0 ns into the cycle. The figures are synthesis estimates without placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at PPC = 4
     - Registers
     - Cells at PPC = 2
     - Registers
   * - ``source_select``
     - 222
     - 105
     - 332
     - 109
   * - ``chroma_upsampler``
     - 822
     - 389
     - 465
     - 221
   * - ``color_matrix``
     - 17,110
     - 2,817
     - 9,205
     - 1,725
   * - ``dither``
     - 495
     - 215
     - 276
     - 114
   * - ``word_packer``
     - 99
     - 98
     - 204
     - 148
   * - total
     - 18,748
     - 3,624
     - 10,482
     - 2,317

Synthesis spends spare time on area, so the area-balanced build of
``color_matrix`` ends close to the clock. Its layout estimate meets 10 ns with
0.06 ns to spare. Its timing report, with wires by fan-out and before any
repair, shows a worst slack of -0.82 ns on the constant-term path of the
configuration and -0.58 ns into the stage 3 clamp flags, where the adders were
built as ripple chains to save area. A build aimed at speed reaches a 4.48 ns
period with 32,005 cells, and its deepest stage is stage 1 at 5.6 ns of
arrival. Every stage therefore has room under the 9.2 ns budget, and the
register count does not change with the goal. Each unit was timed alone, so
the paths between units and from the configuration registers are left to the
timing of the top.

Verification
------------

Two self-checking testbenches sit in ``tests/unit``. Both take
``PIXELS_PER_CYCLE`` as a parameter and ``+seed=N`` as a plusarg, and their
file lists (``pixel_pipe.f``, ``pixel_pipe_matrix.f``) name the sources from
the repository root.

``pixel_pipe_tb`` runs the five units as they are connected in the top. Both
inputs carry random frames with random gaps. A reference of ``source_select``
checks every output beat, ``switched``, ``active_input`` and both readies in
every cycle. A reference of the pipe, written from the formulas above, takes
the beats that ``source_select`` passed and checks the upsampler, matrix and
dither outputs beat by beat (data and marks) and every FIFO word. The frames
cover RGB, YCbCr 4:4:4 and 4:2:2 with the reset set and dither on and off,
24 random sets from small to full-scale coefficients, extreme sets, sets whose
results fall exactly on a rounding half step, frames back to back with no
gaps, the tail of a frame before the first sof, and twelve changes of input
in the middle of frames, some of them changed back before a sof. In two
parts, from reset to the end of the second frame and for 60 frames after the
random sets, the set on the inputs changes every 1 to 40 cycles and
``hold_settings`` rises for 1 to 27 cycles at random, as a copy does, while
the blank between frames keeps to the rule of Frame settings. The reference takes
each frame's set from the cycle of its sof beat, or keeps the previous
frame's set when that cycle is in a copy, and ``load_settings`` is checked
in every cycle.

``pixel_pipe_matrix_tb`` drives ``color_matrix`` alone with 60 random sets and
60,000 cycles of random pixels (0 and 4095 included) and random ycbcr flags,
and checks every output at the fixed latency of 5 cycles. Each set is loaded
with one ``load_settings`` pulse while beats keep coming (only the cycle
after the pulse stays empty), and the set inputs carry other random values
in all other cycles, which the matrix must ignore.

Both testbenches passed with the simulator and with Verilator at PPC = 4 and
PPC = 2, with several seeds each. To see that they fail, each was run against
copies of the RTL with one deliberate fault (the rounding constant, the chroma
mean, the right edge rule, the sof wait, the readies at PPC = 2, a Bayer entry,
the line counter, a register range of the carry-save tree, a Booth digit, the
negative-row correction, the clamp, the carry select, the half-word drop and
the matrix latency). Every fault in a branch built at the size under test made
``pixel_pipe_tb`` fail, and every matrix fault made ``pixel_pipe_matrix_tb``
fail. Four faults of the frame settings stay in the project as cases of
``make bench-unit-cases`` (Top-level testbench, Unit testbenches): the
matrix set or the dither enable taken in every cycle, the set taken during
a copy, and no load while nothing is passed. The testbench of the top is
separate.
