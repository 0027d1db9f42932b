==========================
Kalij-Bridge specification
==========================

Kalij-Bridge is the digital core of a dual-input HDMI-to-eDP bridge for
hybrid-graphics laptops. Two HDMI 1.4 receive paths feed one pixel pipe, which
writes an alignment FIFO of twelve SRAMs. A panel timing generator reads the
FIFO and an eDP transmitter sends the pixels to the panel on four HBR lanes. A
vertical phase-lock loop trims the panel line length so that the selected
source lands within one line of the panel timing, and a sequencer holds the
panel in self-refresh while the source is switched, so the picture never
tears or blanks during a switch.

The block is one flat level, ``kalij_bridge``, implemented on sky130hd with
``sky130_fd_sc_hd`` cells and twelve ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The HDMI and eDP PHYs and the PLL are outside the block.
Port-level behaviour and the register map are in the interface document
(Kalij-Bridge interface). This document describes the units, their pipelines,
the clocks and resets, and the physical plan.

.. contents::
   :local:
   :depth: 1

Size parameter
==============

``PIXELS_PER_CYCLE`` on the top sets how many pixels the core side (source
select, pixel pipe and FIFO write packing) handles per core cycle. The block is
built at 4. At 2 the core carries 200 Mpixel/s, which serves panels up to
1920x1200, and the receive FIFOs overflow on a 2560-pixel line. Any other
value stops elaboration. The FIFO word is four pixels at both settings, so at
2 the write side completes a word every second cycle.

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
the crossing wrappers described under `Crossings and resets`_.

Clock gates
-----------

All clock gates are ``clock_gate`` wrappers around the kit's
``sky130_fd_sc_hd__sdlclkp_4``, with the test enable tied to ``scan_mode``.
The enable of a root gate is a flop placed beside the gate, with no logic
between them.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Branch
     - Enabled when
   * - ``u_gate_pipe``
     - ``core_clk``
     - source select, pixel pipe, FIFO write side
     - sequencer not in self-refresh, or a switch or lock in progress
   * - ``u_gate_read``
     - ``core_clk``
     - FIFO read side, link FIFO write side
     - sequencer in link resume or normal
   * - (none)
     - ``core_clk``
     - panel timing, phase compare and lock, sequencer, configuration,
       sideband
     - always
   * - ``u_gate_tx``
     - ``link_clk``
     - transmitter datapath (packer, scrambler, encoder)
     - link mode other than off
   * - ``u_gate_pixel`` in each receive path
     - ``rx0_clk``, ``rx1_clk``
     - pixel packer and receive FIFO write side
     - the input is selected and the pixel branch of ``core_clk`` runs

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
       edge detector in the destination; one event per four destination
       cycles at most
   * - ``async_fifo``
     - Gray-coded pointers with three-flop synchronizers
       (``rx_pixel_fifo``, ``link_pixel_fifo``, the configuration write FIFOs)

Every ``pulse_sync`` and ``async_fifo`` takes the resets of both its domains.
Each side brings the other side's reset in through a two-flop synchronizer
that is synchronized at both assertion and release, and uses it as a
synchronous clear. Because that synchronizer is one stage shorter than the
three-flop data path, the clear always arrives no later than the first data
bit that the far reset disturbed: a toggle that falls from 1 to 0 or a Gray
pointer that jumps to 0 never reaches the destination logic as an event or a
word count. A side keeps its valid and ready low while its own reset or the
synchronized far reset is active, so no transfer is accepted while the logic
behind either end is in reset.

Quasi-static values (a measured line count, the colour format, a link mode)
cross as a register held in the source domain and a ``pulse_sync`` event after
each change. The destination copies the register one cycle after the event,
which is at least three destination cycles after the value settled.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What happens to traffic in flight
   * - ``rx0_rst_n`` or ``rx1_rst_n``
     - The receive path clears its decoders, packets and packer. Words in its
       ``rx_pixel_fifo`` are discarded on both sides and a half-sent packet
       is dropped. If the input was selected, the alignment FIFO stops being
       written mid-frame. The reader keeps its pace and shows the stale part
       of the FIFO until the next panel frame start, when the read address is
       loaded with the next source frame start, so the picture is displaced
       for one frame at most. After release the input reports no source until
       a full frame has been measured.
   * - ``core_rst_n``
     - Everything on ``core_clk`` returns to its reset value: configuration,
       sequencer (normal, input 0 selected, link mode off), panel timing and
       both FIFOs' core sides. The receive paths drop their pixel words while
       the core is in reset. The transmitter sees link mode off and drives
       ``edp_tx_enable`` low. After release the sequencer starts link
       training as from self-refresh.
   * - ``link_rst_n``
     - The transmitter and the link side of ``link_pixel_fifo`` clear, and
       ``edp_tx_enable`` falls. The sequencer sees the reset through a
       ``pulse_sync`` and, from any state that drives the link, goes to link
       resume: the link restarts with TPS1 and TPS2 before any pixel is sent.

An access in the first cycle after a reset ends is accepted or refused as the
interface document states for each port.

Modes
=====

``func`` is the mission mode. In ``shift`` mode, ``scan_mode`` and ``scan_en``
are 1, every clock runs at 25 MHz, the reset synchronizers pass their pin
straight through so that resets held inactive at the pins stay inactive, and
every clock gate's test enable is on. Capture mode is not signed off.

Every flop is a scan flop. Sixteen chains stay inside one clock domain each:
two for each receive clock, two for ``link_clk`` and ten for ``core_clk``,
balanced within a domain. No chain ends on the first stage of a synchronizer.
The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are
stitched after the first global placement.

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
       and the derate; six only between neighbouring registers
   * - receive and link stage
     - 14.9 - 0.45 - 0.48
     - 13.97 ns, about nine complex gates
   * - HDMI input to first register
     - 14.8976 - 6.7 (input delay) - 0.45
     - 7.75 ns for the input buffer, wire and setup
   * - eDP clock to output
     - 14.8148 - 5.9 (output delay) - 0.45
     - 8.46 ns from the lane register's clock
   * - sideband in and out
     - 10.0 - 5.0 - 0.3
     - 4.7 ns each way
   * - SRAM read to capture register
     - 5.0 (falling edge to next rising edge) - 0.58 (macro output, typical
       0.53 plus 10%) - 0.3 - 0.48
     - 3.6 ns of wire and buffering

The budgets count from the mean clock arrival of each domain at its port
registers, which is how the limits time the ports. The HDMI PHY must
therefore present data within its window relative to the clock as it
arrives at those registers, one insertion delay after the clock pin. The
integration notes give the measured insertion delay. A PHY that changes data
at its clock pin without that allowance breaks hold at the input registers,
which the sign-off timing does not show; this stays an open item.

Floorplan
=========

The outline is a rectangle of 1.4:1. Its core area is sized as
(macros + 1.15 x cells after scan + taps) / 0.55, where the 15% allows for
the tree, repair and hold buffers, and utilization is measured on the final
placement as every standard cell but fill and decap, plus taps and macros,
over the core area, within 53 to 57%. The twelve macros take 3.41 mm2
(683.1 x 416.54 um each). With the planned 5.5 mm2 placed, the core is about
10.7 mm2, 3,870 x 2,765 um. The first synthesis replaces that estimate, and
the floorplan script computes the outline from the synthesized area.

The four banks are rows of three macros in the north part of the core. Bank 0
is unflipped and the rows alternate, so the read faces of banks 0 and 1 share
one channel and those of banks 2 and 3 another. There are five horizontal
channels: below bank 0 (its write face), between banks 0 and 1 (reads),
between banks 1 and 2 (writes), between banks 2 and 3 (reads), and above bank
3 (its write face), below the north core edge. Channels are about 100 um high
and at least 14 um, so their rows get taps. Macros stand at least 60 um apart
and from the row ends, where each port's address and control registers sit.
Four rows and five channels take about 2,170 um of height. Write data comes
from the pixel pipe on the west and read data leaves to the bank select on
the east.

.. code-block:: text

    north: sb_*, scan_*
   +------------+---------------------------------------+-----------+
   | sideband,  |  write channel                        |           |
   | config,    |  bank 3   [SRAM] [SRAM] [SRAM]  (MX)  |  bank     |
   | sequencer  |  read channel                         |  select,  |
   |            |  bank 2   [SRAM] [SRAM] [SRAM]        |  panel    |
   | HDMI rx 0  |  write channel                        |  timing,  | east:
   |            |  bank 1   [SRAM] [SRAM] [SRAM]  (MX)  |  link     | edp_*,
   | pixel pipe |  read channel                         |  FIFO,    | link_clk
   |            |  bank 0   [SRAM] [SRAM] [SRAM]        |  eDP tx   |
   |            |  write channel                        |           |
   |            +---------------------------------------+           |
   |            |  HDMI rx 1    core clock root, gates  |           |
   +------------+---------------------------------------+-----------+
    west: hdmi0_*, rx0_clk    south: hdmi1_*, rx1_clk (west half),
                              core_clk (centre)

Signals route on met1 to met4 only, so nothing crosses a macro. The placement
scripts find the capture, write and port registers by name and place them
beside their macros and pins.

Power
=====

Supply straps run on met4 (vertical) and met5 (horizontal) over the standard
cell rows on met1. Over the macros, met5 straps join their met4 ``vccd1`` and
``vssd1`` pins, which are the same nets as the cells' ``VPWR`` and ``VGND``.
The chip feeds the block at the ends of the met5 straps on the east and west
edges, and those points are the sign-off power sources. Static IR drop must
stay within 3% of the supply on each rail with 5 mW in every macro. The block
is one level of the chip, so the chip's own drop to these feed points comes
on top and is budgeted by the chip team.

The idle limit is met by the clock gates of the Clocks section. In
self-refresh with one input live, the pixel pipe, the FIFO, the link FIFO,
the transmitter datapath and both receive pixel paths stop, and only
decoding, timing and packet logic of the live input, panel timing, phase
logic, sequencer and configuration run.

Clock trees
===========

Each clock has one tree from its pin. The limits are an insertion delay of
at most 4.0 ns on ``core_clk`` and 3.5 ns on the others, skew of at most
0.6 ns among unscheduled flops, and scheduled offsets within 1.0 ns of
nominal, all at the slow corner. The farthest core sinks lie about 4.5 mm of
wire from the south-centre pin. With a ``clkbuf_16`` every millimetre (about
0.6 ns per mm at ss), the root gate and three leaf levels, insertion comes
to 3.5 to 4.3 ns, so the core tree has little margin. Its trunk runs on wide
met3 and met4 from a root at the centre of the core sinks.

The only planned offsets are the root-gate enable flops, which are clocked
early so that the enable meets the gate's setup. The SRAM read clock gets no
early offset. Read data is launched by the falling edge, and the macro model
drives it unknown shortly after the next rising edge, an arc that the
Liberty does not state, so static timing would pass a capture register
clocked after the macro. Each macro's read clock therefore arrives no earlier
than its capture registers' clock, and an own check measures that difference
on the built tree. Every offset goes into the offsets table with its
register group, the offset, the setup slack it buys at ss and the hold it
costs at ff. Hold is met at ff with hold buffers under 2% of cell area.
