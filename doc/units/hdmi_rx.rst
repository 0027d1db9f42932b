HDMI receive path
=================

``hdmi_rx`` takes one HDMI 1.4 input, three TMDS channels of four characters
per receive clock, and turns it into pixel words, source timing, configuration
writes and a colour format. The top has two copies, ``u_rx0`` on ``rx0_clk``
and ``u_rx1`` on ``rx1_clk``. The PHY delivers whole, word-aligned 10-bit
characters with the first character of a clock in bits [9:0] and bit 0 of a
character first on the wire.

The characters go through the port registers into one ``tmds_decoder`` per
channel. ``channel_deskew`` lines the three channels up on the guard bands,
``video_timing`` sorts the aligned stream into control, video and data-island
periods, recovers HSYNC, VSYNC and DE and measures the source, and
``packet_receiver`` checks and decodes the data-island packets. Everything so
far runs on ``window_clk``, the copy of the receive clock behind the line
window's root gate. While the pixel path is on that gate stays open, and while
it is off ``rx_line_window``, on the ungated ``clk``, stops it through most of
each active line, so a live input keeps its timing and packets (specification,
Receive line window). ``pixel_packer``, which packs the active pixels four to
a word, runs on ``pixel_clk``, the copy of the receive clock behind the pixel
gate. Inside the path, storage that loads rarely sits behind local
clock gates, and while the pixel path is off channels 1 and 2 are decoded only
outside video data (see `Clock gates`_).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``ch0_data``, ``ch1_data``, ``ch2_data`` [39:0]
     - in
     - ``clk`` pin
     - four characters per channel, first character in [9:0], valid from
       6.7 ns after a rising edge at the pin until the next one
   * - ``pixel_enable``
     - in
     - ``clk``
     - level, the pixel path runs (the synchronized enable of the pixel gate)
   * - ``window_clk``, ``window_edge``
     - in
     - ``clk``
     - the receive clock behind the window gate, and the gate's enable flop,
       high before each edge at which ``window_clk`` runs
   * - ``window_open``
     - out
     - ``clk``
     - enable of the window gate
   * - ``window_miss``
     - out
     - ``clk``
     - pulse per window miss
   * - ``scan_mode``
     - in
     - none
     - test enable of every local clock gate
   * - ``pix_valid``, ``pix_word`` [100:0], ``pix_ready``
     - out, out, in
     - ``pixel_clk``
     - pixel words toward ``rx_pixel_fifo``
   * - ``pixel_overflow``
     - out
     - ``pixel_clk``
     - pulse, a word was due while ``pix_ready`` was low
   * - ``frame_start``
     - out
     - ``clk``
     - pulse at the first active pixel of every frame
   * - ``cfg_valid``, ``cfg_word`` [44:0], ``cfg_ready``
     - out, out, in
     - ``clk``
     - configuration writes toward the configuration FIFO
   * - ``packet_error``
     - out
     - ``clk``
     - pulse per bad or dropped packet
   * - ``timing_load``, ``timing`` [51:0]
     - out
     - ``clk``
     - measured source timing, loaded once per frame
   * - ``source_present``
     - out
     - ``clk``
     - level, a measured source with recent DE

``hdmi_rx`` has one parameter, ``PRESENT_TIMEOUT_BITS`` (20). The top leaves it
at 20, and the unit testbench sets 10 to keep the run short.

Port registers
--------------

The PHY launches its characters against the clock at our pin, and the data
is valid from 6.7 ns after one rising edge at the pin until the next. A
rising-edge register sees its clock one insertion delay after the pin, when
the next word may already be there, so hold would fail by about that delay.
Each channel is therefore taken on the falling edge of ``clk`` by
``port_fall_ch0`` to ``port_fall_ch2`` and moved on the next rising edge to
``port_ch0`` to ``port_ch2``, with no logic between. The falling-edge register
takes the same word that a rising-edge register at the pin would, so the
cycle alignment of everything after it is unchanged. The falling-edge
registers have an asynchronous reset from ``rst_n``, which maps them to the
kit's ``dfrtn`` flop (scan twin ``sdfrtn``), and their clock pin takes
``clk`` without an inverter. They stand at the head of the receive domain's
scan chains.

Character decoding
------------------

Each ``tmds_decoder`` handles one channel in two register stages. Stage A
compares every character with the four control tokens, the sixteen TERC4 codes
and the channel's guard-band codes, and undoes the transition coding. Stage B
gives the character one of the kinds below. Every symbol is 15 bits,
``{kind[2:0], nibble[3:0], byte[7:0]}``. The byte is always the TMDS decode of
the character. The nibble is the TERC4 value, or ``{2'b00, C1, C0}`` for a
control token, so channel 0 carries ``{VSYNC, HSYNC}`` in nibble bits 1:0 in
both control and island periods.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Kind
     - Name
     - Character
   * - 0
     - error
     - none of the others, so not a valid TMDS data character
   * - 1
     - control
     - one of the four control tokens
   * - 2
     - video
     - a valid TMDS data character that is not a TERC4 code
   * - 3
     - TERC4
     - one of the sixteen TERC4 codes
   * - 4
     - video guard
     - the channel's video guard-band code, first or second after a control token
   * - 5
     - island guard
     - the channel's island guard-band code, first or second after a control token

The guard-band codes, written with bit 9 first, are 0b1011001100 on channels 0
and 2 and 0b0100110011 on channel 1 for video, and 0b0100110011 on channels 1
and 2 for data islands. Channel 0 carries its island guard band as TERC4 0xC to
0xF. Channel 1 uses one code for both guard bands, so its decoder reports every
channel 1 guard band as a video guard band.

A character is a valid TMDS data character when bit 8 is the choice that the
encoder makes for the decoded byte (XOR when the byte has fewer than four ones,
or four ones and bit 0 set) and, where the low eight bits hold four ones, bit 9
is the complement of bit 8. That leaves exactly the 460 characters that a DVI
encoder can send. All sixteen TERC4 codes and both guard-band codes are among
them, which is why the period decides how a TERC4 character is taken (see
`Periods, sync and DE`_).

Clock gates
-----------

Every gate is a ``clock_gate`` wrapper (``sky130_fd_sc_hd__sdlclkp_4``) on
``clk`` with its test enable on ``scan_mode``. A gate's enable is the
condition under which its registers load in that same clock, exactly what a
load enable on the flops would be. It is never a registered copy, which would
load one clock late.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Gate
     - Registers
     - Enable
   * - ``u_packets.u_gate_window``
     - island characters of the previous group (``prev_data``)
     - any island character in the current group
   * - ``u_packets.u_gate_chunk``
     - chunk register (``taken_ok``, ``taken_header``, ``taken_sub``)
     - framing active and a whole chunk present
   * - ``u_packets.u_gate_packet``
     - header, header and subpacket BCH state, checksum, header sum,
       ``format_bad``, payload
     - ``taken``, a chunk in the chunk register
   * - ``u_packets.u_gate_slots``
     - configuration write slots
     - a packet's writes are loaded or a write is accepted
   * - ``u_timing.u_gate_island``
     - island characters of timing stage 1
     - any island position in the group entering stage 1
   * - ``u_timing.u_gate_line``
     - h_total, h_active, active and total line counts
     - line start, line end, frame start or an HSYNC rise
   * - ``u_timing.u_gate_frame``
     - ``timing``
     - frame start
   * - ``u_timing.u_gate_pixels``
     - pixels of timing stages 1 and 2
     - ``pixel_enable``
   * - ``u_gate_decode``
     - TERC4 and data decoding of channels 1 and 2 (stage A matches and
       byte, stage B values), their deskew history and aligned values
     - ``decode_enable``, see below

In normal operation the packet gates open only inside data islands, the line
gate about four times a line, the frame gate once a frame, and the pixel and
decode gates stay open.

A gate must be open in every clock in which one of its registers loads. In
which other clocks it also opens is not specified, because an extra open
clock changes no output. It costs idle power only, which the idle check
measures on the netlist against the idle limit (specification, Power).

Decoding while the pixel path is off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In self-refresh, or while the input is not selected, ``pixel_enable`` is low
and the packer's clock is stopped. The pixels are then unused, and channel 0
carries every sync, so channels 1 and 2 need their decoded values only in
data islands. Their control-token and guard-band matching, lead flags and
kinds stay on ``clk``, because they find the preambles and guard bands and
feed the period vote, the deskew and the blanking error check. Only the
TERC4 and data decoding of the two channels and the values it produces run
on the gated clock.

``decode_enable`` is ``pixel_enable``, or a control token on channel 1 or 2 at
the port register in this clock, or no stop since the last control token. A
stop (``in_video``) is set when aligned DE is seen at timing stage 2 while no
control token has reached the port register for ``QUIET_GROUPS`` (12)
clocks, and cleared by the next control token. Stage 2 lags the port by
seven clocks, a channel can lead the deskew by seven characters, and a
control period is at least 12 characters, so the last control token before
a data island lies at most six clocks back. Twelve leave margin for a
deskew that has not yet caught up. After a stop every character of channels
1 and 2 up to the next control token lies in the video data of the period
that DE showed, because only a control or guard position, and so a control
token on channel 1 or 2, can end a period. Decoding is therefore off for the
active part of every line, less about 13 clocks, and on for all blanking, its
preambles, guard bands and islands.

The stop saves power and changes no output. A path that decodes in every
clock gives the same pixels, packets, timing and errors, so whether and when
a stop is set is not specified beyond the bounds above.

While stage A holds characters that were not decoded
(``stage_a_decoded`` low), stage B gives a character that is neither a
control token nor a guard band the kind video, and its values hold. The
groups that pass during a stop come out of the deskew with stale values,
which are video data positions where only the unused pixels differ.

When ``pixel_enable`` rises, decoding restarts at once, and the pixel
registers of video timing load from the next clock. The packer's clock starts
one or two clocks after the enable, depending on the gate in front of it,
while the pixels at stage 2 are fresh only from the third clock. A frame
start in the first two clocks after the enable is therefore kept from the
packer (``pixel_settle``), which starts at the next frame instead. Any other
frame start comes after a blanking period, in which decoding was on.

Channel deskew
--------------

The decoders also give a lead flag per character, set for a guard-band code that
follows a control token. The flags come from the port register through stage A
logic, two clocks ahead of the symbols. The first lead flag on any channel opens
a window of three clocks, and the first lead position of each channel within it
is taken (0 to 11 characters from the window start). One clock after the window
closes, the latest channel gets delay 0 and each other channel a delay equal to
its distance from it. The delays are loaded only when all three channels were
seen and no delay exceeds 7. Otherwise the previous delays are kept, so a
missing or corrupted guard band on one channel changes nothing.

The symbols pass through four history registers per channel, and each output
lane selects its character from the twelve characters of the three oldest
groups. With delay 0 a channel is eight characters behind its input. New delays
take effect in the clock after the window closes, which is two to four clocks
after the last lead flag of the window (two when that flag came in the
window's last clock, four when it came in its first). The eight characters
of history guarantee that, even at four clocks, every channel still has only
preamble characters ahead of its measured guard band. The period that was
measured therefore leaves the deskew whole, even the first one after reset or
after the skew has changed. Across the switch a channel may repeat or skip a
few control characters, which carry the same value in a preamble.

Of this timing only the range is required. The design loads the delays in
the clock after the window closes. A load one clock earlier, when all three
channels were seen in the window's first two clocks, still switches two or
three clocks after the last lead flag, as the design itself does for other
skews, and repeats or skips the same kind of characters. Which clock of the
range applies the delays is therefore not specified.

Periods, sync and DE
--------------------

``video_timing`` votes on each aligned character position. It is a control
position when two of the three channels show a control token, and a guard
position when two show a guard band. The guard type is taken from channel 2,
whose two guard codes differ, or from channel 0 when channel 2 shows no guard
band. Any other position is a data position of the period opened by the last
guard position, and no period is open after a control position.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Position
     - Result
   * - data in a video period
     - DE, the pixel is ``{ch2 byte, ch1 byte, ch0 byte}`` whatever the kinds
   * - data in an island period
     - island character for the packet receiver
   * - control, guard or data with no period open
     - blanking

A TERC4 character in a video period is therefore a pixel. Sync is taken from
channel 0 where it carries sync, which is at a control token, at an island
guard band and at a TERC4 character in an island period. Elsewhere (video
guard bands, video data, errors) HSYNC and VSYNC hold their last value.

Line and frame marks
^^^^^^^^^^^^^^^^^^^^

A line starts where DE rises and ends where it falls. The end of a line on the
last lane of a group looks at the first lane of the next group, which is the
group entering stage 1. Any change of VSYNC arms the frame start, and the next
line start is the frame start. Both VSYNC edges lie in vertical blanking, so the
sync polarity is never needed. After reset or a source time-out, sync edges
count only once a sync-carrying character has been seen, so the reset value of
the sync registers never makes an edge.

Timing measurement
------------------

The source is measured between consecutive frame starts. At every frame start
``timing`` is loaded with the figures of the frame that just ended, and
``timing_load`` pulses when that frame was complete and clean.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Measured as
   * - h_total
     - [13:0]
     - characters from the start of one active line to the start of the next,
       for the last two active lines of the frame
   * - h_active
     - [27:14]
     - DE characters of the last active line of the frame
   * - v_total
     - [39:28]
     - HSYNC rising edges between the two frame starts
   * - v_active
     - [51:40]
     - line starts between the two frame starts

We measure h_total between line starts rather than between HSYNC edges,
because DE is free of polarity and of the island characters that carry HSYNC.
Every line has one HSYNC rising edge whatever its polarity, so v_total counts
those. Counts saturate at their field's maximum.

A frame is complete when its start was seen after reset and no time-out came
before its end. It is clean when no error character was seen at a control,
guard or blanking position in it, because such an error can hide a sync edge.
Errors at video positions only spoil a pixel and errors at island positions
are handled by the packet checks, so they do not stop the load.

``source_present`` rises with the first ``timing_load`` after reset. It falls
at reset and when no DE has been seen for 2^20 clocks, that is, it is 1 while
the last DE was less than 2^20 clocks ago. The time-out also clears the frame
state, so a returning source is reported again only after one complete, clean
frame has been measured. ``frame_start`` pulses at every frame start, including
the first after reset.

Data-island packets
-------------------

``packet_receiver`` takes the island characters of stage 1. A packet is 32
characters. Channel 0 bit 2 carries the 32 header bits (HB0 to HB2 and their
BCH parity, bit 0 first), and channels 1 and 2 carry the four subpackets, bit
2i of subpacket k on channel 1 bit k and bit 2i+1 on channel 2 bit k of
character i. The first packet of an island starts on the first island
character with channel 0 bit 3 low that is not a guard band character (see
below). The kinds of its channels are not checked there. A character that
is not TERC4 on channel 0 has a nibble of 0, so it reads as bit 3 low. Bit 3
must be high on characters 1 to 31 of a packet. On the first character of a
later packet in the same island either value is accepted, because sources
differ there. Further packets follow every 32 characters up to the first
guard band character at a packet boundary.

Two kinds of island character are taken as guard band characters
(``island_guard`` from ``video_timing``), and no packet starts or continues
on them:

* a character with a guard band on one channel, which is a leading guard
  band character that lost the two-of-three vote (for example the second
  guard character with a TERC4 code on channel 1);
* a character that carries the island guard-band code 0b0100110011 on both
  channel 1 and channel 2. The decoders take a guard code as a guard band
  only right after a control token, so the trailing guard band reaches the
  packet receiver as two island characters of the kind video. That code is
  the only TMDS data character that decodes to 0x55, so ``video_timing``
  marks a character whose channels 1 and 2 both decode to 0x55 as a guard
  band character.

Any other character, whatever it carries on channels 1 and 2, starts or
continues a packet. For example, a packet whose first character carries
0x3FF on channel 1, or on channels 1 and 2, starts, whether it is the first
packet of its island or a later one, and is then dropped and counted as bad.
The next packet of the island still starts 32 characters later. A trailing
guard band whose first character is corrupted on channel 1 or 2 starts a
packet that the end of the island cuts, which counts one error.

A packet is realigned into eight chunks of four characters. Each chunk brings
four header bits and one byte of every subpacket (chunk c holds byte c), so the
BCH parities (generator 1 + x^6 + x^7 + x^8, the parity byte sent bit 0 first
after the data) and the checksum are formed chunk by chunk and compared, never
corrected. A packet is bad when any of these holds:

* a character is not TERC4 on all three channels, or has the wrong bit 3,
* the header parity or a subpacket parity does not match,
* it is an InfoFrame (HB0 bit 7 set) and HB0 to HB2 and PB0 to PB27 do not sum
  to 0 modulo 256,
* the island ends before its 32nd character,
* it is a configuration VSIF with n = 0 or n > 3.

A bad packet is dropped and gives one ``packet_error`` pulse. Packet types
other than the two below are ignored without a pulse when they are good.

AVI InfoFrame
^^^^^^^^^^^^^

HB0 = 0x82. The colour format is PB1 bits 6:5 (Y1:Y0), 0 RGB, 1 YCbCr 4:2:2
and 2 YCbCr 4:4:4. The value 3 is no HDMI 1.4 format and leaves the format as it
was. The format starts as RGB after reset, changes with each good AVI
InfoFrame, and is latched into the frame at the frame start, so a frame never
changes format part way.

Configuration VSIF
^^^^^^^^^^^^^^^^^^

The byte layout of a configuration VSIF is given in the interface document
(HDMI inputs, Configuration packets). A VSIF with other header bytes or
another identifier is not ours and is ignored. The identifier is compared in
one place, the ``is_config`` term of ``packet_receiver``. Unused payload bytes
are not checked. The n writes of a good configuration VSIF are loaded
together into three write slots, and leave one
per clock as ``cfg_word`` = ``{last, address[11:0], data[31:0]}`` with ``last``
on the final write. While ``cfg_ready`` is low the remaining writes wait. A new
configuration VSIF is taken when the slots are empty or their last write is
accepted in the same clock. Otherwise it is dropped whole and counted with a
``packet_error`` pulse, so the writes of one packet are never split.

Error pulses
^^^^^^^^^^^^

``packet_error`` and ``pixel_overflow`` each leave through a small pacer that
takes up to two events a clock, holds up to three and spaces its pulses at
least four clocks apart, so that ``pulse_sync`` sees every one. Verdicts are
at least eight clocks apart, but a cut packet is reported when its island
ends. A packet cut after its first character is reported in the clock of
the verdict of the packet before it, and one cut after two to five characters
a clock later. The pacer keeps both as pulses of their own. A burst of
dropped pixel words gives one pulse per four clocks and up to three after
it, which marks the overflow but does not count the words.

Pixel words
-----------

``pixel_packer`` samples the stage 2 outputs of ``video_timing`` (DE, line and
frame marks, pixels and frame format) on ``pixel_clk``, which has the phase of
``clk``. A line may start on any lane. The packer keeps the previous group and
forms each word from a window of eight pixels, starting at the lane where the
line began, so word n holds pixels 4n to 4n+3 in ``[95:0]``. Positions past the
end of the line are zero. A word is sent when its first pixel is active, one
clock after the group that holds that pixel. ``pix_word`` is ``{format, eol,
sol, sof, pixels}`` in the receive word format (see Widths and formats). When
``pix_ready`` is low at a clock with a word, the word is dropped and an
overflow event is raised.

Gated pixel clock
^^^^^^^^^^^^^^^^^

The packer must notice that its clock stopped, even for one cycle. It toggles a
run marker on every ``pixel_clk`` edge, and one flop on ``clk`` copies the marker
on every edge. Just before a ``pixel_clk`` edge the two differ when the previous
edge of ``clk`` also reached the packer, and are equal when it was missed. At
the first edge after a stop the packer sends nothing, withholds the word that
was waiting over the stop, and waits for the next frame start. The packer does
the same after reset. We wait for a frame start rather than for the next line
start, so every run of words after a restart begins with ``sof`` and the
source selection never sees lines of a frame whose start it has not seen.
Words sent before the clock stopped stay sent, so a line cut by the gate ends
without ``eol``.

Pipeline and latency
--------------------

Clocks are counted from the edge at which the port register takes a group of
the latest channel. An earlier channel adds its deskew delay in characters.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Stage
     - Clock
     - Holds
   * - falling-edge port register
     - -0.5
     - characters as received
   * - port register
     - 0
     - characters as received
   * - decoder stage A
     - 1
     - matches, decoded byte, validity, lead flags
   * - decoder stage B
     - 2
     - symbols
   * - deskew history 1 and 2
     - 3, 4
     - symbols
   * - deskew output
     - 5
     - aligned symbols
   * - timing stage 1
     - 6
     - period per position, island characters for the packet receiver
   * - timing stage 2
     - 7
     - DE, sol, eol, sof, pixels, frame format, sync levels
   * - timing stage 3
     - 8
     - ``frame_start``, ``timing_load``, ``timing``, ``source_present``
   * - packer previous group
     - 8
     - stage 2 outputs on ``pixel_clk``
   * - packer word
     - 9
     - ``pix_valid``, ``pix_word``

A packet passes a framing stage, a chunk register, a verdict register and the
write slots. ``cfg_valid`` rises three clocks after the packet's last character
left timing stage 1, or four when the packet started on lane 0. The longest
path is the deskew lead logic, from the port register through the guard and
control matches to the window registers.

Reset
-----

``rst_n`` clears the falling-edge port registers, the decoder kinds, deskew
delays and window, the period and sync state, all counters, the packet
framing and verdicts, the write slots, the colour format (RGB), the pacers,
the packer state and the decode stop. The rising-edge port registers and the
wide data registers (decoded bytes, history values, pixels, packet payload)
are not reset, and every kind that qualifies them is. Reset works with every
local gate closed, and decoding is on after release. After release the packer
waits for a frame start, ``source_present`` stays 0 until one complete frame
has been measured, and the first period after release sets the deskew.
The group that the rising-edge port registers pass on in the first clock
after release is not specified (zeros or the characters sampled while the
reset was asserted).

Decisions and limits
--------------------

* h_total is measured between line starts, not between HSYNC edges.
* Sync polarity is not detected, because nothing depends on it.
* A frame with an error character outside video and island data gives no
  ``timing_load``, and ``source_present`` needs one clean frame.
* Interlaced formats, deep colour and pixel repetition are not handled. A frame
  start follows any VSYNC change, so an interlaced source gives two frame starts
  a frame.
* The packer restarts at a frame start after its clock stopped.
* The deskew keeps its delays when a window does not see all three channels
  within seven characters.
* While decoding of channels 1 and 2 is stopped, an invalid character on
  them is taken as video. It could only matter at a position that the vote
  takes as blanking, which needs a deskew that is off.
* A frame start in the first two clocks after ``pixel_enable`` rises is not
  packed, and the packer starts one frame later.

Size
----

A trial synthesis of ``hdmi_rx`` alone at the slow corner (ss, 1.60 V,
100 C), without scan, gave 6,885 cells, 2,585 of them registers, and met the
14.9 ns receive clock with 3.4 ns to spare by the synthesis estimate of wires.
That figure rests on an estimate, not on a placed design.

In the synthesis of the whole block, ``u_rx0`` has 6,688 cells and 2,718
registers with the falling-edge port registers and the local clock gates,
against 6,529 and 2,590 before them. The 240 falling-edge registers of both
inputs map to ``sky130_fd_sc_hd__dfrtn_1`` with their clock pins on the
receive clock ports, and no clock inverter is added.

Unit testbench
--------------

``tests/unit/hdmi_rx_tb.sv`` (file list ``tests/unit/hdmi_rx_tb.f``, with the
kit's cell models for the clock gate, run from the repository root with
``hdmi_rx_tb`` as top and a default time scale of 1 ns) encodes a small TMDS
source: lines of 253 characters with 118 active pixels, so the line start
moves through all four lanes, eight lines a frame with four active, and 21
frames. Channel 1 starts five characters and channel 2 two characters late,
channel 1 moves four characters earlier at frame 3, and channel 0 falls seven
characters behind channel 1 at frame 13. The bench drives ``window_clk``
with ``clk`` and holds ``window_edge`` high, because lines of 118 pixels are
too short for the window to close.

The ports are driven as a PHY would: each word is valid from 6.7 ns after a
rising edge at the pin until the next rising edge, and random data fills the
rest. The pin clock runs 2 ns ahead of ``clk``, so a rising-edge port
register would take the random data. The bench checks after every edge that
the port registers hold the word that was valid before it.

The islands carry AVI InfoFrames, configuration VSIFs, null packets, a header
and a subpacket BCH error, a bad checksum, n = 0, a VSIF with another
identifier, two packets in one island with bit 3 high on the second, a packet
cut short, a configuration packet as the first island after the long gap, two
islands back to back (four control characters and a preamble apart), and an
island after the shortest control period behind a video period. The bench
holds ``cfg_ready`` low so that a second configuration packet is dropped,
stalls ``pix_ready`` for three words, stops ``pixel_clk`` for 20 clocks
mid-line, resets the path mid-line, stops the video for 1,400 clocks past the
time-out, and sends an invalid character once in blanking and once as a
pixel.

``pixel_enable`` is low from the end of frame 11 to the middle of an active
line of frame 17, which it enters while decoding is stopped, and from the end
of frame 18 to one clock before the frame start of frame 19, so that the
packer's second edge meets that frame start. In frame 14 the path is reset in
the middle of an active line with the decode and packet gates closed.
Configuration packets, AVI InfoFrames and a bad packet travel while the pixel
path is off, and the timing must load as usual.

It checks every pixel word against a model (none from frames 12 to 17 and 19),
every configuration write, the timing at every load, the spacing of the error
and overflow pulses, that decoding never stops while ``pixel_enable`` is high
and stops for at least 300 clocks in all, and the totals (1,680 words, 17
writes, 7 packet errors, 3 overflow pulses, 16 timing loads, 21 frame starts,
one fall of ``source_present`` without reset).

It passes on the simulator and in Verilator, and ``make bench-unit`` builds and
runs it as the top-level testbench is built. Each of these faults, seeded in a
copy of the RTL, made it fail: a rising-edge port register, no hold on the
frame start after the enable, the packet gate enabled from a registered
``taken``, a stop threshold of 0 or 4 clocks, decoding that ignores
``pixel_enable``, the line gate without HSYNC rises, the island gate enabled
one clock late, the window gate on lane 0 only, and the slot gate without
accepted writes. Gates opened more often than needed (the chunk gate on
``active`` alone, the pixel gate always on) and a threshold of 5 or 6 clocks
pass, as they should, since they change no output.
