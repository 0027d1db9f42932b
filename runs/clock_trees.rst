===========
Clock trees
===========

The clock-tree stage lets the tree builder build every tree from its pin,
with the skew bounded to 0.3 ns, and then replaces the ``core_clk`` tree with
our own (``flow/core_tree.tcl``). The two core root gates stand beside the
south-centre pin, and a buffer there starts the ungated branch. Each of the
three branches runs as an arm of 16x inverters, one every 1.2 mm, along the
south strip to a riser in the row-end zone on each side of the SRAM array
and up it. Ribs leave the risers along the tile rows of the strips and along
the SRAM channels, and every rib carries taps, one for each branch in each
300 um tile or 350 um channel segment. The builder then builds a leaf tree
below each tap, and every tap is padded with delay cells up to the latest
one, by wires estimated from the placement. The nets above the taps have a
non-default rule of double width and spacing on met3 and met4. After the
tree, each root-gate enable flop is clocked from its gate's own clock net
through a delay line of its own, and each SRAM read clock gets a delay cell.

Core insertion delay
====================

On the RTL of ``9614d08`` the builder's core tree measured 5.065 ns of
insertion and 0.680 ns of skew after extraction, against 4.0 and 0.6 ns. Its
own estimate was already 4.32 to 4.39 ns, over 13 to 14 levels:

::

    [INFO CTS-0102]  Path depth 13 - 14
    [INFO CTS-0901]  Latency 4320.2 - 4387.3 ps, skew 67.2 ps, largest slew at a register 195.2 ps, wire 176732 um

The builder puts each branch point at the middle of the sinks below it, and
for this floorplan that is inside the SRAM array. It moved the pipe gate from
the west strip to the write channel of banks 1 and 2, and the read gate to
the read channel of banks 0 and 1. The trunk wandered 3.5 mm through
five inverter levels to reach a point 1.5 mm from the pin, so both gates were
clocked at 2.0 ns, and the ungated branch was padded by about 1 ns to match
them. Many tree nets then crossed a bank row in one of the 60 um column gaps,
which signal routing leaves full, and global routing sent them round instead.
The latest sinks (``u_panel.lf_word``, in the read channel of banks 0 and 1)
hung below such a net:

::

    clknet_9_4_0_core_clk  half-perimeter 427 um, routed 1998 um, slew 0.58 ns at its load

A later try with the gates held beside the pin gave a 5.7 mm route for a
net of 1.3 mm half-perimeter. Which nets get through a gap depends on the
congestion, so the extracted insertion came out 0.4 to 0.9 ns over the
estimate, by an amount that changed from one netlist to the next. When the gaps were closed to the
builder's own estimate as well, its tree rose to 18 levels and 5.7 ns.

The tree that replaces it never crosses a bank row above a tap. Arms run in
the south strip and the row-end zones, ribs along the channels, and only
leaf trees enter a column gap. A rib longer than 600 um gets a second buffer
there, because a long rib in a crowded channel is routed partly on met1 and
extracted up to 0.25 ns slower than its estimate. Taps of the SRAM clock pins are
kept apart from the flops beside them, since the builder padded a whole leaf
tree to reach a macro pin.

The balance is done on estimated wires, and these read the west side 0.10
to 0.15 ns fast against the east after extraction. That error sets most of
the skew left. Swapping pads after detailed routing by the extracted delays
was tried and dropped: it came after hold repair, left a hold miss of
38 ps on a scan path and raised the insertion by 0.06 ns.

Enable flops
============

The enable flops of the core gates hang on the pin net beside the gates. On
the other clocks they hang on the gate's clock net beside its driver. With
the flop on the net itself, the clock-pin slew at the typical corner read
200 ps at ``u_gate_rx1_pixel.enable_q`` and 182 ps at ``u_gate_tx.enable_q``
before this change, against 150 ps. A ``clkbuf_4`` beside each flop brought
every clock pin to 134 ps or less. It clocks the flop 0.24 to 0.33 ns later
than its gate, well inside the 1.0 ns allowed.

SRAM read clocks
================

A ``clkdlybuf4s15_1`` on each read clock keeps it 0.25 ns after its latest
capture register, at a cost of the same amount on the read paths, which keep
2.8 ns of slack at ss.

Results
=======

The figures are from the clock check on the final layout, extracted with
the kit's maximum rules at ss_100C_1v60 and minimum rules at ff_n40C_1v95.
Clock-pin slew at tt_025C_1v80 was measured in our own session with the
nominal rules, not by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``9614d08``)
     - After
   * - ``core_clk`` insertion (ns)
     - 5.065
     - 3.366
   * - ``core_clk`` skew among unscheduled flops (ns)
     - 0.680
     - 0.358
   * - ``core_clk`` levels, pin to flop
     - 13 to 15
     - 7 to 11
   * - ``rx0_clk`` insertion and skew (ns)
     - 2.212, 0.061
     - 2.199, 0.058
   * - ``rx1_clk`` insertion and skew (ns)
     - 2.550, 0.165
     - 2.566, 0.167
   * - ``link_clk`` insertion and skew (ns)
     - 2.031, 0.089
     - 2.014, 0.083
   * - Least read-clock margin (ns)
     - 0.249
     - 0.255
   * - Worst clock-pin slew at tt (ps)
     - 200
     - 134
   * - Worst core setup slack at ss (ns)
     - 1.414
     - 1.072
   * - Worst hold slack at ff (ns)
     - 0.060
     - 0.094
   * - Hold buffers, share of cell area
     - 0.27%
     - 0.18%
   * - Utilization
     - 55.0%
     - 55.0%

Worst setup slack at ss after extraction, by path group: ``core_clk``
1.072 ns, ``rx0_clk`` 5.404 ns, ``rx1_clk`` 5.484 ns, ``link_clk`` 2.157 ns,
resets 1.138 ns and crossings 1.517 ns, with no failing endpoint. Hold at ff
is met everywhere, worst 0.094 ns on ``rx0_clk``. The router ends with 0
violations and the antenna check with none. The flow took 2 min 27 s from a
clean build folder on eight threads, 32 s of it for the clock-tree stage.

To see how the tree stands up to small changes, we built it on two more
layouts: a placement at a target density of 0.58 instead of 0.6, and the
build at ``PIXELS_PER_CYCLE`` 2, whose netlist and outline both differ.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``core_clk`` insertion (ns)
     - ``core_clk`` skew (ns)
   * - as built
     - 3.366
     - 0.358
   * - placement density 0.58
     - 3.419
     - 0.456
   * - ``PIXELS_PER_CYCLE`` 2
     - 3.394
     - 0.418

Insertion keeps at least 0.58 ns in hand against its limit on all three.
Skew keeps at least 0.14 ns, and on the placement at 0.58 it lands just over the 0.45 ns we aimed
at. Variants of the balance tried on the way (rib lengths, riser places,
pad sizes) gave 0.36 to 0.53 ns of skew on the same placement, so the
estimate error, not the structure, sets the spread. Shift mode, and sign-off's own clock and timing checks,
were not run on this layout.

Local clock gates
=================

The local clock gates of the clock-gated design took ``core_clk`` to
4.225 ns of insertion and 0.622 ns of skew on the layout of 57af102, against
4.0 and 0.6 ns. Arrivals at ss on that layout, read tap by tap, show why.
Every tap is padded to the latest one, and without its pads the latest tap
was the one of the panel timing's line-word gate (``u_panel.u_gate_word``):

::

    tap          sinks  gates  rib (ns)  pads (ns)  latest sink (ns)  without pads (ns)
    clock_tap_39   100      1     1.912      0.000             3.985              3.985
    clock_tap_27   507      2     1.929      0.475             4.193              3.718
    clock_tap_18   835      3     1.912      0.619             4.225              3.606
    clock_tap_28   651      2     1.936      0.770             4.111              3.341

That gate clocks the 100 flops of ``lf_word``, which capture read data
beside the SRAM banks and lie over 1,534 by 993 um of the array. The tree
builder had put six levels below the gate. The configuration gates had four
inverter levels below them for their 553 flops each. The padded taps then
brought every other flop to the same 4.0 ns, while the ``lf_word`` flops
themselves spread over 0.41 ns and set the least arrival of the skew.

We tried three changes, each from the placement of that commit.

#. The trees below the local gates were taken out with the builder's core
   tree and built again in the leaf-tree pass. The builder gave the same
   depths (four levels for 553 flops, six for ``lf_word``), and its estimate
   of the latest tap rose from 3.935 to 3.963 ns. This was stopped before
   routing.
#. Each local gate was copied for every region of its flops, and for every
   150 flops in a region, 45 copies in all, each beside its flops. The
   latest tap fell to 3.618 ns in the estimate and the routed insertion to
   3.999 ns, but skew rose to 1.118 ns. A tap that carried both a gate and
   ungated flops was padded to the gated flops, and its own flops came out
   up to 0.8 ns early (``u_compare0.period_count``, ``u_sequencer.state``,
   ``u_config.u_underflows.count``, about 300 flops at 2.69 ns).
#. As the second change, with the gates and their copies on taps of their
   own (126 taps instead of 102). This is the layout that we keep.

.. list-table::
   :header-rows: 1

   * - Figure
     - 57af102 layout
     - Copies, shared taps
     - Copies, own taps
   * - ``core_clk`` insertion at ss (ns)
     - 4.225
     - 3.999
     - 3.732
   * - ``core_clk`` skew among unscheduled flops (ns)
     - 0.622
     - 1.118
     - 0.514
   * - Latest tap before padding, estimated (ns)
     - 3.935
     - 3.618
     - 3.420
   * - Worst setup slack at ss, ``core_clk`` (ns)
     - 0.683
     - 0.507
     - 0.860
   * - Worst hold slack at ff (ns)
     - 0.126
     - 0.117
     - 0.114
   * - Hold buffers, share of cell area
     - 0.42%
     - not read
     - 0.25%

The figures come from ``make check-clocks`` and the flow's final report on
each routed layout. The other clocks did not change (rx0 2.381, rx1 2.783 and
link 2.712 ns of insertion). With the kept layout the sign-off command's rtl
check passed with the copies (``--only rtl``), while our own equivalence
check first had no answer, because the copies had no partner in the RTL:

::

    diagnosis: registers without partner (clock gates): candidate u_compare0.u_gate_storage.u_cell_region1, ... and 41 more
    Verdict: INCONCLUSIVE (exit 2)

The check now folds each copy onto its original in its copy of the netlist
where the copy's clock, enable and test enable trace to the same nets
through buffers and inverter pairs. All 45 copies fold and the proof passes
in 10 s. ``make equiv-copy-case`` ties the enable of one copy of the
line-word gate high: that copy stays unfolded and the proof fails
(``INCONCLUSIVE (exit 2)``, 300 s), as it must. The case is not part of CI,
because it runs to the proof's time limit.

Receive line window
===================

The line window adds a root gate on each rx clock (``u_gate_rx0_window``,
``u_gate_rx1_window``) in front of nearly the whole receiver. The crossing
sources, the window control and the gate's enable flop stay on the ungated
branch, and so do the receiver's local gates, which take the window in their
enables (commit 7777125). The builder still builds each rx tree from its pin.
The clock-tree stage first moves each window gate to the middle of the flops
on its output net, where the builder roots their tree, so the branch from the
pin to the gate is the trunk.

The first layouts of the window missed the rx limit on ``rx1_clk``. A trace of
the latest rx1 flop showed the ungated branch climbing from the pin to the
crossing sources near the control region, 1.5 to 1.8 mm north, before it
reached the window gate at the receiver's middle, and the gated subtree
climbing again. These were tried on the working trees before 9a6efc7 and
7777125 and read with ``make check-clocks``:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - window gate beside the rx1 pin
     - rx1 insertion 3.95 ns
   * - the builder's root buffer and buffer list held to clock buffers
     - worse than without (figure not kept)
   * - a copy of each window gate for every tile of its flops
     - rx0 3.59 ns, rx1 3.49 ns
   * - the gated nets built first as their own trees
     - much worse (figure not kept)
   * - placement regions for ``u_rx0`` and ``u_rx1``
     - core skew 1.06 ns, global-route overflow 9,312
   * - the ungated crossing sources moved to the receiver's middle
     - global-route overflow of about 57,000
   * - window gate at the middle of its flops (kept)
     - rx1 3.682 ns with the local gates on the ungated clock

Commit 57c23e3 then put ``rx1_clk`` and ``rx1_rst_n`` at the west end of the
HDMI 1 pin group, the end nearest the receiver's packet and crossing logic,
and rx1 insertion fell to 3.090 ns. That layout missed core skew instead
(0.712 ns). Three flops of ``u_rx1_timing_sync`` behind a gate copy that
clocks only them arrived at 2.894 ns, 0.24 ns ahead of every other core
flop. Their tap carried local gates only and should have been balanced gate
by gate, but the builder had put a small tree under it, so the balance saw
buffers, not gates, and padded the tap as a whole. The balance now looks
through that tree (commit 33e4f54), and skew fell to 0.479 ns.

Commit e1d8300 froze the outline at release 1.0's, 5 um narrower and 3 um
lower than the cells asked for. On that placement the rx trees came out up
to 0.76 ns later than on the one before, with no change to their scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 9a6efc7
     - 33e4f54
     - e1d8300
   * - ``core_clk`` insertion / skew (ns)
     - 3.744 / 0.454
     - 3.810 / 0.479
     - 3.667 / 0.513
   * - ``rx0_clk`` insertion / skew (ns)
     - 2.729 / 0.128
     - 2.518 / 0.114
     - 3.274 / 0.083
   * - ``rx1_clk`` insertion / skew (ns)
     - 3.326 / 0.193
     - 3.054 / 0.162
     - 3.405 / 0.144
   * - ``link_clk`` insertion / skew (ns)
     - 2.113 / 0.110
     - 2.008 / 0.035
     - 2.604 / 0.132
   * - ``u_gate_rx0_window`` enable flop, offset (nominal) (ns)
     - -1.995 (-2.212)
     - not kept
     - -1.683 (-1.893)
   * - ``u_gate_rx1_window`` enable flop, offset (nominal) (ns)
     - -2.413 (-2.616)
     - not kept
     - -2.009 (-2.249)

Every figure is within its limit on all three layouts, and every enable flop
within 1.0 ns of its nominal offset. On the kept layout, rx1 has 0.095 ns in
hand. The builder's rx trees move by up to 0.76 ns between placements that
differ this little, so that margin is not a property of the design, and a
later placement change can take rx1 over 3.5 ns again. The latest rx0 flop
of the kept layout (``u_rx0.u_timing.h_active_last[0]``) sits behind seven
buffers of the ungated branch, a local gate of the timing unit and two
inverters, which the builder balances with the window gate's subtree. The window gate itself was not moved again.

The HDMI input setup at ff, 0.159 ns on ``hdmi0_ch1_data[37]`` in the release
run, is 0.426 ns on ``hdmi0_ch0_data[5]`` and 0.427 ns on
``hdmi1_ch2_data[5]`` on the kept layout (``make port-paths``), because the
later rx clocks give the falling-edge port registers more time.

Release 1.3
===========

On release 1.3's layout the ungated ``core_clk`` branch ends in the control
region, and the receive and link domains keep their registers beside their
pins. The cause of rx1's late insertion, the traces and the layouts tried
are in the run record (Release 1.3, Receive and link trees). From ``make
check-clocks`` on the layout of commit 6a26cef:

.. list-table::
   :header-rows: 1

   * - Figure
     - e1d8300 (releases 1.1, 1.2)
     - 6a26cef (release 1.3)
   * - ``core_clk`` insertion / skew (ns)
     - 3.667 / 0.513
     - 3.666 / 0.446
   * - ``rx0_clk`` insertion / skew (ns)
     - 3.274 / 0.083
     - 2.748 / 0.139
   * - ``rx1_clk`` insertion / skew (ns)
     - 3.405 / 0.144
     - 2.487 / 0.144
   * - ``link_clk`` insertion / skew (ns)
     - 2.604 / 0.132
     - 2.413 / 0.066
   * - Least read-clock margin (ns)
     - 0.118
     - 0.158

Every tree ends at least 0.33 ns under its limit, which ``make
check-clock-margins`` holds to 0.2 ns.

Enable flops against the nominal arrival
========================================

Until release 1.4 the clock check took as an enable flop's nominal offset
the arrival at its own gate's clock pin. The flop hung on that same net
through one ``clkbuf_4``, so the check compared the flop with itself less a
buffer and could not fail. Measured against the nominal arrival of its
clock (the mean arrival of the unscheduled flops), every enable flop of the
release 1.4 layout lay outside the 1.0 ns allowed:

::

    FAIL offset u_gate_pipe.enable_q$_DFF_PP0_: -2.899 ns against the nominal arrival of core_clk (within 1.0 ns)
    FAIL offset u_gate_rx1_pixel.enable_q$_DFF_PP0_: -1.101 ns against the nominal arrival of rx1_clk (within 1.0 ns)

The same check collected its sinks on the rising edge only, so the 240
falling-edge HDMI port registers were in neither insertion nor skew, and
the SRAM clock pins, which the macro model times on the falling edge, were
missing from insertion although the script meant to count them. The check
now takes the port registers at their falling-edge arrival after the
pin's falling edge, counts the SRAM write clocks for insertion, and holds
the read clocks to the 1.0 ns offset limit. The port registers sit beside
their pins, but the builder's rx trees reach them at 2.26 to 2.49 ns, close
to the other flops, so the rx skew stays far under 0.6 ns and the trees
needed no change.

The flow now moves each enable flop beside its gate, not beside its clock
net's driver (the ``u_gate_rx1_window`` flop stood 490 um from its gate),
and puts delay cells in front of its ``clkbuf_4`` until its estimated
arrival is within 0.1 ns of 0.5 ns ahead of nominal. The core flops got two
``clkdlybuf4s50_1``, a ``clkdlybuf4s25_1`` and a ``clkbuf_2`` each, the
others one or two cells. From ``make check-clocks``, with the new check on
both layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 layout
     - With the delay lines
   * - Enable flop offsets, ``u_gate_pipe`` and ``u_gate_read`` (ns)
     - -2.899, -2.896
     - -0.655, -0.635
   * - Enable flop offsets, rx0 pixel and window (ns)
     - -1.056, -1.295
     - -0.575, -0.516
   * - Enable flop offsets, rx1 pixel and window (ns)
     - -1.101, -1.322
     - -0.450, -0.492
   * - Enable flop offset, ``u_gate_tx`` (ns)
     - -1.368
     - -0.561
   * - ``core_clk`` insertion / skew (ns)
     - 3.666 / 0.446
     - 3.659 / 0.449
   * - ``rx0_clk`` insertion / skew with the falling edge (ns)
     - 2.748 / 0.151
     - 2.728 / 0.132
   * - ``rx1_clk`` insertion / skew with the falling edge (ns)
     - 2.487 / 0.144
     - 2.494 / 0.150
   * - ``link_clk`` insertion / skew (ns)
     - 2.413 / 0.066
     - 2.428 / 0.080
   * - Least read-clock margin (ns)
     - 0.158
     - 0.172
   * - Setup at ss into the pipe and read enable flops (ns)
     - 1.568, 3.028
     - 3.889, 3.971
   * - Hold at ff into the pipe and read enable flops (ns)
     - 2.294, 1.985
     - 1.410, 1.353
   * - Worst recovery slack at ss (ns)
     - 0.746 (``u_gate_pipe.enable_q``)
     - 1.320
   * - Worst setup slack at ss, all groups (ns)
     - 0.847 (``rx1_clk`` port path)
     - 0.846 (the same)
   * - Worst ``core_clk`` setup slack at ss (ns)
     - 1.281 (into ``u_gate_pipe.enable_q``)
     - 1.120
   * - Worst hold slack at ff (ns)
     - 0.127
     - 0.129
   * - Hold buffers, cells and share of cell area
     - 603, 0.24%
     - 642, 0.26%
   * - Utilization
     - 55.4%
     - 55.4%
   * - Idle power, input 0 and input 1 live
     - 10.67%, 10.66%
     - 10.71%, 10.71%
   * - Worst clock-pin slew at tt, enable flops and all sinks (ps)
     - 41, 136
     - 46, 135

With the old check the rx0 skew read 0.139 ns, without the port registers.
The slews were measured in our own session at tt_025C_1v80 with the
maximum-rule parasitics, not by sign-off.
The worst ``core_clk`` setup path is now ``u_lock.line_length`` to the
``GATE`` pin of ``u_panel.u_gate_settings``, which had 1.43 ns in the
release 1.4 layout. It moved with the placement that the flow redid from
the clock-tree stage, not with the enable flops. The hold buffers added at
the enable flops went down (the two on the window flops' outputs are gone),
and the 39 more elsewhere come from the same redone repair. The build at
``PIXELS_PER_CYCLE`` 2, laid out from scratch with the same flow, puts the
seven enable flops at -0.579 to -0.443 ns and passes every clock check,
with no negative slack in the flow's report. The sign-off command was not
run on either layout.
