==========================
Kalij-Bridge specification
==========================

Kalij-Bridge is the digital core of a dual-input HDMI-to-eDP bridge for
hybrid-graphics laptops. Two HDMI 1.4 inputs are decoded and measured, each on
its own receive clock. The selected input passes through a pixel pipe into an
alignment FIFO of twelve SRAMs, a panel timing generator reads the FIFO at the
panel's pace, and an eDP transmitter sends the pixels to the panel on four HBR
lanes. A vertical phase-lock loop trims the panel line length until the
selected source starts its frames a fixed distance ahead of the panel. While
the source is switched, a sequencer holds the panel in self-refresh, so the
picture never tears or blanks.

The block is one flat level, ``kalij_bridge``, built on sky130hd with
``sky130_fd_sc_hd`` cells and twelve ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The HDMI and eDP PHYs and the PLL are outside it. The ports and the
register map are specified in the interface document (Kalij-Bridge
interface), and what the chip must provide is in the integration notes
(Kalij-Bridge integration notes).

Normal operation
================

We follow a 2560x1600 source at 60 Hz with reduced blanking, the panel that
the reset values of the registers describe. A frame is 2,720 by 1,646 pixels
at 268.5 Mpixel/s, or 59.97 frames a second.

HDMI sends one 10-bit character per pixel on each of its three channels. The
PHY hands over four characters per channel on every receive clock, so the
receive clock runs at 268.5 / 4 = 67.125 MHz. The receive path decodes the
characters, lines the channels up, measures the source's line and frame, and
packs the active pixels four to a word. A 2,560-pixel line is 640 words, one
per receive clock. It also checks the data-island packets, which carry the
colour format and configuration writes.

The words cross to ``core_clk`` in a receive FIFO of eight words. The pixel
pipe takes a word every core cycle, half again as fast as the words arrive, so
that FIFO stays nearly empty. The pipe keeps the selected input, converts
YCbCr to RGB, dithers to 8 bits and writes each group of four pixels as one
96-bit word into the alignment FIFO, 12 core cycles after reading it.

The panel timing counts the panel line in 680 slots of four pixels and reads
one FIFO word in each of the 640 active slots. The line period is a Q16.16
number of core cycles, here 2,720 / 2.685 = 1,013.035. The words, and a marker
for each vertical-blank line, cross to ``link_clk`` in the link FIFO. The
transmitter sends pixel 4m + k of a line as three 8-bit symbols on lane k. An
HBR lane carries 270 Msymbols/s, four per link clock of 67.5 MHz, so the four
lanes can carry 360 Mpixel/s and a transfer unit of 64 symbols holds about 48
data symbols at 268.5 Mpixel/s. The panel learns that ratio from Mvid / Nvid =
32,586 / 32,768.

At every source frame start the phase compare notes where the panel is in its
frame. The phase lock trims the line length so that the panel frame start
follows the source frame start by the set point, 1,088 slots (1.6 lines). By
then the source has written line 0 and 408 words of line 1, 1,048 words less
the few still in the receive path and the pipe, so the alignment FIFO is about
half full. Both sides move 640 words a line and differ only in where their
horizontal blanking falls, so through the frame the fill stays between 1,008
and 1,048 words. The loop holds the source within one line of the set point,
and an error of a whole line moves the fill by 640 words, to between 368 and
408 or between 1,648 and 1,688 words. That still leaves 360 words at either
end, which sets the FIFO at 2,048 words (8,192 pixels, 3.2 lines).

The fill follows the set point, one word for each of its slots that falls
in the source's active video. With three lines and r slots (2,040 + r) it
stays at about 1,920 + r words, less those in flight, while both sides move
words, and as long as it stays below 2,048 words no word is dropped or
counted as an overflow.

Source switch
-------------

A write of the target input to ``SWITCH``, from the sideband or a packet,
starts a switch. The transmitter sends the self-refresh packet in the next
vertical blank and the link goes off, and the panel keeps showing the frame it
stored. The pipe takes the target input from its next frame start, the panel
takes the source's total line count, and the lock loop, now with a range of
±2%, pulls the new source to the set point. The panel keeps reading the FIFO
meanwhile, so the fill is at the set point when the link comes back. Once the
source has stayed within a line for four frames, the link is trained again
(TPS1 and TPS2, 10 us each at reset) and video resumes at a panel frame start.
From the worst phase a source at the panel's own rate locks in about 32
frames, or half a second.

Size parameter
--------------

``PIXELS_PER_CYCLE`` on the top sets how many pixels the core side (source
select, pixel pipe and FIFO write packing) handles per core cycle. The block
is built at 4, which carries 400 Mpixel/s. At 2 the core carries 200 Mpixel/s,
which serves panels up to 1920x1200, and the receive FIFOs overflow on a
2,560-pixel line (see Receive FIFOs). Any other value stops elaboration. The
FIFO word is four pixels at both settings, so at 2 the write side completes a
word every second cycle. The cell counts at both settings are recorded with
the runs.

Widths and formats
==================

These are the words that pass between units. Pixel n of a word, with n = 0
for the pixel that comes first on the line, always stands at bits
[24n+23:24n] of the word's pixel field.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Word
     - Bits
     - Fields
   * - raw pixel
     - 24
     - [23:16] channel 2, [15:8] channel 1, [7:0] channel 0, the decoded
       bytes of one character position. Their meaning in each colour format
       is in the interface document (HDMI inputs, Pixels).
   * - receive word (``pix_word``, ``in0_word``, ``in1_word``)
     - 101
     - [95:0] four raw pixels, [96] sof, [97] sol, [98] eol, [100:99] colour
       format
   * - configuration write (``cfg_word``)
     - 45
     - [31:0] data, [43:32] register address, [44] last write of its packet
   * - source timing (``timing``)
     - 52
     - [13:0] h_total and [27:14] h_active in pixels, [39:28] v_total and
       [51:40] v_active in lines, measured as the HDMI receive path
       describes
   * - component pixel
     - 36
     - [35:24] c2, [23:12] c1, [11:0] c0, 12 bits each, in the places of the
       raw pixel's channels 2, 1 and 0 (R, G, B or Cr, Y, Cb)
   * - output pixel
     - 24
     - [23:16] R, [15:8] G, [7:0] B
   * - FIFO word
     - 96
     - four output pixels
   * - link FIFO word (``lf_word``)
     - 100
     - a pixel word or a blank-line marker, in the next table

In a receive word, sof marks the first word of a frame, which is the first
word of its first active line. sol marks the first word of every active line
(with sof too) and eol the last. The colour format is 0 for RGB, 1 for YCbCr
4:2:2 and 2 for YCbCr 4:4:4, as AVI Y1:Y0 gives it, latched for the whole frame
at its first active pixel. A line whose width is not a multiple of four ends
with a word padded with zero pixels, and that word carries eol.

.. list-table::
   :header-rows: 1

   * - ``lf_word`` bits
     - Pixel word
     - Blank-line marker
   * - [95:0]
     - four output pixels
     - 0
   * - [96]
     - sof, first word of the panel frame
     - 1 on the first line of vertical blank
   * - [97]
     - sol
     - 0
   * - [98]
     - eol
     - 0
   * - [99]
     - 0
     - 1

One marker starts every vertical-blank line. Active lines have no marker,
because their sol word starts them.

.. include:: units/hdmi_rx.rst

Receive FIFOs
=============

Each receive path hands its pixel words to ``core_clk`` through an
``rx_pixel_fifo``, an ``async_fifo`` of eight 101-bit words. The write side
runs on the input's gated pixel clock and the read side on ``pipe_clk``, and
each side takes the other's reset in on the ungated branch of its own clock
(see `Crossing wrappers`_). Its configuration writes cross in their own
``async_fifo`` of four 45-bit words, from the ungated receive clock to the
ungated ``core_clk``, so packets still arrive while the pixel branches are
stopped. A packet carries at most three
writes, so one packet always fits.

At four pixels per cycle the pipe reads a word in every core cycle, 100
Mwords/s against the 67.125 Mwords/s that a receive path writes during a line,
and the FIFO never holds more than the words crossing its synchronizers. At
two pixels per cycle the pipe reads a word every second cycle, 50 Mwords/s.
During a 2,560-pixel line the FIFO then gains 17.1 Mwords/s and is full after
about 8 / (1 - 50 / 67.125) = 31 receive clocks. A 1920x1200 source at 154
Mpixel/s writes 38.5 Mwords/s, which the pipe keeps up with.

When the FIFO is full the packer drops the word and pulses
``pixel_overflow``. The input that is not selected is read and dropped in
every cycle (see Source select), so its FIFO never backs up.

The other signals of a receive path cross as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - Crossing
     - Use on ``core_clk``
   * - ``frame_start``
     - ``pulse_sync``
     - phase compare, sequencer
   * - ``packet_error``, ``pixel_overflow``
     - ``pulse_sync``, events spaced by the receive path's pacer
     - ``PACKET_ERRORS``, ``IRQ_STATUS``
   * - ``timing``
     - ``bus_sync`` (held register and ``pulse_sync``)
     - sequencer, ``SOURCE*_H``, ``SOURCE*_V``
   * - ``source_present``
     - ``sync_cell``
     - sequencer, ``STATUS``
   * - receive reset
     - ``far_reset_sync``
     - configuration registers (clears the input's uncommitted packet
       writes)

.. include:: units/pixel_pipe.rst

.. include:: units/alignment_fifo.rst

.. include:: units/panel_timing.rst

.. include:: units/phase_lock.rst

.. include:: units/sequencer.rst

.. include:: units/config_regs.rst

Link FIFO
=========

``link_pixel_fifo`` is an ``async_fifo`` of sixteen 100-bit words. The panel
timing writes it on ``read_clk``, with the link reset taken in on the ungated
``core_clk``, and the transmitter reads it on the ungated ``link_clk``, one
word per link clock at most. That is only a little faster than the panel
timing writes during a line, and the eDP transmitter section
derives and measures the FIFO level (Link buffer and FIFO level). If the FIFO
is full when the panel timing writes, the word is dropped and not counted,
which does not happen at the rated pixel rate.

The transmitter reads and drops words while it sends no video (off, TPS1,
TPS2, and idle until a word with sof), so the FIFO keeps draining while the
stream runs during a switch.

.. include:: units/edp_tx.rst

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Source
     - Logic
   * - ``core_clk``
     - 10.0 ns
     - chip PLL
     - source select, pixel pipe, alignment FIFO, panel timing, phase
       compare and lock, sequencer, configuration, sideband
   * - ``rx0_clk``, ``rx1_clk``
     - 14.8976 ns (67.125 MHz) at most
     - HDMI PHY 0 and 1
     - one HDMI receive path each
   * - ``link_clk``
     - 14.8148 ns (67.5 MHz)
     - eDP PHY
     - eDP transmitter

The four clocks are mutually asynchronous. Every crossing goes through one of
the crossing wrappers described under `Crossings and resets`_. The receive
clocks must have a duty cycle of 45 to 55%, because the HDMI port registers
capture on their falling edge (see `Budgets`_).

Clock gates
-----------

Every clock gate is a ``clock_gate`` wrapper around the kit's
``sky130_fd_sc_hd__sdlclkp_4``, with the test enable tied to ``scan_mode``.
A root gate sits in a ``root_clock_gate``, whose enable flop stands beside the
gate with no logic between them. It cuts a whole branch near the clock pin.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Branch
     - Enabled when
   * - ``u_gate_pipe``
     - ``core_clk``
     - receive FIFO read sides but for their far-reset synchronizers, source
       select, pixel pipe, FIFO write side
     - sequencer in any state but self-refresh, or a switch waiting
   * - ``u_gate_read``
     - ``core_clk``
     - FIFO read side, the panel timing's read side, link FIFO write side
     - sequencer in any state but self-refresh, and in self-refresh until
       the stream stops at the next panel frame start
   * - (none)
     - ``core_clk``
     - panel timing counters, sequencer, sideband, the control of the
       configuration registers, phase compares and loop, the core stages
       of the crossings, and the local gates below, all in the control
       region (Power, Confined core branch)
     - always
   * - ``u_gate_tx``
     - ``link_clk``
     - the whole transmitter (link buffer, framer, scrambler, encoder, run
       tag, disparity, port registers) but its packet-sent pulse
     - link mode other than off, and one edge after
   * - ``u_gate_rx0_pixel``, ``u_gate_rx1_pixel``
     - ``rx0_clk``, ``rx1_clk``
     - pixel packer and receive FIFO write side, but for its far-reset
       synchronizer
     - the input is selected and ``u_gate_pipe`` has been on for 32
       cycles, through a ``sync_cell``
   * - ``u_gate_rx0_window``, ``u_gate_rx1_window``
     - ``rx0_clk``, ``rx1_clk``
     - port registers, decoders, deskew, timing and packet logic
     - outside the line window (Power, Receive line window), and always
       while the pixel path is on
   * - (none)
     - ``rx0_clk``, ``rx1_clk``
     - line window control, pixel-enable synchronizer, source sides of the
       receive crossings, enable flops of both rx root gates
     - always

Local gates sit beside the storage that they clock and cut storage that
changes rarely off the ungated branches. The enable of a local gate is the
load condition of its flops in the same cycle, exactly what a load enable on
each flop would be, and the flops keep their own load enables. It is never a
registered copy of that condition, which would open the gate a cycle late
and load the next cycle's data. Gates in front of flops with a reset value
also open while the domain's reset is asserted.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Enabled when
   * - ``u_config.u_gate_pending``
     - ``core_clk``
     - sideband pending values
     - a sideband write to a shadowed register is taken
   * - ``u_config.u_gate_active``
     - ``core_clk``
     - active set of the shadowed registers
     - a copy step applies a value
   * - ``u_config.u_input0_list.u_gate_entries``,
       ``u_config.u_input1_list.u_gate_entries``
     - ``core_clk``
     - packet list entries
     - a packet write is pushed into the list
   * - ``u_config.u_gate_read``
     - ``core_clk``
     - read address and read data
     - a read request, the two cycles after it
   * - ``u_sideband.u_gate_queue``
     - ``core_clk``
     - queue of refused writes
     - a write is accepted at the pins
   * - ``u_sideband.u_gate_rdata``
     - ``core_clk``
     - ``sb_rdata``
     - a response, and the cycle after it
   * - ``u_compare0.u_gate_storage``, ``u_compare1.u_gate_storage``
     - ``core_clk``
     - multiply, raw error, ``error``, ``frame_period``
     - the input's frame start pulse until its error is out (15 cycles)
   * - ``u_lock.u_gate_filter``
     - ``core_clk``
     - window, held centre, scaled terms, estimate, lock count,
       ``line_length``, ``last_error``
     - a sample and the two cycles after it, a restart (a switch, a failed
       switch or a new nominal length), ``wide`` falling
   * - ``u_panel.u_gate_settings``
     - ``core_clk``
     - copies of the panel settings and line length
     - a copy would take a new value
   * - ``u_panel.u_gate_word``
     - ``core_clk`` behind ``u_gate_read``
     - link FIFO word
     - a read or a marker is due at the word
   * - ``u_gate_source`` and ``u_gate_destination`` of ``u_rx0_timing_sync``,
       ``u_rx1_timing_sync`` and ``u_msa_sync``
     - the ``bus_sync``'s own clocks
     - held source register, destination copy
     - the source's load, the destination's event or far reset
   * - ``u_rx0_cfg_fifo.g_storage_gate.u_gate_storage``,
       ``u_rx1_cfg_fifo.g_storage_gate.u_gate_storage``
     - ``rx0_clk``, ``rx1_clk``
     - configuration FIFO storage
     - a configuration word is pushed

Crossings and resets
====================

Reset pins
----------

Each domain has an active-low reset pin (``core_rst_n``, ``rx0_rst_n``,
``rx1_rst_n``, ``link_rst_n``). It asserts asynchronously and is released
through a ``reset_sync`` of its own domain. A reset pin must stay asserted for
at least four cycles of the slowest running clock. A reset of one domain alone
is legal at any time.

Crossing wrappers
-----------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Use
   * - ``sync_cell``
     - two flops per bit, for a level that is static or whose every change is
       qualified elsewhere
   * - ``reset_sync``
     - asynchronous assertion, release after two flops, bypassed in scan mode
   * - ``pulse_sync``
     - a toggle in the source domain and a three-flop synchronizer with an
       edge detector in the destination, one event per four destination
       cycles at most
   * - ``async_fifo``
     - Gray-coded pointers with three-flop synchronizers
       (``rx_pixel_fifo``, ``link_pixel_fifo``, the configuration write FIFOs)

Every ``pulse_sync`` and ``async_fifo`` takes the resets of both its domains.
Each side brings the other side's reset in through a ``far_reset_sync``, a
two-flop synchronizer that is synchronized at both assertion and release.
Because that synchronizer is one stage shorter than the three-flop data path,
the clear always arrives no later than the first data bit that the far reset
disturbed. A toggle that falls from 1 to 0 or a Gray pointer that jumps to 0
therefore never reaches the destination logic as an event or a word count.
A side keeps its valid and ready low while its own reset or the synchronized
far reset is active, so no transfer is accepted while the logic behind either
end is in reset.

The synchronizer must run on a clock that never stops, because a far reset
can begin and end while a gated branch stands still. Both sides of every
``pulse_sync`` and ``bus_sync`` are on ungated clocks, and these use the
synchronized far reset as a synchronous clear. A side of an ``async_fifo``
can be on a gated branch: both sides of each ``rx_pixel_fifo``
(``rx0_pixel_clk`` or ``rx1_pixel_clk``, and ``pipe_clk``) and the write
side of ``link_pixel_fifo`` (``read_clk``). Each ``async_fifo`` side
therefore takes its far reset in on the ungated branch of its clock
(``wr_ungated_clk``, ``rd_ungated_clk``) and ANDs it into the reset net of
its pointers and pointer synchronizers, so they clear at once whether the
branch runs or not. In scan mode that net follows the side's own reset only,
so that the shifting synchronizer stages never reset a chain. The release
comes from a flop on the same clock as the cleared flops, so recovery and
removal are timed like any other reset, and no constraint is added.

The overflow event of each receive path is the only other crossing that
starts on a gated branch, since the packer's pacer runs on the pixel clock.
Its ``pulse_sync`` toggle sits on the ungated receive clock and takes the
pacer's pulse only at an edge that the pixel gate passes, which the gate's
enable flop tells.

Quasi-static values (a measured source timing, a link mode, the stream
attributes) cross in a ``bus_sync``, a register held in the source domain and
a ``pulse_sync`` event after each load. The destination copies the register
one cycle after the event, which is at least three destination cycles after
the value settled.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What happens to traffic in flight
   * - ``rx0_rst_n`` or ``rx1_rst_n``
     - The receive path clears its decoders, packets and packer. Words in its
       ``rx_pixel_fifo`` and configuration FIFO are discarded on both sides,
       also while ``pipe_clk`` is stopped, so nothing written before the
       reset is read after it.
       The configuration registers drop the input's packet writes that were
       not yet committed, and keep a committed packet's writes for the copy.
       Immediate writes already made stay. If the input was selected, the
       alignment FIFO stops being written mid-frame. The reader keeps its
       pace and shows the stale part of the FIFO until the next panel frame
       start, when the read address is loaded with the latest recorded
       source frame start. At most two panel frames are not whole: the one
       in which the reset comes and, when the reset spans a source frame
       start, the next one, which may repeat an earlier source frame.
       After release the input reports no source until a full frame has been
       measured.
   * - ``core_rst_n``
     - Everything on ``core_clk`` returns to its reset value: configuration,
       sequencer (self-refresh, link mode off), panel timing and
       the core sides of every FIFO. The write sides of both
       ``rx_pixel_fifo`` and the overflow toggles clear too, whether the
       input's pixel path is running or not. The receive paths drop their
       pixel words while the core is in reset. A configuration packet waits
       in its receive path's write slots until the reset ends, and a further
       packet is dropped. The transmitter sees
       link mode off and drives ``edp_tx_enable`` low. After release the
       sequencer switches to input 0 as from self-refresh: phase lock, link
       training, then video at a locked phase. The link's copy of the
       stream attributes is not specified from the reset to the first panel
       frame start after it. That frame start loads the copy before any
       video, and the attributes are sent only in video. The word valid
       of the packer is free in the first pipe clock after the reset, so
       the alignment FIFO can take one word of no defined value, without
       sof, ahead of the new stream. The transmitter drops it, as it drops
       every word before a word with sof.
   * - ``link_rst_n``
     - The transmitter and both sides of ``link_pixel_fifo`` clear, and
       ``edp_tx_enable`` falls. The write side clears in self-refresh too,
       while the read gate is closed. A resume after such a reset trains
       with TPS1 and TPS2 and then sends whole frames of the new stream from
       its first frame. The sequencer sees the reset as a level through a
       ``far_reset_sync`` and, from any state that drives the link, goes to
       link resume, so the link restarts with TPS1 and TPS2 before any pixel
       is sent.

An access in the first cycle after a reset ends is accepted or refused as the
interface document states for each port.

Modes and scan
==============

``func`` is the mission mode. In ``shift`` mode, ``scan_mode`` and ``scan_en``
are 1, every clock runs at 25 MHz, the reset synchronizers pass their pin
straight through so that resets held inactive at the pins stay inactive, and
every clock gate's test enable is on. Capture mode is not signed off.

Every flop is a scan flop. Sixteen chains stay inside one clock domain each,
two for each receive clock, two for ``link_clk`` and ten for ``core_clk``,
balanced within a domain, so no lockup latch is needed. The falling-edge
HDMI port registers stand at the head of their receive chains, ahead of
every rising-edge flop, so a shift never passes a bit through two flops in
one cycle. No chain ends on the first stage of a synchronizer. The scan ports stand in the RTL with
``scan_out`` tied low, and the chains are stitched after the first global
placement. Each chain port has a quarter of the 40 ns shift period on its side
of the block, timed on its chain's clock.

The HDMI and eDP ports keep their functional budgets in shift mode, but
there they count from the mean clock arrival like every other shift-mode
budget, because the pin reference is set for ``func`` only.

Budgets
=======

All figures are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV on cells
and wires. A scan flop (``sdfrtp``) takes about 0.8 ns from clock to output
and 0.5 ns of setup, and a full adder or a mux4 about 1.2 to 1.4 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - core stage
     - 10.0 - 0.3 (uncertainty) - 0.48 (setup)
     - 9.22 ns, about five complex gates after the 0.8 ns clock-to-output
       and the derate, six only between neighbouring registers
   * - receive and link stage
     - 14.9 - 0.45 - 0.48
     - 13.97 ns, about nine complex gates
   * - HDMI input to falling-edge port register
     - 7.449 (half period) - 0.745 (45% duty cycle) + 0.95 x insertion
       - 6.7 (input delay) - 0.45 - 0.3 (setup)
     - about 1.5 ns at ss (insertion about 2.3 ns) and 0.3 ns at ff
       (insertion about 1.0 ns, setup 0.15) for the input buffer and wire
   * - HDMI hold at the port register
     - 7.449 - 0.745 (55% duty cycle) - insertion - 0.05, the next word
       arriving at the next rising edge at the pin
     - about 4.4 ns at ss and 5.6 ns at ff
   * - falling-edge port register to the next register
     - 7.449 - 0.745 - 0.45 - 0.8 (clock to output) - 0.48 (setup)
     - about 5.0 ns for the wire and the skew between the two
   * - eDP clock to output
     - 14.8148 - 5.9 (output delay) - 0.45, with the insertion inside
     - 8.46 ns for the insertion (about 2.3 ns), the lane register's clock
       to output and the wire to the east edge, about 5 ns to spare
   * - eDP hold
     - insertion + clock to output - 0.05, against a minimum output delay
       of 0
     - about 1.1 ns at ff
   * - sideband in and out
     - 10.0 - 5.0 - 0.3
     - 4.7 ns each way
   * - SRAM read to capture register
     - 5.0 (falling edge to next rising edge) - 0.58 (macro output, typical
       0.53 plus 10%) - 0.3 - 0.48
     - 3.6 ns of wire and buffering

The HDMI and eDP budgets count from the clock pin, because the PHYs launch
and capture against the clock at our pin, so our own tree's insertion comes
out of the budget. The sideband counts from the mean clock arrival at its
port registers, because the chip balances its own ``core_clk`` tree with
ours.

A rising-edge HDMI port register would see its clock one insertion delay
after the pin, while the next word may arrive right at the pin's rising
edge, so hold would fail by about that insertion. The port registers
therefore capture on the falling edge of their receive clock, and a
rising-edge register follows with no logic between. The falling-edge
register samples the word that the rising edge sampled before, so nothing
downstream changes. The receive clocks' duty cycle is taken as 45 to 55%,
which the PHYs must guarantee. The constraints add 5% of the period
(0.745 ns) to the uncertainty of every path between the two edges of a
receive clock, for setup and hold, so the half-cycle paths are timed at the
worst duty cycle. At ff with a 45% duty cycle the input has about 0.3 ns
left, so the port registers must sit beside their pins.

Floorplan
=========

The outline is a rectangle of 1.4:1. Its core area is sized as
(macros + 1.15 x cells after scan + taps) / 0.55, where the 15% allows for the
tree, repair and hold buffers. Utilization is measured on the final placement
as every standard cell but fill and decap, plus taps and macros, over the core
area, and must lie within 53 to 57%. The twelve macros take 3.41 mm2 (683.1 x
416.54 um each). The floorplan script computes the outline from the
synthesized netlist. For the placement in the runs table (63,105 cells), the
cells take 0.97 mm2 after scan, so the core is 8.40 mm2, 3,428 x 2,451 um, and
the placement measured 54.7%.

From release 1.1 on the outline is frozen at the die of release 1.0,
3,453.7 x 2,475.2 um (8.549 mm2), so that the chip's floorplan does not move
with the netlist. The script still prints the core that the cells would ask
for (3,438.5 x 2,456.2 um for the line window's netlist), and the
utilization check on the placed design tells when the cells no longer fit
the frozen core.

The four banks are rows of three macros in the north part of the core. Bank 0
is unflipped and the rows alternate, so the read faces of banks 0 and 1 share
one channel and those of banks 2 and 3 another. There are five horizontal
channels: below bank 0 (its write face), between banks 0 and 1 (reads),
between banks 1 and 2 (writes), between banks 2 and 3 (reads), and above bank
3 (its write face), below the north core edge. Each channel is as high as the
wires along it need, counting on 70% of the met3 tracks and 20% of the met1
tracks:

* a read channel carries two 96-bit read words and two ports' 11 control
  and address bits, 214 wires or 132 um,
* the inner write channel carries one write word and two ports' controls,
  118 wires or 73 um,
* an outer write channel carries one write word and one port's controls,
  107 wires or 66 um.

Every channel is well above the 14 um at which its rows get taps. Macros stand
at least 60 um apart and from the row ends, where each port's address and
control registers sit. Four rows and five channels take about 2,136 um of
height. Write data comes from the pixel pipe on the west and read data leaves
to the bank select on the east. The strips west and east of the array share
the remaining width in proportion to the registers of their units. The rule
still counts the panel timing and the link crossings as east-strip units, as
in release 1.2, although their counters and core stages now stand in the
control region, so the frozen array did not move (plan review R26).

.. code-block:: text

    north: sb_*, scan_*
   +------------+---------------------------------------+-----------+
   | control:   |  write channel                        |           |
   | sideband,  |  bank 3   [SRAM] [SRAM] [SRAM]  (MX)  |  bank     |
   | config,    |  read channel                         |  select,  |
   | sequencer, |  bank 2   [SRAM] [SRAM] [SRAM]        |  panel    |
   | counters   |  write channel                        |  read     | east:
   | HDMI rx 0  |  bank 1   [SRAM] [SRAM] [SRAM]  (MX)  |  side,    | edp_*,
   | pixel pipe |  read channel                         |  link     | link_clk
   |            |  bank 0   [SRAM] [SRAM] [SRAM]        |  FIFO,    |
   |            |  write channel                        |  eDP tx   |
   | rx 1       +---------------------------------------+           |
   | crossings  |  HDMI rx 1    core clock root, gates  |           |
   +------------+---------------------------------------+-----------+
    west: hdmi0_*, rx0_clk    south: hdmi1_*, rx1_clk (west half),
                              core_clk (centre)

Signals route on met1 to met4 only, so nothing crosses a macro. The placement
scripts find the capture, write and port registers by name and place them
beside their macros and pins. During global placement the channels and the
gaps between macros are held to 25% density, so that other logic does not
settle in them.

Power
=====

Supply straps run on met4 (vertical) and met5 (horizontal) over the standard
cell rows on met1. Over the macros, met5 straps join their met4 ``vccd1`` and
``vssd1`` pins, which are the same nets as the cells' ``VPWR`` and ``VGND``.
The chip feeds the block at the ends of the met5 straps on the east and west
edges, and those points are the sign-off power sources. Static IR drop must
stay within 3% of the supply on each rail with 5 mW in every macro. The block
is one level of the chip, so the chip's own drop to these feed points comes on
top and is budgeted by the chip team.

The idle limit is met by the clock gates of the Clocks section. In
self-refresh with one input live, the root gates stop the pixel pipe, the
alignment FIFO, the link FIFO write side, the whole transmitter and both
receive pixel paths. The local gates then stop the configuration storage,
the panel timing's copies and link word, the loop filter and the compares'
storage between samples, and the held buses of the crossings between loads.
Clocked every cycle remain the live input's line window and the sources of
its crossings (the configuration FIFO's storage only on a push), the panel
timing's accumulator and counters, the sequencer,
the sideband port, the control flops of the gated units and the synchronizer
stages. The live input's decoding, timing and packet logic runs through
blanking and stops through most of each active line, as the next section
describes.

Receive line window
-------------------

In self-refresh the live input's pixels are not used, and the active part of
a line carries nothing else. HDMI sends its syncs, preambles, guard bands and
data islands in blanking only. So while an input's pixel path is off, a root
gate on its receive clock (``u_gate_rx0_window``, ``u_gate_rx1_window``)
stops the whole receiver through most of each active line: the port registers
of both edges, the decoders, the deskew, and the timing and packet logic.
Only the window control in ``rx_line_window``, the gate's enable flop and the
crossings' source sides stay on the ungated branch. The crossings stay there because their far-reset synchronizers must
see a reset of the other domain of any length. An output of the receiver
toward a crossing (a frame start, a timing load, a packet error, a
configuration word) counts only at an edge at which the receiver is clocked,
which the gate's enable flop tells.

The receiver's local gates (decode stop, pixel, island and packet storage)
hang on the ungated receive clock, with the window's enable ANDed into their
own. A flop therefore never sits behind two gates in a row, which would leave
the lower gate's latch on a clock that stops and add a gate delay to the
tree. The configuration FIFO's storage has a gate of its own that opens only
on a push, since its write side stays on the ungated branch.

The window control counts groups (receive clocks) from each line start, the
first group of active video as timing stage 2 sees it. At group 4 it closes
the window, and it opens it again at group W - 16, where W is the last
measured active width in groups (640 at 2560 pixels). The window closes only
when all of these hold:

* the input's pixel path is off (the synchronized pixel enable is low);
* an active line has ended and a line length has been measured since the
  last receive reset or miss (a line length is measured between two line
  starts of a frame whose start the receiver has seen, so after a receive
  reset the first frame start comes first);
* no miss has been seen since the last frame start;
* the measured active width is at least 64 groups.

The receiver runs every blanking line, so vertical blanking and its frame
start, syncs and islands are always seen. Opening 16 groups before the
predicted end leaves time to refill the pipeline before the first blanking
character reaches timing stage 2. From the port register to stage 2 the
pipeline holds up to eight groups (port registers, two decoder stages, up to
three in the deskew, two timing stages), and the deskew needs its history
filled. In the workload a window that opens 12 groups ahead still passes,
and one that opens 10 groups ahead misses, so the 16 groups leave four groups
of margin. When the pixel enable rises the window opens at once, whatever
the line position.

While the window is closed the receiver's registers hold their values, and
every skipped edge is counted. At the first clocked edge after the window
opens, the skipped count is added to the line's group count and, at four
pixels a group, to its DE count. A closed line is therefore measured in
full, as if it had run. It must then end exactly at the last measured active
width, and the next line of the frame must start exactly at the last
measured line length. If either differs, or a line starts before a closed
line has ended, the prediction was wrong. That is a miss. A closed line
gives at most one, even when its width and the following length both
differ, and a miss has these effects:

* the window stays open until the next frame start, and also until an
  active width and a line length have been measured after the miss. Lines
  measured between the miss and that frame start count, so after a miss
  early in a frame the window closes again from the first active line of
  the next frame;
* the frame in which the miss came gives no timing load, so the timing
  registers keep the last whole measurement until an open frame is measured;
* the input's miss counter in ``WINDOW`` counts up (saturating at 255) and
  its sticky miss bit is set.

A data island, a sync edge or a line start that fell inside a wrong window
is lost with that line. The source's line must stay fixed for the window to
save power, and a source that changes its timing in self-refresh costs one
lost line and a frame of open windows.

A source that keeps its timing from the first frame start that the receiver
sees is predicted exactly. Every closed line then ends at the measured active
width, the next line starts at the measured line length, and no miss is
counted, whether the input is in self-refresh or not shown. Its frames load
the timing registers (``SOURCE0_H`` to ``SOURCE1_V``) as they would with the
window open, so these read the source's timing.

A reset of the receive domain alone (``rx0_rst_n`` or ``rx1_rst_n``)
opens the window at once, whatever the line position, and clears its
measurement. The gate's enable flop is set by the reset, so the receiver is
clocked through the reset, and its registers without a reset (the rising-edge
port registers and the data paths) take known values from those with one
before the reset ends. After the release the receiver runs in full until it
has measured an active width and a line length again. The miss counters and bits are on
``core_clk`` and keep their values. A reset of ``core_clk`` alone clears
them and leaves the windows running.

An active line is 680 groups, of which the window is closed for 620 (from
group 4 to group 624): 91.2%. A full 2560x1600 frame has 1,600 active lines
of 1,646, so the receiver is stopped for 1,600 x 620 / (1,646 x 680) = 88.6%
of the frame. The workload's six-line frames have four active lines, so
there the share is 4 x 620 / (6 x 680) = 60.8%. The idle check measures the
workload's frames, which understates the saving of a full frame.

Confined core branch
--------------------

The ungated branch of ``core_clk`` reaches only the control region, in the
north of the west strip under the sideband pins. Every other ``core_clk``
sink hangs behind ``u_gate_pipe`` or ``u_gate_read``, which both close in
self-refresh, so in self-refresh the arms, ribs and taps of the rest of the
die stand still.

No register changes its clock but the read side of the panel timing. The
ungated branch keeps what runs in self-refresh:

* the sideband port, the configuration registers, the sequencer, the phase
  lock loop and both phase compares, with their local gates;
* release 1.2's ``line_length_loaded`` strobe;
* the panel timing's settings copies, accumulator, slot and line counters,
  position decode and frame start;
* the ``core_clk`` stages of the crossings: for each input its timing,
  frame, error, miss and overflow pulses, its configuration FIFO's read
  side, its far-reset synchronizer, the far-reset synchronizer of its
  ``rx_pixel_fifo`` read side and the source-present synchronizer, and
  toward the link the mode and stream-attribute sources, the SDP-sent
  pulse, the link's far-reset synchronizer and the one of the link FIFO's
  write side;
* the core reset synchronizer.

The overflow pulses carry no traffic in self-refresh, but they have always
been ungated and their six flops each cost less than a gate and a tap of
their own. Only the root gates and their enable flops stay at the root,
beside the south-centre pin.

The read side of the panel timing moves behind ``u_gate_read``. It is every
register from ``waiting_slot`` and ``waiting_frame`` on: the stream
decision (``streaming``), ``rd_req``, ``rd_frame_start``, the mark delays
(``due_*``), ``lf_valid`` and the link FIFO word behind ``u_gate_word``, 135
flops and the gate. It stands beside the read channel as before. The
counters side hands it the slot marks and the frame start through
``decoded_slot`` and ``frame_start``, which were registered already, so the
split adds no cycle. The read side sees the same values as before at every
edge at which it is clocked, and it is stopped only while it would carry
nothing:

* the read gate closes only when the sequencer is in self-refresh and the
  stream has stopped. ``stream_enable`` falls only in the cycle after a
  panel frame start, and the read side still gets the next edge, at which
  ``streaming`` takes the 0. Reads and markers stop at the frame's end, so
  none is in flight and ``lf_valid`` is 0 when the branch stops;
* while the branch stands still nothing on it is read. ``rd_req`` and
  ``lf_valid`` hold 0, and the FIFO's read side and the link FIFO's write
  side are on the same branch;
* the stream starts again only at a panel frame start three cycles or more
  after the read gate's enable rose (``read_settled``), so the stale marks
  in ``waiting_slot`` and the ``due_*`` delays have been replaced before a
  read can be issued. The non-reset delays ``due_sof`` to
  ``due_first_blank`` are four deep and reach the link word only with a
  read or a marker.

A reset of ``core_clk`` clears the read side asynchronously as before. The
read gate's enable flop resets closed, and the first stream after the reset
again waits for ``read_settled``.

The ports see the read gate only in a return from self-refresh, and a
return must look the same wherever in the panel frame ``CONTROL`` is
written, before or after the stream has stopped. Link resume opens the read
gate as it starts and spends at least three cycles before its idle step, so
the stream always runs in the frame at whose start link resume reaches
normal. That frame is the first frame of video, and it equals the source.
The counters keep running while the gate is closed, so ``PHASE_ERROR`` stays
within a line across the return.

The region takes the units named above by instance and every other
register on the ungated branch, found by tracing the ``core_clk`` net from
its pin through local gates and stopping at the two root gates. It spans
the west strip from the core's west edge to the array's west edge, and its
height is its cell area after scan over 30% of the strip's width. In
release 1.2's region the same units reached 25% and routed without
overflow, and the region now also holds the counters and the crossings'
core stages. On the netlist of release 1.3 the region takes 10,709 cells
and 153,974 um2, so with 748 um of strip it is 688 um high, against the
736 um of release 1.2. The region guides global placement only, as before.
Only the flops and gates on the clock are placed in it, so the load muxes
and clear gates of a crossing's core stage follow their flops. The far-reset
synchronizers of the two ``rx_pixel_fifo`` read sides and of the link FIFO's
write side are such stages. Their clears run as reset nets from the region
to the FIFO sides on ``pipe_clk`` in the west strip (about 0.9 mm for input
0 and 1.3 mm for input 1) and on ``read_clk`` in the transmit region (about
3 mm), so these long wires are recovery paths of one core cycle and the
ungated tree does not reach the FIFO sides.

Two groups of registers stand elsewhere, each with both stages of its
crossings, so that the long wires are the crossings' and not a clock
tree's:

* the link crossings' far stages, with every other register on
  ``link_clk``, are in the transmit region beside the eDP pins, which now
  reaches up to the read channel of banks 2 and 3, where the stream
  attributes arrive from the control region;
* input 1's crossings (configuration FIFO, timing, frame, error, miss and
  overflow pulses, far-reset synchronizer) and its window control are in a
  receive region in the south-west corner, sized at the same density. The
  rx1 pins lie on the south edge, 1.7 mm below the control region, and with
  the core stages of these crossings in the control region the receiver's
  window, packet and crossing registers followed them north. Their core
  stages hang on a tap of the ungated branch there, whose arm passes the
  corner on its way to the west riser. Input 0's pins lie on the west edge
  just below the control region, so its crossings stay in the region.

The tree script needs no new structure. It builds an arm of a branch only
toward a side that has ribs of that branch, so with every ungated sink in
the region the ungated branch becomes one arm along the south strip to the
west riser, up it, and ribs along the region's tile rows. The taps are
padded to the latest tap of all three branches, as before, so the branch
keeps its length (plan review R14) and the saving comes from the arms,
ribs, taps and leaf trees that stop.

The split lengthens these paths, each from the control region in the
north-west to the read channel or the east strip:

.. list-table::
   :header-rows: 1

   * - Path
     - Length
     - Budget at ss
   * - ``decoded_slot``, ``frame_start`` to ``waiting_slot``,
       ``waiting_frame``
     - about 2.5 mm, no logic
     - 9.2 ns after uncertainty, about 1.5 ns of wire and buffers
   * - ``u_sequencer.stream_enable`` to the read side's stream decision
       and ``rd_req``
     - about 2.5 mm and one mux
     - the same stage, about 2.5 ns used
   * - the packer's ``out_valid`` and ``out_sof`` (pipe branch) to the
       sequencer's ``fresh_frame``
     - within the west strip, a few gates
     - a core stage of 9.2 ns, timed with every other path by the
       sign-off's slack check and not reported on its own
   * - stream-attribute, mode and SDP-sent crossings to and from the link
       domain
     - about 3 mm
     - the crossings' 10 ns maximum delay, about 2.5 ns used
   * - input 1's configuration data and timing from the receive region to
       the configuration registers and the sequencer
     - about 1.8 mm, core to core
     - a core stage of 9.2 ns, about 1.5 ns of wire and buffers
   * - core reset synchronizer to the farthest core register (recovery)
     - about 0.9 mm more than in release 1.2
     - release 1.2 kept 1.044 ns of recovery slack, and the extra wire
       takes about 0.5 ns of it

The read side's clock comes from the read branch and the counters' clock
from the ungated branch. Both are padded to one insertion, so the 0.6 ns
skew limit bounds the difference. The ungated branch keeps 3,177 of its
3,312 sinks, and three quarters of its leaf-tree wire already lay in the
region, so the saving comes from the trunk, ribs and taps outside it. The
``core_clk`` tree's share of idle power is then about 2.8 mW, not the
2.0 mW of its budget line, and idle power about 9.5 mW or 12.5% of full
load (plan review R25). The idle check measured the branch alone before the
receive and transmit regions changed (runs/release_1_3.rst).

Clock trees
===========

Each clock has one tree from its pin. The limits are an insertion delay of at
most 4.0 ns on ``core_clk`` and 3.5 ns on the others, skew of at most 0.6 ns
among unscheduled flops, and scheduled offsets within 1.0 ns of nominal, all
at the slow corner. A sink's arrival is counted from the same clock edge at
the pin, so the falling-edge HDMI port registers count at the falling edge.
The nominal arrival of a clock is the mean arrival of its unscheduled flops,
the same flops that the skew spans. The SRAM write clocks count for insertion
but not for skew. The farthest core sinks lie about 4.5 mm of wire from the
south-centre pin. With a ``clkbuf_16`` every millimetre (about 0.6 ns per mm
at ss), the root gate and three leaf levels, insertion comes to 3.5 to 4.3 ns,
so the core tree has little margin. Its trunk runs on wide met3 and met4
(double width and spacing). The tree builder would put each branch point at
the middle of its sinks, which on this floorplan lies inside the SRAM array,
where tree nets crossing a bank row were routed round it. So the core trunk is
built by script: both root gates and the start of the ungated branch sit
beside the south-centre pin, each branch runs as a chain of 16x inverters
along the south strip and up the row-end zones on both sides of the array, and
ribs feed one tap per tile or channel segment, so no net above a tap crosses a
bank row. The builder makes the leaf trees under the taps, and every tap is
padded to the latest. The routed layout of commit 8d68566 measures 3.379 ns of
insertion and 0.383 ns of skew on ``core_clk`` at ss.

The receive and link trees are built by the tree builder from their pins,
with each window gate moved to the middle of its flops. Their insertion is
set by the farthest register on the domain's ungated branch, because the
builder roots its first split at the middle of all the pin's sinks and the
root gate then hangs below that split. The registers of a domain must
therefore stand beside its pins, and a crossing must span the distance to
the other domain, not a tree. The floorplan holds the link domain's far
stages in the transmit region and input 1's crossings in the receive region
(Power, Confined core branch). From release 1.3 on, each tree ends at least
0.2 ns under its limit (3.8 ns on ``core_clk``, 3.3 ns on the others), which
``make check-clock-margins`` checks.

A local gate adds its own delay and a tree below it, so a gated group must
not spread far. The layout copies each local gate once for every region in
which its flops lie, and again for every 150 flops in a region, each copy
with the gate's clock, enable and test enable. Gates and their copies hang
on taps of their own, apart from the ungated flops of the region, and the
padding measures such a tap at the flops behind its gates. The equivalence
check folds each copy back onto its original where all three inputs trace
to the same nets through buffers.

The planned offsets are those of the root-gate enable flops and the SRAM
read clocks. An enable flop stands beside its gate and drives the gate's
latch with no logic between, and its D input comes from control logic on
the nominal clock. The gate itself is clocked high in the tree, about 3.2 ns
ahead of nominal on ``core_clk`` and 1.3 to 1.7 ns on the other clocks. We
clock each enable flop 0.5 ns ahead of nominal, through a delay line that
starts on the gate's own clock net and ends in a ``clkbuf_4`` beside the
flop, which keeps its clock-pin slew under the limit. The flow sizes the
line on the built trees from the measured nominal, so it follows any
change of the tree. The two paths of each flop then stand as follows (worst
of the seven flops, as built):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack at ss
     - Hold slack at ff
     - What the offset does
   * - control logic to the enable flop
     - 3.89 ns (``u_gate_pipe``, from the sequencer across the die)
     - 0.50 ns
     - costs about 0.5 ns of setup at ss and buys about 0.2 ns of hold at ff
   * - enable flop to the gate's ``GATE`` pin
     - 5.68 ns (``u_gate_read``)
     - 0.41 ns
     - the gate is clocked earlier still, so hold has the difference in
       hand

So the offset costs little either way. We plan it early rather than at nominal
because the window gates' enable flops also tell the receiver's outputs at
which edges it is clocked, and those paths and the gate's latch gain setup
from an early launch. At -0.5 ns the offset also keeps 0.5 ns from the 1.0 ns
limit for the difference between the wires that the flow estimates and the
extracted ones, which came to under 0.16 ns here. The SRAM read clocks are
late. Read data is launched by the falling edge, and the macro model drives it
unknown shortly after the next rising edge, an arc that the Liberty does not
state, so static timing would pass a capture register clocked after the macro.
Each macro's read clock therefore arrives no earlier than its capture
registers' clock, and a check of our own measures that difference on the built
tree. Every offset goes into the offsets table with its register group, the
offset against nominal, the setup slack it buys at ss and the hold it costs at
ff. Hold is met at ff with hold buffers under 2% of cell area.

RTL freeze
==========

The RTL is frozen at commit 16bb84f. At that point the block synthesizes to
63,045 cells (57,257 logic cells, 20,362 flops) at four pixels per cycle,
and the routed layout of commit 8d68566 places 1.133 mm2 of standard cells
and 3.414 mm2 of macros in a core of 8.408 mm2 (3,450.9 x 2,472.5 um die).
The plan's estimate of about 90,000 cells is replaced by this count. From
here on an RTL change needs a reason from a report, a review or a failing
test, and the outline stays as it is.

These changes came after the freeze. Each has its reason, and the outline
did not change. With all of them up to the read side's move, the block
synthesizes to 63,431 cells (58,275 logic cells, 20,724 flops) at four
pixels per cycle, in the sign-off run of commit c336c24 (63,363 cells
without the read side's move, in the flow run of commit 33e4f54). With the
mends of release 1.5 it synthesized to 63,562 cells (58,301 logic cells,
20,746 flops), and with those of release 1.6 it synthesizes to 63,422
cells (58,483 logic cells, 20,747 flops), each in the whole sign-off run
of its release (README, Closing runs).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Local clock gates on the configuration pending and active sets, the
       phase compares' storage outside their frame-start samples, the loop
       filter outside its load cycles, the held registers of the bus
       crossings, the panel timing's settings copies, the sideband queue and
       read data, and the live input's packet buffers and BCH state
     - Idle power at 33% of full load in the first whole sign-off run,
       against 15% (plan review R12, R15, R16)
   * - The transmitter's run tag, disparity and port registers moved onto the
       gated transmit clock
     - The same idle figure
   * - Channels 1 and 2 are decoded only around data islands while the pixel
       path is off
     - The same idle figure (plan review R12)
   * - The HDMI ports are captured on the falling edge of their receive
       clock, with a rising-edge register next
     - HDMI and eDP budgets count from the clock pin, and a rising-edge
       port register broke hold at ff by its insertion delay (case S5 of
       the second plan review, R17)
   * - The receive line window: a root gate on each rx clock, the window
       control, the WINDOW register, and the crossing of each input's miss
       event
     - Idle power at 17.02% of full load in the release 1.0 sign-off run,
       against 15% (plan review R19 to R22)
   * - The configuration FIFOs' storage clocked only on a push, and the
       receiver's local gates hung on the ungated rx clock with the window
       in their enables
     - The same idle figure, and a flop behind two gates in a row in the
       first window layout
   * - A committed write of ``LINE_LENGTH_NOMINAL`` restarts the phase
       lock loop in the cycle after the copy step that loads it (the
       configuration registers' ``line_length_loaded``, ORed with the
       sequencer's ``lock_restart``)
     - In release 1.1 a new nominal length reached the loop only at its
       next restart, and a panel programmed after a core reset without a
       write to ``SWITCH`` ended in a lock time-out (the core-reset part of
       ``gate_commit`` in Top-level testbench, Runs for the clock-gated
       design)
   * - The panel timing's read side (from ``waiting_slot`` on, with the
       link word's gate) clocked by the read branch instead of the ungated
       one
     - Idle power: the ungated branch of ``core_clk`` took 4.42 mW in
       self-refresh on the release 1.2 layout against its budget line of
       2.0 mW (idle budget table, runs/idle_power.rst), and the read side
       held it in the read channels and the east strip (Power, Confined
       core branch)
   * - A miss of the receive line window clears ``line_checked``, and a
       line start before the closed line ended is registered, so that it
       meets the length check of the same start
     - A closed line whose active width and following line length both
       changed counted two misses, where the interface document
       (Registers, ``WINDOW``) counts one per line
   * - Packets start and follow each other on every island character but
       the guard band characters that video timing marks
       (``island_guard``): a leading guard band character, and a character
       with the island guard-band code on both channel 1 and channel 2
     - A packet whose first character was not TERC4 on channel 1, on
       channel 2 or on both was lost without a count in ``PACKET_ERRORS``,
       and with both the good packet after it too, against HDMI receive
       path, Data-island packets (design review R32)
   * - The receive pacers take up to two events a clock
     - A bad packet's verdict and the abort of a packet cut after one
       character fell in one clock and gave one ``packet_error`` pulse,
       against HDMI receive path, Error pulses
   * - The matrix set and the dither enable load once per source frame, with
       the sof beat that leaves ``source_select``, and never during the
       configuration copy (``load_settings``, ``copying``)
     - With ``SETPOINT`` past the source's vertical blank, the copy at the
       panel's vertical-blank start fell inside a source frame, and that
       frame left the pipe with two matrix sets and one beat of neither (the
       settings parts of ``pixel_pipe_tb`` and ``pixel_pipe_matrix_tb`` in
       Pixel pipe, Verification)
   * - A return from self-refresh leaves self-refresh only after 64
       cycles of lock on the input shown with no restart since, and link
       resume goes back to self-refresh when the loop restarts or loses
       lock, in place of release 1.2's relock wait at the top level
     - A return resumed video unlocked when the restart came after the
       ``CONTROL`` write (a commit's copy, a packet's commit), after a
       failed switch's restore, or after a far nominal length committed
       while streaming, in a top-level simulation written from the
       interface document
   * - A committed ``LINE_LENGTH_NOMINAL`` ends the measured total line
       count that a switch loads, so ``panel_v_total`` follows ``PANEL_V``
       again
     - A new panel with a new total line count never locked without a
       write to ``SWITCH``, against the interface (Nominal line length)
   * - Link resume waits for an sof word that the packer writes into the
       alignment FIFO after link resume began, instead of the receiver's
       frame-start pulse. The receive pixel gate opens 32 cycles after the
       pipe gate, so that words left in the pipe from before self-refresh
       are written first and not taken for a new frame
     - A return just after a source frame start showed a stale or torn
       first frame, because the pulse came before the pixel path had
       restarted
   * - Each ``async_fifo`` side takes its far reset in on the ungated branch
       of its clock and clears through its reset net, and the receive
       overflow toggles moved to the ungated receive clocks
     - A receive reset while ``pipe_clk`` was stopped left the read side of
       ``u_rx0_fifo`` at pointer 12 against a cleared write pointer, and four
       words never written after the reset were read when the pipe
       restarted (Reset of one domain alone)
   * - Link resume ends only at a panel frame start at which no committed
       writer holds a ``LINE_LENGTH_NOMINAL`` write (the configuration
       registers' ``nominal_busy``). Any other copy running or waiting
       (``copy_busy``) defers the end by one frame start at most
     - A ``LINE_LENGTH_NOMINAL`` commit transferred in link resume just
       before the frame start that ended it restarted the loop after video
       had resumed, so video resumed unlocked on the new length (design
       review R28). A wait for every copy then let a configuration packet
       that commits in every source frame hold video off for ever (design
       review R31)

The change of release 1.2 added two flops and six gates to the layout of
release 1.1 as a functional change on the routed layout (Integration, Release 1.2), and
synthesis of the RTL with it gives the netlist that the layout is proved
equal to.
