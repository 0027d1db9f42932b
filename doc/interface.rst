=========================
Kalij-Bridge interface
=========================

This document gives what is seen at the ports and in the registers of
``kalij_bridge``, fully enough to verify the block from it. The units behind
the ports are described in the specification (Kalij-Bridge specification).

Ports
=====

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output loads
20 fF. Port registers sit beside their pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 30 32

   * - Port
     - Dir
     - Clock
     - Timing
     - Reset value and notes
   * - ``core_clk``
     - in
     - 
     - 10.0 ns
     - south edge, centre
   * - ``core_rst_n``
     - in
     - async
     - asserted at least 4 cycles of the slowest clock
     - active low
   * - ``rx0_clk``, ``rx1_clk``
     - in
     - 
     - 14.8976 ns or slower
     - HDMI 0 west, HDMI 1 south (west half)
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - in
     - async
     - as ``core_rst_n``
     - 
   * - ``hdmi0_ch{0,1,2}_data[39:0]``
     - in
     - ``rx0_clk``
     - valid from 0 to 6.7 ns after the clock edge, captured at the next edge
     - four characters, first in bits [9:0], bit 0 of a character first on
       the wire
   * - ``hdmi1_ch{0,1,2}_data[39:0]``
     - in
     - ``rx1_clk``
     - as HDMI 0
     - 
   * - ``link_clk``
     - in
     - 
     - 14.8148 ns
     - east edge
   * - ``link_rst_n``
     - in
     - async
     - as ``core_rst_n``
     - 
   * - ``edp_lane{0,1,2,3}_data[39:0]``
     - out
     - ``link_clk``
     - 5.9 ns output delay
     - four 10-bit symbols, symbol 0 (first sent) in bits [9:0]; 0 in reset
   * - ``edp_tx_enable``
     - out
     - ``link_clk``
     - 5.9 ns output delay
     - 1 while the main link is on; 0 in reset
   * - ``sb_valid``, ``sb_write``, ``sb_addr[11:0]``, ``sb_wdata[31:0]``
     - in
     - ``core_clk``
     - 5.0 ns input delay
     - north edge
   * - ``sb_ready``
     - out
     - ``core_clk``
     - 5.0 ns output delay
     - 0 in reset
   * - ``sb_rvalid``, ``sb_rdata[31:0]``
     - out
     - ``core_clk``
     - 5.0 ns output delay
     - 0 in reset
   * - ``sb_irq``
     - out
     - ``core_clk``
     - 5.0 ns output delay
     - 0 in reset, level
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - 
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - chain clock
     - 40 ns shift, 10 ns on each side
     - chains 1:0 ``rx0_clk``, 3:2 ``rx1_clk``, 5:4 ``link_clk``, 15:6
       ``core_clk``. ``scan_in`` is held 0 in functional mode.

The HDMI and sideband budgets count from the mean clock arrival at the port
registers of their domain. The eDP budget counts from the mean arrival at the
lane output registers.

HDMI inputs
===========

Each input carries an HDMI 1.4 stream as TMDS characters: control periods,
video data periods with their preamble and leading guard band, and data
island periods with preamble, leading and trailing guard bands and 32-character
packets. The block decodes TMDS, TERC4 and guard bands, deskews the channels
by up to seven characters, and measures the source's line and frame.

The PHY's words need not line up with the video. The first character of a
line can be any of the four characters of a word, and a stream is received
the same at each of the four positions.

Pixels
------

.. list-table::
   :header-rows: 1

   * - Colour format (AVI Y1:Y0)
     - Channel 2
     - Channel 1
     - Channel 0
   * - RGB (0)
     - R[7:0]
     - G[7:0]
     - B[7:0]
   * - YCbCr 4:4:4 (2)
     - Cr[7:0]
     - Y[7:0]
     - Cb[7:0]
   * - YCbCr 4:2:2, 12 bits (1)
     - C[11:4]
     - Y[11:4]
     - C[3:0] in bits 7:4, Y[3:0] in bits 3:0

In 4:2:2, C is Cb on even pixels and Cr on odd pixels, counting from 0 at the
first active pixel of a line. The colour format is RGB after reset and
follows the last valid AVI InfoFrame (HB0 0x82, Y1:Y0 in PB1 bits 6:5). A
change takes effect at the next frame start. The active width must be a
multiple of four pixels for a picture without a padded edge, and the active
size must equal the panel's for the input to be switched to.

Configuration packets
---------------------

Configuration writes arrive in vendor-specific InfoFrames on either input.

.. list-table::
   :header-rows: 1

   * - Byte
     - Value
   * - HB0, HB1, HB2
     - 0x81, 0x01, 0x1B
   * - PB0
     - checksum: HB0 to HB2 and PB0 to PB27 sum to 0 modulo 256
   * - PB1, PB2, PB3
     - identifier 0x42, 0x4A, 0x4B
   * - PB4
     - number of writes n, 1 to 3
   * - PB5 + 6k to PB10 + 6k
     - write k: address[7:0], address[11:8] in bits 3:0, data[7:0],
       data[15:8], data[23:16], data[31:24]
   * - others
     - 0

A packet is applied only when its header passes BCH(32,24), all four
subpackets pass BCH(64,56) and the checksum is right. A packet that fails any
of these, or has n outside 1 to 3, is dropped whole and counted in
``PACKET_ERRORS``. A valid packet is also dropped whole and counted when the
input's earlier writes are held back (see Configuration commit) and the
receive path has no room left for it. A packet with another identifier or
type is ignored. Each
packet counts as one commit of its input's writes (see Configuration
commit). The identifier is the project's own value and is not a registered
IEEE OUI. The chip team must replace it with an OUI that it owns.

eDP lanes
=========

Each lane carries four 8b/10b symbols per ``link_clk``, symbol 0 first. A
10-bit symbol is ``{j,h,g,f,i,e,d,c,b,a}`` in bits [9:0], so bit 0 is the
first bit on the wire. The running disparity of each lane starts negative
after reset and chains from symbol 0 to symbol 3 and from one clock to the
next, also across a time with the link off.

Control symbols
---------------

.. list-table::
   :header-rows: 1

   * - Name
     - Code
     - Use
   * - BS
     - K28.5
     - blanking start
   * - SR
     - K28.0
     - replaces every 512th BS, resets the scramblers
   * - BE
     - K27.7
     - blanking end, before the first pixel of a line
   * - FS
     - K30.7
     - fill start
   * - FE
     - K23.7
     - fill end
   * - SS
     - K28.2
     - secondary data start
   * - SE
     - K29.7
     - secondary data end

All four lanes send a control symbol at the same symbol position.
No K28 code is ever sent at symbol 3 of a clock (BS and SR are at symbol 0,
the two SS at symbols 0 and 1, and the K28.5 of TPS2 at symbols 0 and 2), so
how symbol 3 would encode one is free.

Scrambling
----------

Every lane scrambles its data symbols with the same 16-bit LFSR,
x^16 + x^5 + x^4 + x^3 + 1. For each data bit i from 0 to 7 the output bit is
``d[i] ^ lfsr[15]``, after which the register shifts left by one and, when
the bit that left was 1, is XORed with 0x0039. The register advances eight
steps on every symbol, data or control, except SR. It is set to 0xFFFF after
reset and after every SR, so the symbol after an SR uses 0xFFFF. Control
symbols are sent unscrambled. In TPS1 and TPS2 nothing is scrambled and the
register stays at 0xFFFF.

Link modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``edp_tx_enable``
     - Lanes
   * - off
     - 0
     - all zero
   * - TPS1
     - 1
     - D10.2 on every symbol
   * - TPS2
     - 1
     - K28.5, D11.6, K28.5, D11.6, then D10.2 six times, repeated every ten
       symbols
   * - idle
     - 1
     - every 2,048 clocks: BS, VB-ID 0x19, Mvid 0x00, Maud 0x00 at symbols
       0 to 3 of one clock, then scrambled 0x00 data
   * - video
     - 1
     - the stream below

The sequencer moves through these modes as the specification describes. A
new mode starts at a clock boundary.

Video stream
------------

The panel's line is made of an active part and a blanking part, both on all
four lanes at once. Pixel 4m + k of a line goes to lane k as three data
symbols R, G, B, so every word of four pixels adds three symbols to each
lane and the lanes stay symbol-aligned.

An active line begins with BE at symbol 3 of a clock. The pixels follow in
transfer units of 64 symbols (16 clocks) per lane. A transfer unit starts with
its data symbols, three for each word that the transmitter holds at the unit's
first clock, and ends with fill. One symbol of fill is FE, and more is FS,
scrambled 0x00 data and FE. The last transfer unit of the line ends after its
last pixel symbol with fill up to the end of that clock, and the next clock
starts with the blanking sequence. At 268.5 Mpixel/s a transfer unit carries
about 48 data symbols.

Every line, active or blank, has one blanking sequence, which starts at
symbol 0 of a clock: BS (or SR), VB-ID, Mvid[7:0], Maud[7:0]. For an active
line it follows the pixels, and for a vertical-blank line it starts the
line. Scrambled 0x00 data fills the rest of the blanking until the BE of
the next active line.

.. list-table::
   :header-rows: 1

   * - VB-ID bit
     - Meaning
   * - 0
     - vertical blanking: 1 in the sequence after the last active line and
       in every vertical-blank line; the transmitter finds the last active
       line by counting lines against the MSA's Vheight, so MSA_SIZE must
       match PANEL_V
   * - 1, 2
     - field and interlace, 0
   * - 3
     - no video stream: 0 in video, 1 in idle
   * - 4
     - audio mute, 1
   * - 5 to 7
     - 0

In the first vertical-blank line the blanking sequence is followed, at the
next clock boundary, by the main stream attributes: on every lane SS, SS,
nine data symbols, SE (three clocks).

.. list-table::
   :header-rows: 1

   * - Lane
     - Nine data symbols after SS, SS
   * - 0
     - Mvid[23:16], Mvid[15:8], Mvid[7:0], Htotal[15:8], Htotal[7:0],
       Vtotal[15:8], Vtotal[7:0], {HSP, HSW[14:8]}, HSW[7:0]
   * - 1
     - Mvid[23:16], Mvid[15:8], Mvid[7:0], Hstart[15:8], Hstart[7:0],
       Vstart[15:8], Vstart[7:0], {VSP, VSW[14:8]}, VSW[7:0]
   * - 2
     - Mvid[23:16], Mvid[15:8], Mvid[7:0], Hwidth[15:8], Hwidth[7:0],
       Vheight[15:8], Vheight[7:0], 0x00, 0x00
   * - 3
     - Mvid[23:16], Mvid[15:8], Mvid[7:0], Nvid[23:16], Nvid[15:8],
       Nvid[7:0], MISC0, MISC1, 0x00

Self-refresh entry
------------------

When the sequencer asks for self-refresh, the transmitter sends a VSC
secondary data packet in the next vertical-blank line, after the main
stream attributes if that line has them, at the next clock boundary. On
every lane: SS, SS, then the header byte HB(k) and its parity byte on lane
k, then sixteen data bytes DB0 to DB15 with DB(4j + k) on lane k, each group
of four data bytes on a lane followed by its parity byte, then SE. The header
is HB0 0x00, HB1 0x07, HB2 0x02, HB3 0x08. DB0 is 0x01 (self-refresh active
with the main link turned off after this frame) and the other data bytes are
0x00. The parity bytes use the packet ECC that the transmitter section of the
specification defines. After the packet the lanes carry scrambled 0x00 until
the sequencer's mode off arrives, which turns the link off at once. If the
mode has not arrived when the next line would start, the link goes off
then.

Sideband
========

The sideband is a register port on ``core_clk``. A request is transferred at
a rising edge where ``sb_valid`` and ``sb_ready`` are both 1. The requester
holds ``sb_write``, ``sb_addr`` and ``sb_wdata`` stable while ``sb_valid`` is
1 and ``sb_ready`` is 0. Writes have no response. Each read returns exactly
one response, in order, with ``sb_rvalid`` high for one cycle and the data on
``sb_rdata``, three cycles after the edge that transferred the read
(``sb_rdata`` is 0 when ``sb_rvalid`` is 0). ``sb_ready`` is 0 in reset and
rises at the third rising edge of ``core_clk`` after ``core_rst_n`` goes high,
because the reset passes a two-flop synchronizer first. A request presented
from the release on is transferred at the first edge after that.

Reads and immediate writes go on while a sideband commit is pending. A write
to a shadowed register or a commit transferred then is held. ``sb_ready``
falls at the next edge, and the request transferred at that edge is still
accepted, as it sees ``sb_ready`` high. A read accepted then is answered in
three cycles as usual, and a write waits behind the held one. ``sb_ready``
stays low until the copy at vertical blank has ended and the held writes have
been taken, one or two cycles after the copy. Writes keep their order.

``sb_irq`` is 1 while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both
set.

Addresses are register numbers. A read of an unused address returns 0, and a
write to one is ignored.

Registers
=========

Immediate registers take effect in the cycle after the write. Shadowed
registers are written into the writer's pending set and take effect at the
vertical-blank start after the writer's commit. A read of a shadowed register
returns the active value. The pixel pipe settings (``MATRIX0`` to
``MATRIX5`` and ``PIPE``) then reach the pipe at the next source frame that
starts after the copy has ended, so every frame on the link is made with one
whole set.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 36 30

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - identification
     - 0x4B42_0001
   * - 0x001
     - CONTROL
     - RW, immediate
     - [0] self-refresh request: 1 holds the panel in self-refresh, 0 lets
       it resume. The link resumes only once the lock loop has locked on
       the input shown since its latest restart (Nominal line length). After
       a failed switch the panel stays in self-refresh until the next
       switch, or until this bit has been 1 and returns to 0. A switch
       started in self-refresh while a return waited for lock is the
       exception, and the panel then resumes on the input shown once the
       loop locks. A return asked for again (1 then 0) after the switch has
       left self-refresh is not kept, and a failure of that switch holds
       the panel.
     - 0
   * - 0x002
     - SWITCH
     - WO, immediate; reads 0
     - [0] target input; every write starts a switch to it
     - 
   * - 0x003
     - STATUS
     - RO
     - [2:0] sequencer state, [3] input shown (the input whose pixels the link sent last, so after a
       failed switch still the earlier input), [4] locked, [5] input
       0 present, [6] input 1 present, [7] link streaming video (link mode
       4 or 5), [8] source
       time-out, [9] lock time-out, [10] unsupported source, [11] link
       trained since the last link reset
     - 0
   * - 0x004
     - IRQ_STATUS
     - RW1C
     - [0] switch done, [1] source time-out, [2] lock time-out, [3]
       unsupported source, [4] link reset seen, [5] resume done, [6] FIFO
       overflow (receive or alignment), [7] FIFO underflow. Bits 6 and 7
       are set only while the link streams video. Switch done is set when
       video resumes after a switch, and also when a switch completes into
       self-refresh. Source time-out comes two to three panel frames after
       the switch reached source change, when the target has not yet been
       measured and shown a frame start. Lock time-out comes at the
       ``LOCK`` time-out's panel frame start in phase lock.
     - 0
   * - 0x005
     - IRQ_ENABLE
     - RW, immediate
     - same bits as IRQ_STATUS
     - 0
   * - 0x006
     - PACKET_ERRORS
     - RO, saturating
     - [7:0] input 0 dropped packets, [15:8] input 1 dropped packets,
       [23:16] FIFO overflows (receive and alignment), [31:24] FIFO
       underflows, both counted only while the link streams video
     - 0
   * - 0x007
     - PHASE_ERROR
     - RO
     - [23:0] last phase error sampled, in slots, signed; it comes from
       the selected input (the target during a switch) and holds the
       earlier input's last sample until the new input's first one. A
       restart of the lock loop does not clear it.
     - 0
   * - 0x008, 0x00A
     - SOURCE0_H, SOURCE1_H
     - RO
     - [13:0] h_total, [29:16] h_active, in pixels
     - 0
   * - 0x009, 0x00B
     - SOURCE0_V, SOURCE1_V
     - RO
     - [11:0] v_total, [27:16] v_active, in lines
     - 0
   * - 0x00C, 0x00D
     - SOURCE0_PERIOD, SOURCE1_PERIOD
     - RO
     - [23:0] source frame period in core cycles, saturating
     - 0
   * - 0x00E
     - LINE_LENGTH
     - RO
     - current trimmed panel line length, Q16.16 core cycles
     - 0x03F5_090F
   * - 0x00F
     - COMMIT
     - WO; read: [0] sideband commit pending
     - [0] commit the sideband's pending changes. A commit with no changes
       is ignored and reads back 0.
     - 0
   * - 0x010
     - PANEL_H
     - RW, shadowed
     - [11:0] active slots, [27:16] total slots (a slot is four pixels)
     - 0x02A8_0280
   * - 0x011
     - PANEL_V
     - RW, shadowed
     - [11:0] active lines, [27:16] total lines
     - 0x066E_0640
   * - 0x012
     - LINE_LENGTH_NOMINAL
     - RW, shadowed
     - nominal panel line length, Q16.16 core cycles. Every committed
       write restarts the lock loop in the cycle after the copy loads it,
       also when the value is unchanged (see Nominal line length).
     - 0x03F5_090F
   * - 0x013
     - SETPOINT
     - RW, shadowed
     - [23:0] slots by which the panel frame start follows the source frame
       start when locked
     - 0x0000_0440
   * - 0x014
     - LOCK
     - RW, shadowed
     - [3:0] proportional shift, [7:4] integral shift, [15:8] lock time-out
       in panel frames (0 means 256), [23:16] frames within one line for
       lock (0 counts as 1)
     - 0x0004_4056
   * - 0x015
     - TRIM_RANGE
     - RW, shadowed
     - [15:0] narrow range, [31:16] wide range, in units of 256 line-length
       LSBs
     - 0x1443_0103
   * - 0x016
     - LINK_TRAIN
     - RW, shadowed
     - [15:0] TPS1 time, [31:16] TPS2 time, in core cycles, each at least 8
     - 0x03E8_03E8
   * - 0x017
     - WINDOW
     - RO; [17:16] RW1C
     - [7:0] input 0 line-window misses, [15:8] input 1 line-window
       misses, both saturating at 255 and cleared only by a core reset;
       [16] input 0 miss seen, [17] input 1 miss seen, sticky, cleared by a
       sideband write of 1 (a packet write does not clear them, and a miss
       in the same cycle as the clear wins). A miss is a line that the
       window closed whose active width or following line length differed
       from the last measured ones (specification, Receive line window).
     - 0
   * - 0x020 to 0x023
     - MATRIX0 to MATRIX3
     - RW, shadowed
     - [13:0] and [29:16]: C00, C01 / C02, C10 / C11, C12 / C20, C21;
       signed Q3.10
     - 0x04A8_072C, 0x3DDE_0000, 0x3F26_04A8, 0x04A8_0000: BT.709 limited
       range to full-range RGB (specification, Pixel pipe)
   * - 0x024
     - MATRIX4
     - RW, shadowed
     - [13:0] C22, [29:16] offset R, signed
     - 0x307E_0873
   * - 0x025
     - MATRIX5
     - RW, shadowed
     - [13:0] offset G, [29:16] offset B, signed
     - 0x2DF0_04CE
   * - 0x026
     - PIPE
     - RW, shadowed
     - [0] dither enable
     - 1
   * - 0x030
     - MSA_H
     - RW, shadowed
     - [15:0] Htotal, [31:16] Hstart, in pixels
     - 0x0070_0AA0
   * - 0x031
     - MSA_V
     - RW, shadowed
     - [15:0] Vtotal, [31:16] Vstart, in lines
     - 0x002B_066E
   * - 0x032
     - MSA_SYNC
     - RW, shadowed
     - [14:0] HSW, [15] HSP, [30:16] VSW, [31] VSP
     - 0x8006_0020
   * - 0x033
     - MSA_SIZE
     - RW, shadowed
     - [15:0] Hwidth, [31:16] Vheight
     - 0x0640_0A00
   * - 0x034
     - MSA_MVID
     - RW, shadowed
     - [23:0] Mvid
     - 0x0000_7F4A
   * - 0x035
     - MSA_NVID
     - RW, shadowed
     - [23:0] Nvid
     - 0x0000_8000
   * - 0x036
     - MSA_MISC
     - RW, shadowed
     - [7:0] MISC0, [15:8] MISC1
     - 0x0000_0020

The reset values describe a 2560x1600 panel at 60 Hz with reduced blanking
(2,720 by 1,646 total, 268.5 Mpixel/s) and a set point of 1.6 lines, half of
the alignment FIFO.

Configuration commit
====================

Three writers change shadowed registers: the sideband, packets from input 0
and packets from input 1. Each writer has its own pending set, so one
writer's partial change is never applied by another writer's commit. The
sideband keeps a pending copy of every shadowed register with a changed
flag. A packet input keeps a list of its last three shadowed writes, which
holds a whole packet.

A commit (a sideband write of 1 to ``COMMIT`` bit 0, or the last write of a
valid packet) marks that writer's pending changes for the next vertical-blank
start. While the link sends no video (link off, training or idle), nothing on
the panel can tear, so the copy starts in the cycle after the commit instead.
A commit with no changes is ignored. From the vertical-blank start a
copy of 27 cycles applies the committed writers' changes to the active set, at
most one register a cycle, in commit order, so a later commit overwrites an
earlier one. A read answered during those cycles may return the old or the new
value. From its commit until the copy ends, a writer's later writes to
shadowed registers and its commits wait. The sideband holds them as Sideband
describes, and packets wait in their FIFO. Writes to immediate registers pass.

A reset of a receive path clears that input's packet writes that were not
yet committed, so a later packet never applies them. A packet's writes to
immediate registers that were already made stay, and a committed packet is
applied at the copy.

Nominal line length
===================

The lock loop trims the panel line length around ``LINE_LENGTH_NOMINAL``. A
committed write of it, from the sideband or from a packet, restarts the loop
in the cycle after the copy step that loads it, so a new panel takes effect
without a switch. Every committed write counts, also one of the value
already held. A commit that carries only other registers does not restart
the loop, and neither does a write that is never committed.

The panel's total line count follows ``PANEL_V``, except that a switch
loads the total measured on its target. That measured total holds until the
next committed write of ``LINE_LENGTH_NOMINAL``, and from then on the panel
follows ``PANEL_V`` again. A new panel is therefore committed with its
``PANEL_V`` and its nominal length together, and a ``PANEL_V`` committed
alone after a switch takes effect at the next committed nominal length.

From the cycle after the restart the registers read as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Reads
   * - ``LINE_LENGTH``
     - the new nominal length until the next phase error sample
   * - ``STATUS`` [4] (locked)
     - 0, and 1 again once ``LOCK`` [23:16] samples in a row have fallen
       within a line of the set point
   * - ``PHASE_ERROR``
     - the last sample taken before the restart, until the next sample
   * - ``STATUS`` [2:0] and the other sequencer bits, ``IRQ_STATUS``
     - unchanged, except that a restart in link resume returns the state to
       self-refresh. The restart starts no switch and raises no event.

Software therefore does not write ``SWITCH`` after changing the nominal
length, and should expect ``STATUS`` bit 4 to stay 0 for at least ``LOCK``
[23:16] source frames. With the link off, in training or idle, the copy and
the restart follow the commit within 56 cycles. A panel programmed
after a core reset therefore reaches the loop whether its commit comes
before the switch out of reset reaches phase lock or during phase lock.

A switch restarts the loop too. When the two restarts fall in one cycle they
give one restart, on the new nominal length. A nominal length committed
later in the switch, in source change or phase lock, restarts the loop
again. The switch goes on and its lock time-out keeps counting, so the panel
settings should be committed before or together with the write to
``SWITCH``.

In self-refresh the loop has its wide range and restarts at once. A return
from self-refresh (``CONTROL`` bit 0 back to 0) waits until the loop has
locked on the input shown after its latest restart, whatever the order of
the commit and the ``CONTROL`` write, as a switch's phase lock does. Link
resume (``STATUS`` state 5) starts 64 core cycles after the latest of the
``CONTROL`` write taking effect, the entry to self-refresh and ``STATUS``
bit 4 rising, and video
resumes at a panel frame start once the pipe has written a new source frame
start. A restart that reaches the loop during link resume takes the link off
again, and the return starts over once the loop has locked. This also
holds for a nominal length committed in link resume just before the panel
frame start that would end it, because link resume ends only at a frame
start with no such commit waiting for its copy or being copied. A copy of
other registers running or waiting at that frame start delays video to the
next panel frame start, and never longer, so configuration packets that a
source sends in every frame do not keep the link from resuming. A commit
transferred in the cycle of that frame start is copied at the next vertical
blank, as while the link streams. ``CONTROL`` reads back the written value
meanwhile.

A source that never locks at the new length keeps the panel in self-refresh
with the link off until it does, or until a switch locks on its target,
with no time-out and no interrupt (Self-refresh sequencer, Returns from
self-refresh). Software that sees ``STATUS`` bit 4 stay 0 should therefore
correct the nominal length or switch. The same holds after a far nominal
length committed while the link streamed video: the return waits until the
loop has locked in the wide range.

While the link streams video the copy comes at the next vertical-blank
start, and the panel takes the new length at once. The restart also returns
the narrow window to the nominal length, so the loop can then trim only by
``TRIM_RANGE`` [15:0] around the new value instead of around the length it
had locked at. A source further off than that is not locked again until the
next switch or self-refresh, and its phase drifts toward a FIFO overflow or
underflow meanwhile. This holds for a rewrite of the value already held as
well. Software should therefore change ``LINE_LENGTH_NOMINAL`` only in
self-refresh or together with a switch, and leave it out of commits made
while the link streams video.

While the link streams video the panel may read at most one word per link
clock, so the line length must stay at or above ``h_total_slots`` x 100 /
67.5 core cycles over the whole narrow window (1,007.4 cycles for
2560x1600). A faster panel fills the link FIFO, whose dropped words are not
counted, and the lanes carry short lines.

Where requests meet
===================

The run beside each case drives the meeting in one cycle and checks the
outcome. A unit run is named by its testbench and run, and a top-level run
by its test name, as the testbench document lists them (Top-level
testbench, sections Runs and Unit testbenches).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Run
   * - Sideband and packet writes to one shadowed register in one cycle
     - Both land in their writers' pending sets. At the copy, the change
       committed later wins. Commits in the same cycle: input 1 wins over
       input 0, which wins over the sideband.
     - ``ctrl_config_tb`` ``meet_shadowed_writes``
   * - Sideband and packet writes to one immediate register in one cycle
     - The sideband write wins, then input 1, then input 0. The other
       writes are lost.
     - ``ctrl_config_tb`` ``meet_immediate_writes``
   * - A commit in the cycle of the vertical-blank start, or during the copy
       by a writer not in it
     - The commit is applied at the next vertical-blank start.
     - ``ctrl_config_tb`` ``meet_commit_vblank``
   * - A read of a shadowed register during the copy
     - It returns the value from before or after the copy.
     - ``ctrl_config_tb`` ``meet_read_copy``
   * - A receive reset in the middle of a configuration packet
     - The packet's writes to shadowed registers are dropped, and its
       writes to immediate registers that were already made stay.
     - ``ctrl_config_tb`` ``meet_receive_reset``
   * - A sideband write of 1 to an ``IRQ_STATUS`` bit in the cycle its
       event fires
     - The bit stays set.
     - ``ctrl_config_tb`` ``meet_irq_clear``
   * - A sideband read and a write to one register in one cycle
     - They are one port, so they cannot meet. A read after a write returns
       the new value for an immediate register and the active value for a
       shadowed one.
     - ``ctrl_config_tb`` ``meet_read_after_write``
   * - A FIFO read and write of one word in one cycle
     - Cannot happen. A word becomes readable in the alignment FIFO two
       cycles after it is presented at the write side, the cycle after the
       macro's write edge. An earlier read is an underflow.
     - ``core_fifo_tb`` ``meet_fifo_word``
   * - A switch request during a switch
     - In source change or phase lock it restarts source change with the
       new target. In self-refresh entry and link resume it is held and
       taken when the sequencer next reaches self-refresh or normal. The
       sequencer acts on a switch request in the cycle after it arrives, so
       one in the last cycle of a state is handled as in the state that
       follows (one in the last cycle of phase lock is held, as in link
       resume). ``CONTROL`` bit 0 is a level and acts in its own cycle.
     - ``ctrl_sequencer_tb`` ``meet_switch_lock_start``,
       ``meet_switch_lock_end``, ``meet_switch_resume_end`` and
       ``meet_switch_entry_end``
   * - A self-refresh request while a switch is in progress
     - Before link resume, the switch completes to self-refresh, which
       holds. Link resume does not look at ``CONTROL`` bit 0. It ends in
       normal with switch done, and a request still at 1 then starts
       self-refresh entry at once, so the link sends video from that panel
       frame start until the self-refresh SDP in the next vertical blank.
       Self-refresh then holds. A bit set and cleared again within link
       resume is not seen.
     - ``ctrl_sequencer_tb`` ``meet_psr_lock_end`` and ``meet_psr_resume``
   * - A restart of the lock loop and a ``CONTROL`` write of 0 in self-refresh,
       in either order
     - The link resumes only once the loop has locked after the restart. A
       restart up to 64 cycles after the write comes while the link is still
       off, and a later one in link resume takes the link off again.
     - ``ctrl_sequencer_tb`` ``return_restart_late`` and
       ``return_restart_in_resume``
   * - A switch's restart of the lock loop and the restart of a committed
       ``LINE_LENGTH_NOMINAL`` in one cycle
     - One restart, on the new nominal length.
     - ``nominal_switch`` (``make bench-extra``, with the restart probe)
   * - An access in the first cycle after a reset ends
     - Sideband: accepted in the first cycle that shows ``sb_ready`` high,
       which rises at the third rising edge of ``core_clk`` after
       ``core_rst_n`` goes high. HDMI: characters are decoded
       from the first cycle; pixels pass from the next complete frame. eDP:
       ``edp_tx_enable`` stays 0 until the sequencer's mode reaches the
       transmitter (within one panel frame), then link training starts.
     - ``ctrl_config_tb`` ``meet_reset_access``; ``reset_core`` (sideband
       and eDP) and ``reset_rx`` (HDMI)
