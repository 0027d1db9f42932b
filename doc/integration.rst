==============================
Kalij-Bridge integration notes
==============================

Kalij-Bridge is the digital core of the dual-input HDMI-to-eDP bridge. It is
handed over as one hard block, ``kalij_bridge``, on sky130hd, with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. It takes two HDMI 1.4
streams as TMDS characters from two HDMI PHYs, and sends four eDP lanes of
8b/10b symbols to an eDP PHY. A register port on the core clock (the
sideband) controls it. The HDMI and eDP PHYs, the PLL, HDMI hot plug,
DDC and EDID, and the eDP AUX channel are the chip's.

What the block does is in the specification (Kalij-Bridge specification),
and every port and register is in the interface document (Kalij-Bridge
interface). These notes give what the chip must provide and what it gets.

Outline and pins
================

The outline is a rectangle of about 1.4:1, frozen since release 1.0. The die
measures 3,453.7 x 2,475.2 um (8.549 mm2) with 8.424 mm2 of core, in the
sign-off runs of releases 1.1, 1.2 and 1.3, as in release 1.0. The pins did
not move.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``hdmi0_ch{0,1,2}_data[39:0]``, ``rx0_clk``, ``rx0_rst_n``
   * - south, west half
     - ``hdmi1_ch{0,1,2}_data[39:0]``, ``rx1_clk``, ``rx1_rst_n``
   * - south, centre
     - ``core_clk``, ``core_rst_n``
   * - east
     - ``edp_lane{0,1,2,3}_data[39:0]``, ``edp_tx_enable``, ``link_clk``,
       ``link_rst_n``
   * - north
     - sideband (``sb_*``), test (``scan_*``)
   * - east and west
     - power feed points on met5 (see Power)

Signals use met1 to met4 only, so the chip may route over the block on met5
between the supply straps.

Clocks
======

The chip provides four clocks, which need no relation to each other.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Setup uncertainty in the block
   * - ``core_clk``
     - 100 MHz
     - chip PLL
     - 0.3 ns
   * - ``rx0_clk``, ``rx1_clk``
     - up to 67.125 MHz (a quarter of the TMDS character rate)
     - HDMI PHY 0 and 1
     - 0.45 ns
   * - ``link_clk``
     - 67.5 MHz (a quarter of 270 Msymbols/s, HBR)
     - eDP PHY
     - 0.45 ns

Jitter of the chip's clocks must stay within those uncertainties, and hold
is timed with 50 ps. The SRAM read data leaves the macros after the falling
edge of ``core_clk``, and its 5 ns budget to the next rising edge assumes a
duty cycle of 50%, so the PLL's duty-cycle error comes out of that budget. In
shift mode every clock runs at 25 MHz.

An input whose PHY stops its receive clock (no source, or a cable pulled)
leaves the input's ``source_present`` at its last value, because the time-out
that clears it counts receive clocks. The chip should hold that input's reset
while its PHY has no clock. The reset clears ``source_present``, and the
sequencer then treats the input as absent.

Resets
======

Each domain has its own active-low reset pin, ``core_rst_n``, ``rx0_rst_n``,
``rx1_rst_n`` and ``link_rst_n``. A pin asserts its domain asynchronously, and
the block releases it through a two-flop synchronizer on the domain's clock,
so that clock must run for the release. A reset pin must stay low for at
least four cycles of the slowest running clock, about 60 ns with every clock
at speed.

The resets need no order. At power-up the chip should hold all four low until
their clocks are stable. After that, any one of them may be asserted alone at
any time, for example a receive reset when a source is unplugged or a link
reset when the eDP PHY is restarted. The specification (Crossings and resets)
says what each one does to the traffic in flight.

After ``core_rst_n`` is released, the block switches to input 0 as it would
from self-refresh: it locks the panel timing to the source in the wide
range, trains the link and starts video at a panel frame start, so the first
frame shown is whole. The panel must therefore be powered and set up over
AUX before the link training starts. A panel other than the one of the reset
values can be programmed over the sideband after the release, and its
committed line length restarts the lock loop with no write to ``SWITCH``
(Kalij-Bridge interface, Nominal line length). With no source on input 0,
the link stays off until software writes ``SWITCH``. Software can train the
link again later by setting ``CONTROL`` bit 0 to 1 and back to 0, which
takes the panel through self-refresh and link resume, or by a link reset.

eDP link
========

The block has no AUX channel. It sends TPS1 and then TPS2 for the times in
``LINK_TRAIN`` (10 us each at reset), with no feedback from the panel, and
then the idle pattern and video. The chip must set the panel up over its own
AUX channel before that (four lanes, HBR, self-refresh enabled), and the
panel must accept training without an AUX handshake. ``edp_tx_enable`` is 1
while the main link is on, and the PHY can use it to power the lanes down.

Port timing
===========

The HDMI and eDP budgets count from the clock pin, as the PHYs launch and
capture against the clock at our pin. The sideband budgets count from the
mean clock arrival at the sideband port registers, because the chip's own
sideband logic sits on a tree balanced against ours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Reference
     - Budget
   * - ``hdmi0_*``, ``hdmi1_*``
     - ``rx0_clk``, ``rx1_clk``
     - clock pin
     - data may change from 0 ns after the rising edge and must be valid
       6.7 ns after it, until the next rising edge
   * - ``edp_*``
     - ``link_clk``
     - clock pin
     - 5.9 ns of setup and 0 ns of hold left for the PHY
   * - ``sb_valid``, ``sb_write``, ``sb_addr``, ``sb_wdata``
     - ``core_clk``
     - mean arrival
     - 5.0 ns input delay, 0 ns hold
   * - ``sb_ready``, ``sb_rvalid``, ``sb_rdata``, ``sb_irq``
     - ``core_clk``
     - mean arrival
     - 5.0 ns output delay, 0 ns hold

The HDMI data is captured on the falling edge of the receive clock, so the
receive clocks must have a duty cycle between 45% and 55% at the pin. The
worst slacks on the layout of release 1.6 (commit 8b4ab3d) are 1.084 ns of
setup at ss, 0.224 ns of setup at ff and 5.639 ns of hold at ff through the
HDMI inputs, and 4.399 ns of setup at ss and 1.028 ns of hold at ff through
the eDP outputs (``make port-paths`` in its sign-off run). The chip's sideband logic must see ``core_clk`` within 0.5
ns of the block's mean arrival in the table below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit at ss
     - Mean arrival at the port registers, ss
     - Mean arrival at the port registers, ff
     - Tree
   * - ``core_clk``
     - 4.0 ns
     - 3.246 ns
     - 1.226 ns
     - scripted trunk and ribs from the south-centre pin, root gates beside
       the pin, local gates copied by region on taps of their own, SRAM
       clocks
   * - ``rx0_clk``
     - 3.5 ns
     - 2.631 ns
     - 0.956 ns
     - input 0's receiver behind its window gate, its pixel gate and the
       receive side of its FIFOs
   * - ``rx1_clk``
     - 3.5 ns
     - 2.622 ns
     - 0.966 ns
     - the same for input 1
   * - ``link_clk``
     - 3.5 ns
     - 2.213 ns
     - 0.809 ns
     - the transmitter behind its gate, the link FIFO's read side, the
       synchronizers and the resume watch

The mean arrivals are sign-off's on the layout of release 1.6 (commit
8b4ab3d). The project's clock check on the same layout gives a latest
``core_clk`` arrival of 3.689 ns at ss and a skew among unscheduled flops
of 0.472 ns, within the specification's 4.0 and 0.6 ns, and latest receive
and link arrivals of 2.776, 2.829 and 2.312 ns, with the falling-edge HDMI
port registers counted from the falling edge.
The setup and hold figures of the block, the SRAM read clock's margin and
the hold-buffer share are estimates, because the kit's SRAM Liberty is
typical only and every corner reads it with a 10% derate.

The block is timed with every input driven by a ``sky130_fd_sc_hd__buf_4``
and every output loading 20 fF, so the chip's drivers and loads must be no
weaker and no heavier. The hand-off Liberty views give the port arcs from the
clock pins.

PHY data formats
================

Each HDMI PHY delivers whole, word-aligned 10-bit characters, four per
channel per receive clock, with the first character in bits [9:0] and bit 0
of a character first on the wire. Character alignment is the PHY's job. The
block deskews the three channels by up to seven characters.

The eDP PHY gets four 10-bit symbols per lane per link clock, symbol 0 (sent
first) in bits [9:0] and bit 0 of a symbol first on the wire. The lanes are 0
while the link is off and in reset.

Configuration identifier
========================

Configuration writes can arrive in vendor-specific InfoFrames on either HDMI
input. They are recognized by the identifier 0x42, 0x4A, 0x4B in PB1 to PB3
(as an OUI sent least significant byte first, 0x4B4A42). This is the
project's own value and not a registered IEEE OUI. The chip team must replace
it with an OUI that it owns before the chip is released. The value is compared
in one place, the ``is_config`` term of ``packet_receiver``. The reference
model (``CONFIG_IDENTIFIER`` in ``model/packets.py``) and the testbenches that
build packets (``tb/tb_pkg.sv``, ``tests/unit/hdmi_rx_tb.sv``) must change
with it.

Power
=====

The block has one supply pair, ``VPWR`` and ``VGND``, which are also the
macros' ``vccd1`` and ``vssd1``. Straps run on met4 (vertical) and met5
(horizontal, 1.6 um wide, one ``VPWR`` and one ``VGND`` in every 27.2 um). The
met5 straps reach the east and west edges, and their ends are the feed points,
about 90 of each net on each edge at the current outline. The chip must
connect every one of them.

The block's static IR drop is held to 3% of the supply on each rail, measured
from the feed points with 5 mW in every macro, in functional mode at the slow
corner. The drops of the levels add, so the chip's own drop from its pads to
the feed points comes on top of this and must be budgeted by the chip team.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - static drop on ``VPWR`` from the feed points
     - 3% of the supply
     - 0.60%
   * - static drop on ``VGND`` from the feed points
     - 3% of the supply
     - 0.58%
   * - power at full load (workload run, ss, SRAMs at 5 mW each)
     -
     - 170.8 mW
   * - standard-cell power in self-refresh with one input live
     - 15% of full load
     - 14.36% (11.22 mW against 78.14 mW) with input 0 live, 14.52% with
       input 1 live

Scan
====

Every flop is a scan flop on one of sixteen chains. A chain stays in one clock
domain, so each shifts on its own clock and needs no lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``rx0_clk``
     - 1,925 and 1,926, chain 0 led by the 120 falling-edge port registers
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - ``rx1_clk``
     - 1,925 and 1,926, chain 3 led by the 120 falling-edge port registers
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``link_clk``
     - 1,620 each
   * - ``scan_in[15:6]``, ``scan_out[15:6]``
     - ``core_clk``
     - 978 each, but 980 on chain 8

In shift mode ``scan_mode`` and ``scan_en`` are 1, all four clocks run at 25
MHz, and the four reset pins are held high. The reset synchronizers then pass
their pins straight through and every clock gate is open. A chain port has a
quarter of the 40 ns period, 10 ns, on the chip's side, against its chain's
clock at the port registers. The HDMI, eDP and sideband ports keep their
functional budgets in shift mode, all counted from the mean clock arrival at
their port registers. Only shift is signed off. Capture mode is not, so the
chip's test plan must time capture itself.

In functional mode ``scan_mode``, ``scan_en`` and every ``scan_in`` must be
held at 0, as the functional constraints assume. ``scan_out`` is not timed in
functional mode.

Hand-off views
==============

``make handoff`` builds the views from the routed database, and the LEF and
Liberty files are committed under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with the cell and SRAM layouts merged
   * - LEF
     - outline, signal pins, obstructions on met1 to met4, met5 supply straps
       as power pins on the east and west edges
   * - Liberty
     - ``func`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, ``shift`` at
       ss and ff, each written in a session with one corner loaded
   * - netlist
     - Verilog gate netlist with the scan chains stitched, with and without
       supply pins
   * - SPEF
     - parasitics at each of the three corners
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - clock offsets table
     - runs/clock_offsets.rst, written from the final layout by ``make signoff``

Release 1.2
===========

Release 1.2 is release 1.1's layout with a functional change made on it: a
committed nominal line length restarts the lock loop, and a return from
self-refresh after it waits for lock. The block has no spare cells, so the
change is an all-layer one. Two scan flops and six gates were placed in
free sites beside their loads, every cell of release 1.1 kept its place,
and only the nets whose pins changed were routed again, on met1 to met4.
The outline, pins, power grid and clock trees are those of release 1.1. The
two flops are ``core_clk`` sinks on an existing leaf of the tree and sit on
scan chain 8, which now holds 980 flops. The hand-off Liberty moved by under
0.1 ps, and the LEF did not change.

``make flow`` first rebuilds release 1.1's layout from release 1.1's RTL,
which a committed reverse patch of the change gives from the RTL in a copy
in the build folder, and then runs the change as a stage of its own. The
rebuilt base gives release 1.1's final DEF unchanged, so a chip team that
holds release 1.1 can compare the two layouts cell by cell. Release 1.1
itself stays buildable from its own commit. The record of the change lists
the cells, the nets and the new paths' slack (run record, Release 1.2:
change on the routed layout).

Release 1.3
===========

Release 1.3 is a new layout of release 1.2's function, laid out again by
``make flow`` from ``rtl/``. The ungated branch of ``core_clk`` now ends in
the control region under the sideband pins, so in self-refresh the rest of
the core tree stands still, and idle power is 12.2% of full load with
either input live. The outline and pins are unchanged. The placement, the
clock trees, the hand-off views and the offsets table are new, and the
hand-off Liberty of the ports moved with the trees: the receive and link
trees are 0.2 to 0.9 ns shorter than in release 1.2, so a chip team that
budgeted the ports from release 1.2's views should read them again. The
one RTL change clocks the panel timing's read side from the read branch.
Ports and registers behave as in release 1.2 (Kalij-Bridge specification,
Power, Confined core branch).

Release 1.2 is no longer what ``make flow`` builds. It stays buildable from
its own commit, 525f924: a checkout of that commit and ``make flow`` there
rebuild release 1.1's layout and the change on it, and ``make signoff``
there repeats its sign-off.

Release 1.4
===========

Release 1.4 has release 1.3's RTL, layout and hand-off views, and ``make
flow`` builds the same final DEF. Its testbench is finished, and the
specification and interface document now state the outcomes that the new
runs check (the relock wait, a far nominal length while streaming, a
self-refresh request in a switch's link resume, a link reset in
self-refresh). Software that read these cases from release 1.3's documents
should read them again. The idle figure is now measured with real pictures
in the full-load window: 10.67% with input 0 live and 10.66% with input 1
live (runs/release_1_4.rst, Idle power).

Release 1.5
===========

Release 1.5 is a new layout of the RTL with eight functional mends, each
listed with its reason in the specification (RTL freeze). What software
and the chip see of them:

- A return from self-refresh waits until the loop has held lock on the
  input shown for 64 core cycles since its latest restart, whatever
  restarted it (a commit, a packet, a failed switch or a nominal length
  committed while streaming). A restart or a lost lock in link resume takes
  the link off again. The receive pixel gate then opens 32 cycles after the
  pipe gate, so a return takes about 1 us longer than in release 1.4.
- A committed ``LINE_LENGTH_NOMINAL`` returns the panel's total line count
  to ``PANEL_V``, so a new panel takes effect with no write to ``SWITCH``.
- The matrix, offsets and dither settings of the pixel pipe change only at
  a source frame start, so a committed setting can reach the lanes one
  frame later than before.
- One closed line counts at most one line-window miss, a packet whose first
  character is not TERC4 on one channel is counted as dropped, and two
  packet errors in one clock count two.
- Each side of the receive and link FIFOs clears on the far domain's reset
  even while its own clock branch is stopped.

The outline, pins and power grid are unchanged. The placement, clock
trees, hand-off views and offsets table are new. The root-gate enable flops
are now clocked about 0.5 ns ahead of their trees' nominal arrival through
delay lines, instead of at their gates, and the SRAM read clocks are listed
as scheduled offsets. A chip team that budgeted the ports from release
1.4's views should read them again.

Release 1.6
===========

Release 1.6 is a new layout of the RTL with two functional mends, each
listed with its reason in the specification (RTL freeze):

- A return from self-refresh waits at the end of link resume only for a
  configuration copy that loads a new ``LINE_LENGTH_NOMINAL``. Any other
  copy delays video by one panel frame start at most, so a source that
  sends a configuration packet in every frame no longer keeps the panel
  without video.
- A packet whose first character carries a code other than the island
  guard band on channels 1 and 2 is counted in ``PACKET_ERRORS``, and the
  packets after it in the same island are received.

The outline, pins, power grid and flow are unchanged. The placement, clock
trees, hand-off views and offsets table are new, so a chip team that
budgeted the ports from release 1.5's views should read them again.

Open items
==========

No target of the specification is missed, and the project's pending list
is empty.
Idle power keeps 1.7 mW in hand against the release target of 13% with
either input live, and 3.5 mW against the specification's 15%, measured
against a full load of real pictures. The receive and link trees end at
least 0.67 ns under their insertion limits. A source that changes its line timing in
self-refresh keeps its receiver's window open until the next frame start
and through the frame that measures it again (``WINDOW`` counts these).
Idle power is higher while the window stays open, by an amount that was not
measured.
