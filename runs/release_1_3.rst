==============================================
Release 1.3: confined core branch and rx trees
==============================================

Release 1.3 wins back the idle margin of release 1.2 and gives every clock
tree room under its insertion limit. The ungated branch of ``core_clk`` now
ends in the control region, and the receive and link domains keep their
registers beside their own pins. The function is release 1.2's, and the
locked testbench passes unchanged. This is a new layout, built by ``make
flow`` from ``rtl/``, not a change on release 1.2's routed database.

What changed
============

- RTL (commit 1c660e1): the panel timing's read side, from ``waiting_slot``
  on, runs on ``read_clk`` behind ``u_gate_read``. The specification
  (Power, Confined core branch) gives the cases in which the read side stops
  and why nothing that counts is lost. No register moved between modules.
- Floorplan (commits 56178ea and 6a26cef): the control region takes the
  control units and every register on the ungated branch of ``core_clk``,
  traced from the pin, at 30% cell density (688 um high). The transmit
  region takes every register on ``link_clk`` and reaches up to the read
  channel of banks 2 and 3. A receive region in the south-west corner takes
  both stages of input 1's crossings and its window control.
- Flow (commit b3f2ea2): the change stage, release 1.1's reverse patch, the
  change-path report, the check against release 1.1's RTL and the
  ``[frozen]`` table left the head. Release 1.2 builds from its own commit.
- Checks (commits 0f75410 and 5b637d5): the idle check splits self-refresh
  by the plan's budget lines and fails above 13%, ``make
  check-clock-margins`` asks for 0.2 ns under each insertion limit, and
  ``make signoff`` runs both idle checks and the margin check.

The tree script did not change. With every ungated sink in the control
region and the receive region, it builds the ungated branch as one arm
along the south strip to the west riser and up it, with a tap in the
south-west corner on the way.

Runs on the way
===============

Every run below is a whole ``make flow`` on a working tree of the commit
named, read with the clock check, the flow-report check and, where given,
the idle checks. The first layout (the confined branch alone) is the one
that the issue's first measurement asked for.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Layout
     - Result
     - What followed
   * - Control region traced from the pin; the link crossings whole in the
       transmit region (before 56178ea)
     - global routing failed (GRT-0116): 12% of the die over, 117,536
       congestion units against 14,810 in release 1.2's first global
       route, almost all in the read channel of banks 2 and 3
     - the stream attributes' 192 load muxes stood in the transmit region,
       so each bit crossed the array three times (plan review R23); the
       crossings' logic was freed
   * - Confined branch alone: control region, link crossings free (before
       56178ea; rebuilt with the same figures)
     - routed, flow report passes; core 3.704 / 0.516 ns, rx0 2.461, rx1
       3.474, link 3.308 ns; idle 12.52% (9.562 of 76.400 mW), input 1
       12.65% (9.693 of 76.607 mW)
     - idle met the 13% target, but rx1 and link missed the 3.3 ns margin;
       the link crossings' far stages had followed their core stages
       north-west
   * - Every rx1 register in the south strip, the link registers in the
       transmit region (before 56178ea)
     - incremental global routing failed (GRT-0232), 3% of the die over,
       233% near (2304.6, 1449.0) um
     - too much of the receiver in a 308 um strip
   * - Only the ungated rx1 registers in the south strip (before 56178ea)
     - routed; rx1 3.032, link 2.427, rx0 2.185 ns, but core 4.082 / 0.619
       ns and a read clock 0.002 ns ahead of its capture registers; idle
       11.90%, input 1 12.22%
     - the core tree broke its limit (below)
   * - The same with the control region at 25% density
     - global routing failed, 5% of the die over
     - dropped
   * - The same with a rib repeater every 300 um instead of 600
     - core 4.354 / 0.897 ns
     - dropped
   * - The stream attributes' source stage kept with the transmitter on an
       ungated tap there
     - global routing failed, 883 nets across the array's west column
     - dropped
   * - Transmit region up to the read channel of banks 2 and 3, ungated rx1
       registers in the south strip
     - rx1 2.521, link 2.214, rx0 2.798 ns, core 4.203 / 0.767 ns
     - the core tree broke its limit again
   * - Transmit region up to the read channel, no receive region (commit
       56178ea)
     - core 3.769 / 0.440, rx0 2.702, rx1 3.378, link 2.815 ns; idle with
       input 1 12.92% (10.027 of 77.635 mW)
     - link fixed; rx1 0.078 ns over its margin and input 1 at the edge of
       13%
   * - Both stages of input 1's crossings and its window control in a
       south-west receive region (commit 6a26cef, kept)
     - core 3.666 / 0.446, rx0 2.748, rx1 2.487, link 2.413 ns; idle
       12.23%, input 1 12.26%
     - every tree 0.33 ns or more under its limit; released

The south-strip regions broke the core tree because the pixel pipe then
left the west strip. In the layouts with the ungated rx1 registers held in
the south strip the latest ``core_clk`` sinks were dither, matrix and packer
registers and bank 3's write data registers in the read channel of banks 2
and 3, on a pipe-gate tap at (2074, 1909) um. Their rib ran 1.3 mm along
that crowded channel from the west riser, and the tap extracted 0.48 to
0.75 ns later than the balance's placement estimate. In the kept layout no
dither, matrix or packer flop stands in that part of the array.

Receive and link trees
======================

The builder roots each rx and link tree at the middle of the pin's sinks,
and the root gate hangs below that first split. On the confined branch
alone, the latest rx1 sink (``u_rx1.u_timing.line_pixels[7]``, 3.474 ns)
sat behind this path from the rx1 pin at (757, 0) um:

::

    clkbuf_0_rx1_clk          buf_16       757.6    92.5   0.517 ns
    clkbuf_1_0__f_rx1_clk     clkinv_16    582.4  1044.5
    clkbuf_leaf_0_rx1_clk     clkinv_8     788.0   342.7   1.337 ns
    u_gate_rx1_window         sdlclkp_1    805.5   261.1   1.835 ns
    ...
    clkbuf_leaf_12__6215_     clkinv_8     707.9  1667.4   3.470 ns

The first split went 1 mm north and the branch came back to the window gate
260 um from the pin, because the rx1 window control and the rx1 stages of
input 1's crossings stood at y = 1,600 to 1,850 um, beside the crossings'
core stages in the control region. The receiver's timing and packet
registers followed them (``u_rx1.u_timing`` up to y = 2,062 um). The link
tree had the same shape: its first split stood at x = 2,649 um, 760 um
west of the pin, to reach the stream-attribute copies that had followed
their core stage north-west, and the transmit gate was clocked at 1.969 ns.

With the link registers in the transmit region and input 1's crossings in
the south-west corner, both trees stay beside their pins:

::

    rx1_clk latest u_rx1_enable_sync.stage1     2.487 ns, first split at (535.0, 160.5) um
    link_clk latest u_mode_sync.u_dst_far ...   2.413 ns, first split at (3055.8, 1749.0) um

Input 1's configuration data and timing now cross 1.8 mm on ``core_clk``
from the receive region to the configuration registers and the sequencer,
within one core stage.

Clock trees on the kept layout
------------------------------

From ``make check-clocks`` and ``make check-clock-margins`` on the layout
of commit 6a26cef:

::

    PASS insertion core_clk: 3.666 ns latest arrival over 9780 sinks, mean 3.322 ns (limit 4.0 ns, margin 0.2 ns)
    PASS insertion rx0_clk: 2.748 ns latest arrival over 3729 sinks, mean 2.543 ns (limit 3.5 ns, margin 0.2 ns)
    PASS insertion rx1_clk: 2.487 ns latest arrival over 3729 sinks, mean 2.299 ns (limit 3.5 ns, margin 0.2 ns)
    PASS insertion link_clk: 2.413 ns latest arrival over 3239 sinks, mean 2.275 ns (limit 3.5 ns, margin 0.2 ns)
    PASS skew core_clk: 0.446 ns among 9780 unscheduled flops (limit 0.6 ns)
    PASS sram read clocks: 12 SRAMs, each read clock at least 0.158 ns after its capture registers

Idle power
==========

The idle checks on the kept layout:

::

    full load     1337186 to 1765586 ns, 76.698 mW standard cells, clock tree 40.2%, ...
    self-refresh  1823424 to 2005764 ns, 9.381 mW standard cells, clock tree 47.8%, ..., stopped clocks: rx1_clk
    idle_power_pct = 12.23
    PASS idle power: 12.23% of full load, limit 13%

    full load     1094025 to 1521935 ns, 76.835 mW standard cells, clock tree 40.3%, ...
    self-refresh  1580263 to 1762602 ns, 9.423 mW standard cells, clock tree 48.0%, ..., stopped clocks: rx0_clk
    idle_power_pct = 12.26
    PASS idle power: 12.26% of full load, limit 13%

Full load fell by 1.44 mW against release 1.2 (78.14 mW), 1.8%. The
``core_clk`` tree's line in self-refresh fell by 1.46 mW, and the arms,
ribs and taps that left the ungated branch ran at full load as well, so the
two moves are the same branch.

.. list-table::
   :header-rows: 1

   * - Budget line (self-refresh, mW)
     - Plan
     - Release 1.1 layout (e1d8300)
     - Confined branch, rx1 registers south
     - Kept, input 0 live
     - Kept, input 1 live
   * - ``core_clk`` tree, its local gates and the trees below them
     - 2.0
     - 4.42
     - 2.86
     - 2.96
     - 2.96
   * - live input: its tree above and below its gates, receiver,
       configuration FIFO
     - 3.0
     - 3.31
     - 3.08
     - 3.03
     - 3.07
   * - panel timing, phase lock and compares
     - 0.8
     - 0.94
     - 0.77
     - 0.79
     - 0.79
   * - configuration, sequencer and sideband
     - 1.0
     - 1.06
     - 1.06
     - 1.06
     - 1.06
   * - everything else (link tree above its gate, synchronizers, the
       other input, gated trees, leakage)
     - 2.2
     - 1.49
     - 1.57
     - 1.54
     - 1.54
   * - standard cells in all
     - 9.0
     - 11.21
     - 9.34
     - 9.38
     - 9.42

The ``core_clk`` line stays 0.96 mW over the plan's 2.0 mW. What stays on
the branch is what runs in self-refresh: the control region's leaf trees
for 3,177 sinks (the sideband, configuration control, sequencer, loop,
compares, panel counters and the crossings' core stages), the local gates'
clock pins, the trunk from the root to the west riser and up it, and the
tap of input 1's crossings. Three quarters of the branch's leaf-tree wire
lay in the region already in release 1.2, so only the arms, ribs and taps
outside it could go (plan review R25). The live input's line is on plan.
The panel, lock and compares line fell by 0.15 mW, because the panel
timing's read side no longer runs in self-refresh. The
first column of measured figures is the layout with the ungated rx1
registers in the south strip (its core tree missed its limit), and the
figures of the confined branch alone were measured before the budget split
existed, so that layout has totals only (12.52% and 12.65% above). The
release 1.1 column comes from ``runs/idle_power.rst``. Release 1.2 changed
it by 0.01 mW in all.

Before and after
================

Release 1.2 figures are those of the README at commit 9666277 (run of
c336c24). Release 1.3 figures are from the flow and own checks on the
layout of commit 6a26cef, which the whole sign-off run of c2f21a1 rebuilt
unchanged and repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Idle power, input 0 live
     - 14.36% (11.222 of 78.139 mW)
     - 12.23% (9.381 of 76.698 mW)
   * - Idle power, input 1 live
     - 14.52%
     - 12.26% (9.423 of 76.835 mW)
   * - ``core_clk`` insertion / skew (ns)
     - 3.667 / 0.513
     - 3.666 / 0.446
   * - rx0, rx1, link insertion (ns)
     - 3.274, 3.405, 2.604
     - 2.748, 2.487, 2.413
   * - rx0, rx1, link skew (ns)
     - 0.083, 0.144, 0.132
     - 0.139, 0.144, 0.066
   * - Least SRAM read-clock margin (ns)
     - 0.118
     - 0.158
   * - Worst setup slack at ss, flow report (ns)
     - core 1.066, rx0 1.610, rx1 1.614, link 2.325
     - core 1.281, rx0 1.039, rx1 0.847, link 2.292
   * - Worst hold slack at ff, flow report (ns)
     - 0.127
     - 0.127
   * - Hold buffers
     - 0.34% (923 cells)
     - 0.24% (603 cells)
   * - Utilization
     - 55.3%
     - 55.4%
   * - Synthesized cells
     - 63,431
     - 63,615 (58,363 logic, 20,724 flops)

The synthesized count rose by 184 cells with the read side on its own
clock. Those cells were not traced. The outline is unchanged.

Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
c2f21a1 with an empty build folder took 78 minutes on this machine. Its
flow gave the same final DEF as the layouts above (MD5 51e48ca3...), and
the views it built matched the committed ones.

::

    SIGNOFF PASS kalij_bridge: 30 passed; not applicable: frozen, levels, faults, record
    sign-off command exit 0, own checks exit 0

Every own check passed, the flow report, floorplan, clocks with and
without the 0.2 ns margin, hold buffers, utilization (55.4%), equivalence
(43 gate copies folded, 14.5 s), the four-state reset check, the scan shift
through 16 chains, the port paths and both idle checks among them, with the
figures given above. Lines from the sign-off report:

::

    setup/func/ss_100C_1v60   0.88808 ns, hdmi1_ch2_data[17] to u_rx1.port_fall_ch2[17]$_DFF_NP0_/D
    setup/func/ff_n40C_1v95   0.19299 ns, hdmi1_ch2_data[17] to u_rx1.port_fall_ch2[17]$_DFF_NP0_/D
    recovery/func/ss_100C_1v60 0.72731 ns, u_core_reset.stage2$_DFF_PN0_/Q to u_gate_pipe.enable_q$_DFF_PP0_/RESET_B
    hold/func/ff_n40C_1v95    0.11609 ns, u_rx1.u_timing.video_pixels[73]$_DFF_P_/Q to u_rx1.u_packer.prev_pixels[84]$_DFF_P_/SCD
    drop/VPWR                 0.59694 % (at most 3)
    mutants all               27 of 30 caught (2 others proved equivalent)
    mutants control           17 of 20 caught (1 others proved equivalent, 1 set aside)

The least slack of the run is now the HDMI input setup at ff, 0.193 ns on
input 1, where release 1.2's sign-off run had 0.453 ns as its least. The falling-edge port
registers need their tree's insertion at ff (Budgets), and the rx1 tree is
0.9 ns shorter. The margin is positive and not listed as a miss, but it is
the first figure that a later shortening of a receive tree would take.
Recovery fell from 1.044 to 0.727 ns with the core reset synchronizer in
the control region, within the 0.5 ns that the specification's path table
allowed for it. The mutant survivors are those of release 1.2, none in the
panel timing's read side.

The release run on commit 8431828, the commit of these records, used the
build of that run, which ``make flow`` found unchanged:

::

    SIGNOFF PASS kalij_bridge: 31 passed; not applicable: frozen, levels, faults

Lock and record passed, so the figures agree with ``runs/signoff.csv``
within 2%. It took 61 minutes.

Not checked
===========

- The nominal runs on the final netlist ran in CI on a clean clone of
  c2f21a1 (22 of 22 steps passed), not in the sign-off run.
- The idle check's test that its budget lines add up to its total came
  after both runs (commit d0d7db9). It was seen to fail by hand on a copy of
  the instance report cut to two thirds (9.332 of 9.381 mW); ``make
  idle-power`` was not run again with it.
- No run reads the ports with the read gate closing and opening at every
  position in a frame; the specification's cases were worked by reading,
  and the locked testbench covers self-refresh, switches and resets.
- The receive region was sized from its cell area at the control region's
  density; other sizes and places were not tried.
