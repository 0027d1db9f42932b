eDP transmitter
===============

The transmitter ``edp_tx`` turns the words of the link FIFO into four eDP
lanes of four 8b/10b symbols per ``link_clk``. It sends the training patterns
and the idle pattern, and in video it packs pixels into transfer units, closes
each line with a blanking sequence and adds the main stream attributes and the
self-refresh packet in vertical blank. The symbol stream itself is defined in
the interface document (Kalij-Bridge interface), section eDP lanes. This
section gives the transmitter's own rules and its structure.

The datapath is a three-stage pipeline. The framer plans the sixteen symbols
of a clock as ``{K, byte}`` together with the scrambler key, the encoder
scrambles them and forms both 8b/10b codes of each symbol, and the output
stage chooses the codes by running disparity and loads the port registers.
The framer reads its pixel words from a 21-word link buffer that is filled
from the link FIFO at up to one word a clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - ungated ``link_clk`` for the packet-sent pulse
   * - ``tx_clk``
     - in
     -
     - gated ``link_clk`` for every other register, on while ``link_mode``
       is not 0 and for one edge after
   * - ``rst_n``
     - in
     - async
     - link reset, active low
   * - ``link_mode[2:0]``
     - in
     - ``clk``
     - 0 off, 1 TPS1, 2 TPS2, 3 idle, 4 video, 5 video with the
       self-refresh packet in the next vertical-blank line
   * - ``msa[191:0]``
     - in
     - ``clk``
     - main stream attributes, fields in the next table
   * - ``lf_valid``, ``lf_word[99:0]``, ``lf_ready``
     - in, in, out
     - ``clk``
     - read side of the link FIFO, in the link FIFO word format (see Widths
       and formats)
   * - ``lane0_data`` to ``lane3_data[39:0]``
     - out
     - ``clk``
     - port registers, symbol 0 in bits [9:0], 0 in reset and while off
   * - ``tx_enable``
     - out
     - ``clk``
     - port register, 1 while the lanes carry symbols
   * - ``sdp_sent``
     - out
     - ``clk``
     - one-clock pulse in the clock after the lanes carried the packet's SE

.. list-table::
   :header-rows: 1

   * - ``msa`` bits
     - Field
   * - [15:0], [31:16]
     - Htotal, Hstart
   * - [47:32], [63:48]
     - Vtotal, Vstart
   * - [78:64], [79]
     - HSW, HSP
   * - [94:80], [95]
     - VSW, VSP
   * - [111:96], [127:112]
     - Hwidth, Vheight
   * - [151:128], [175:152]
     - Mvid, Nvid
   * - [183:176], [191:184]
     - MISC0, MISC1

Link modes
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Lanes
   * - off (0, 6, 7)
     - zero, ``tx_enable`` 0
   * - TPS1
     - D10.2 on every symbol, unscrambled, scrambler held at 0xFFFF
   * - TPS2
     - K28.5, D11.6, K28.5, D11.6 and six D10.2, starting at symbol 0 of
       the first TPS2 clock, unscrambled, scrambler held at 0xFFFF
   * - idle
     - a blanking sequence (BS, VB-ID 0x19, 0x00, 0x00) at the first idle
       clock and every 2,048 clocks after it, scrambled 0x00 elsewhere
   * - video (4, 5)
     - a blanking sequence with VB-ID 0x11 at the first video clock, then
       scrambled 0x00 until the line that carries the frame's sof word,
       then the video stream below

A mode takes effect at a clock boundary. Modes 6 and 7 are treated as off,
although the transmit clock runs.

Video stream
------------

A pixel word at the head of the buffer between lines starts an active line.
That clock carries scrambled 0x00 in symbols 0 to 2 and BE in symbol 3, and
the first transfer unit starts at the next clock. Lane k carries the R, G and
B bytes of pixel k of each word, so a word gives three symbols to every lane.

Transfer units follow one rule. At the first clock of a unit the framer takes
the number of words held in the link buffer, N (0 to 21), and the unit
carries those N words and then fill. The 3N data symbols per lane start at
symbol 0 of the unit. Fill takes the rest of the 64 symbols: FE alone when
3N is 63, otherwise FS, scrambled 0x00 and FE in symbol 63. Words that arrive
during a unit wait for the next one. Because the N words are already held
when the unit starts, a unit never runs dry in the middle, and because each
unit takes everything that arrived during the one before, the buffer does
not build up. At 268.5 Mpixel/s about 16 words arrive in the 16 clocks of a
unit, so a unit carries 48 data symbols and 16 symbols of fill (FS at symbol
48, 14 zeros, FE). The line's first unit carries only the one or two words
that had arrived with the line start.

A unit stops early after the word with eol. It then fills only to the end of
that clock (nothing, FE, FS FE, or FS 0x00 FE for 0 to 3 symbols), and the
next clock carries the line's blanking sequence: BS or SR, VB-ID, Mvid[7:0]
and Maud (0x00) in symbols 0 to 3. Scrambled 0x00 follows until the next
line.

VB-ID is 0x10 after an active line and 0x11 after the last active line, in
every vertical-blank line and at the start of video. The last active line is
the one whose index, counted from 0 at the line with sof, is at least
Vheight minus 1, with Vheight taken from ``msa``. The 512th blanking
sequence sent since the last TPS1 or TPS2 clock (or reset), and every 512th
after it, uses SR instead of BS. Blanking sequences of idle and of video
count alike.

A blank-line marker at the head of the buffer between lines starts a
vertical-blank line with its blanking sequence. The marker of the first
vertical-blank line adds the main stream attributes from the next clock:
SS, SS, nine bytes and SE on each lane in three clocks, with the bytes of the
interface document. The attribute bytes are read from ``msa`` while they are
sent. ``msa`` is loaded at the panel frame start, a whole vertical blank
away from the first blank line.

Self-refresh packet
-------------------

A vertical-blank line whose blanking sequence is formed while ``link_mode``
is 5 carries the VSC packet, once for each stretch of mode 5. It follows the
attributes when the line has them and otherwise the blanking sequence, at the
next clock boundary. Lane k carries SS, SS, HB(k), the header parity byte,
DB(k), DB(4 + k), DB(8 + k), DB(12 + k), the data parity byte and SE, which
ends in symbol 1 of the third clock. Symbols 2 and 3 of that clock are
scrambled 0x00. ``sdp_sent`` pulses for one clock after the lanes carried
that clock.

After the packet the transmitter sends scrambled 0x00 until the next line
would start, which is when a blank-line marker or a pixel word reaches the
head of the buffer. At that point the lanes go to zero and ``tx_enable`` to
0, and every word is dropped until the mode changes. In practice the
sequencer's mode off arrives first, about 15 link clocks after ``sdp_sent``,
and turns the link off at once.

Packet parity
-------------

The parity bytes are the block's own Reed-Solomon code over GF(16). It is
modelled on the DisplayPort packet ECC, a shortened RS(15,13) code on
nibbles, but the standard's nibble order, parity placement and lane
interleaving could not be checked here, and the lane layout of the packet
already follows the interface document rather than the standard. Compliance
with the standard's code is therefore not established. The code is defined
as follows.

* Field elements are 4-bit values, bit i the coefficient of alpha^i, with
  alpha^4 = alpha + 1 (field polynomial x^4 + x + 1, alpha = 0x2).
* The generator is g(x) = (x + 1)(x + alpha) = x^2 + alpha^4 x + alpha,
  with alpha^4 = 0x3.
* Each parity byte closes one codeword. The codeword is the message bytes in
  wire order, each taken low nibble first, followed by the parity byte, also
  low nibble first. The first nibble is the highest power of x.
* The parity byte is chosen so that the codeword c(x) is a multiple of
  g(x), that is c(1) = 0 and c(alpha) = 0. Its low nibble is the
  coefficient of x of the remainder of m(x) x^2 divided by g(x), its high
  nibble the constant term.
* The header codeword on lane k is HB(k) and its parity byte. The data
  codeword on lane k is DB(k), DB(4 + k), DB(8 + k), DB(12 + k) and its
  parity byte.

For the VSC packet (HB0 0x00, HB1 0x07, HB2 0x02, HB3 0x08, DB0 0x01, other
data bytes 0x00) this gives:

.. list-table::
   :header-rows: 1

   * - Lane
     - Header byte
     - Header parity
     - Data bytes
     - Data parity
   * - 0
     - 0x00
     - 0x00
     - 0x01, 0x00, 0x00, 0x00
     - 0x98
   * - 1
     - 0x07
     - 0x16
     - 0x00, 0x00, 0x00, 0x00
     - 0x00
   * - 2
     - 0x02
     - 0xCE
     - 0x00, 0x00, 0x00, 0x00
     - 0x00
   * - 3
     - 0x08
     - 0x5D
     - 0x00, 0x00, 0x00, 0x00
     - 0x00

``enc_rs_parity`` divides by g(x) nibble by nibble. Its inputs are constants
here, so synthesis reduces it to these values.

Scrambling and 8b/10b
---------------------

All lanes share one scrambler register, as the lanes never differ in where
their control symbols stand. For each clock the register gives the key bytes
of symbols 0 to 3 and moves on 32 steps. When symbol 0 is SR, symbols 1 to 3
use the keys from 0xFFFF and the register continues 24 steps after 0xFFFF.
The key is XORed into data symbols only. Control symbols advance the
register but are sent as they are.

The encoder forms, for each symbol, the code for a negative and for a
positive running disparity and a flag that tells whether the code turns the
disparity around. The flag depends on the byte alone. The output stage holds
the running disparity of each lane, chains it through symbols 0 to 3 with the
flags and picks the codes. Its disparity register only moves when a clock is
really sent, so the chain always continues from the last symbol on the
lanes, also across a time with the link off. Reset sets it negative.

Link buffer and FIFO level
--------------------------

The link buffer holds 21 words, one full transfer unit, which is also the
most a unit can carry. Its entries alternate between two banks of eleven
(one entry is spare), so the two oldest words always lie in different banks
and each bank needs a single read multiplexer. It takes one word a clock and
gives up to two (a clock of four symbols spans parts of two words). When it
is full, ``lf_ready`` is low and the words wait in the link FIFO.

The link runs at 4 x 67.5 = 270 Msymbols/s per lane, which is 90 Mwords/s.
During an active line the panel timing writes 67.125 Mwords/s (one word per
slot, 680 slots in 1,013.035 core cycles), or 0.9944 words per link clock.
The link FIFO is read at most once a link clock, so it can catch up on a
delay only by 0.56% during the active line and mostly in the 40 slots of
horizontal blanking. The transfer-unit rule never holds words back for more
than one unit, so the FIFO only holds the words that are crossing its
synchronizers.

The unit testbench drives the link FIFO from a core-side model of the panel
timing (a Q16.16 accumulator that writes one word in each active slot, about
67% of core cycles at 100 MHz) and measures the FIFO as words written minus
words read, and as the count from which the FIFO derives full on its write
side.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 10 24

   * - Run
     - Lines
     - Link FIFO, most words held (write side's count)
     - Buffer, most words
     - Data symbols a unit, least, mean, most
   * - 2560-pixel lines, 640 words in 680 slots at 268.5 Mpixel/s, 6 active
       and 2 blank lines a frame, 3 frames
     - 18
     - 5 (6)
     - 16
     - 3, 45.7, 48
   * - Short lines, 16 words in 20 slots at the same pacing
     - 588
     - 5 (6)
     - 15
     - 3, 24.0, 45
   * - 40-word lines, video mode 26 link clocks after the frame start
     - 6
     - 10 (11)
     - 21
     - 6, 34.3, 63

The FIFO stays far below its 16 words at the rated rate. The last run delays
the video mode on purpose, so the buffer fills in idle and the first units
carry 21 words.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Stage
     - Clock
     - Work
     - Registers
   * - Framer
     - ``tx_clk``
     - mode, counters and buffer head give the plan of 16 symbols and the
       scramble mask, and the scrambler forms the key of the same clock
     - 144 symbol bits, key, mask, valid, run tag, packet end
   * - Encoder
     - ``tx_clk``
     - key XOR, 8b/10b code for each running disparity, flip flags
     - 320 code bits, 16 flags, valid, run tag, packet end
   * - Output
     - ``tx_clk``, ``clk``
     - disparity chain through symbols 0 to 3, code choice
     - lanes, ``tx_enable``, disparity on ``tx_clk``, ``sdp_sent`` on
       ``clk``

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Link clocks
   * - ``link_mode`` changes at edge N
     - first clock of the new mode on the lanes
     - edge N + 3, or N + 4 when the link was off (the root gate starts
       ``tx_clk`` one edge late)
   * - ``link_mode`` becomes off
     - lanes zero, ``tx_enable`` 0
     - 1
   * - framer forms a clock
     - that clock on the lanes
     - 3
   * - lanes carry the packet's SE
     - ``sdp_sent``
     - 1

A pixel word waits for the next unit start, at most 16 clocks, before the
framer forms its first symbol. The framer's longest paths run from the
buffer's read index through an 11-way multiplexer into the plan registers.
A trial synthesis of the unit alone at the slow corner gave 10,534 cells
with 2,976 flops, of which the buffer takes about 2,200, and met 14.81 ns with
about 4.8 ns to spare by the synthesis estimate.

Clocks and reset
----------------

Every register of the transmitter runs on ``tx_clk``, which stops while the
mode is off, except the packet-sent pulse. The root gate's enable flop takes
the mode one edge late, so ``tx_clk`` passes one more edge after the mode goes
off. The output stage sees the mode off at that edge and loads zeros, so the
lanes and ``tx_enable`` fall one clock after the mode goes off and hold zero
while the clock stands still. When the mode leaves off, the first two edges of ``link_clk``
do not reach ``tx_clk``. The port registers would have loaded zeros there
anyway, because the run tag of the new run does not match any planned clock
yet, so the lanes are the same as with an ungated output stage.

The packet-sent pulse (``packet_sent`` and ``sdp_sent``) stays on ``clk``. A
pulse that met the last edge of ``tx_clk`` would stay high, and its
``pulse_sync`` would toggle at every edge of ``link_clk``. With the link off,
``link_clk`` then reaches only these two flops, the read side of the link
FIFO, the crossings and the root gate's enable flop.

A stopped pipeline still holds the clocks it was working on. To keep them
off the lanes, a 2-bit run tag advances each time the mode leaves off. Every planned clock carries the tag of its
run, and the output stage sends only clocks of the current run. The framer
compares the tag with its own copy to find the first clock of a run, where
it starts afresh. The FIFO read control stores a word only when the framer
has already run in the current run, since only then is ``tx_clk`` known to
tick in that clock. Otherwise the word is read and dropped.

``rst_n`` clears every control register. The lanes, ``tx_enable`` and
``sdp_sent`` are 0, the running disparity is negative, the scrambler holds
0xFFFF, the buffer is empty and the run tag is 0. The wide data registers
(buffer entries, planned symbols, key and codes) have no reset, because
their valid flags cover them. The line index is free from a reset until
video starts, because video starts with the line with sof, which counts
from 0. A link reset alone also clears both sides
of the link FIFO, and the words in it are lost. The sequencer then restarts
the link with training, and video resumes at the next frame's sof.

Corner cases
------------

* Words are read and dropped in off, TPS1 and TPS2. In idle, a pixel word
  with sof and all words after it are stored, because the frame's first words
  can reach the transmitter just before the mode changes to video. All other
  idle words are dropped. In video, words are dropped until the first word
  with sof.
* A line without eol ends when the head of the buffer shows a marker or a
  pixel word with sol at the start of a unit. That clock carries the line's
  blanking sequence. A marker or sol word in the middle of a unit ends its
  data early and fill follows.
* A unit that starts with an empty buffer in the middle of a line carries no
  data: FS, 62 zeros, FE.
* A change between modes 4 and 5 keeps the stream going. Mode 4 cancels a
  packet request that was not yet served.
* Between idle and video the buffer is kept. Any other change of mode, and
  the start of a run, empties it.
* In idle, a buffer that has held a full unit (21 words) for 40 link clocks
  in a row holds a frame that video will not follow, so it is emptied. In
  that clock the word at the head of the link FIFO is read and dropped, and
  so is every later word until the next word with sof, which is stored as
  at the start of idle. This keeps the link FIFO from backing up into the
  panel timing.

Verification
------------

``tests/unit/edp_tx_tb.sv`` (file list ``tests/unit/edp_tx_tb.f``) runs the
transmitter with the link FIFO and the root clock gate, whose cell is the
kit's own simulation model. It decodes every lane with its own 8b/10b tables
and disparity rules, descrambles with a bit-serial model of the register and
parses the stream. It checks TPS1 and TPS2 symbol by symbol, the idle
pattern, both SRs within 1,030 blanking sequences, every pixel of every line
against the words written, the transfer-unit structure, VB-ID, Mvid, the
MSA bytes, the packet bytes and their parity by the syndromes c(1) and
c(alpha), the timing of ``sdp_sent``, the three-clock latency of a mode change,
the lanes in reset and while off, the dropping of words before sof, a link
reset in mid-line, a stop from video straight to off and the FIFO level
table above. With the link off it counts no edge of ``tx_clk`` in 300
clocks, nor through a link reset while off, and sees TPS1 from symbol 0
when training starts again, and no edge after training stops. It passes in
the four-state simulator and in Verilator. Each of
19 deliberate faults in the RTL (among them parity, disparity flag, K28
codes, SR position, scrambler tap, MSA byte, VB-ID, unit size, FE position,
BE position, packet line, sof handling, buffer banks, stale-clock
suppression and ``sdp_sent`` timing) made the testbench fail.

Not run: an SR inside idle (it needs a million clocks of idle), gate-level
simulation, and the top-level testbench.
