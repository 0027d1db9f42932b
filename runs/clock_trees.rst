============================
First clock trees to routing
============================

The clock-tree stage builds one tree from each clock pin with its skew
bounded to 0.3 ns, moves the enable flop of each root gate onto the gate's
own clock net, delays each SRAM read clock by one cell, and then repairs
setup and hold at ss_100C_1v60 and ff_n40C_1v95 together, after sourcing the
constraints again so that the port budgets follow the built trees. The
figures below are from the clock check on the final layout, with the
parasitics extracted at both corners, unless a line says otherwise.

Core insertion delay
====================

The tree builder's own choices gave ``core_clk`` an insertion delay of 3.43
to 3.50 ns by its estimate, but the latest arrival after extraction was
4.06 ns, over the 4.0 ns limit. The late sinks were the FIFO write registers
in the channels of the east macro column, behind the pipe gate:

::

    1  0.022  0.142  0.481  11.347 ^ u_gate_pipe.u_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    ...  ten tree levels ...
   13  0.079  0.147  0.347  13.669 ^ clkbuf_leaf_240__6197_/X (sky130_fd_sc_hd__clkbuf_16)
                  0.147  0.004  13.673 ^ u_fifo.frame_ptr[1]$_DFFE_PP0P_/CLK

Ten levels below the gate, several of them driving one or two loads, was the
cost of the builder's small leaf clusters. Leaf clusters of 30 sinks took a
level out and brought the extracted insertion to 3.93 ns. We also tried to
place the root gates before the tree is built, at the centre of all core
sinks (4.41 to 4.46 ns by the builder's estimate) and at the centre of each
gate's own sinks (3.89 to 3.97 ns), and both were worse than leaving them
where timing-driven placement put them, at the centre of the ungated sinks.

Enable flops
============

The builder moves each clock gate to the middle of its own sinks, up to
1 mm from its enable flop, which stays where placement put it. Clocking the
flop from the gate's net then stretched that net to 0.19 pF, with a slew of
0.57 ns at the flop and 0.51 ns of skew on ``rx0_clk``. The enable flop now
moves to the gate before it is reconnected, so it stands beside the gate as
planned.

SRAM read clocks
================

A ``clkbuf_2`` on each read clock left it only 0.014 ns after its latest
capture register on one macro. A ``clkdlybuf4s15_1`` has left it 0.13 to
0.30 ns after in every run since, at a cost of the same amount on the read
paths, which keep over 2 ns of slack at ss.

Capture registers
=================

Global placement had pulled some capture registers far from their macro
toward the bank select, so the routed read path of one macro drove 0.5 pF
(2.4 ns of slew at the register, against the 0.75 ns limit) and set the
worst core slack. Placement now puts each capture register back beside its
read-data pin, just outside the macro's read face. The worst core setup slack
at ss rose from 0.50 to 0.72 ns and no slew limit fails, but the core tree
changed with the sinks: its insertion delay went from 3.66 to 3.90 ns and its
skew from 0.35 to 0.57 ns. Bounding the builder's skew to 0.2 or 0.25 ns
gave 0.27 ns of skew but 4.31 ns of insertion, and estimating wires from the
maximum extraction rules during the tree and repair steps gave 4.37 ns and
0.71 ns. The bound of 0.3 ns stays.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` insertion (ns)
     - ``core_clk`` skew (ns)
     - Least read-clock margin (ns)
     - Worst core setup slack at ss (ns)
   * - builder's leaf clusters
     - 4.060
     - 0.369
     - 0.056
     - 1.221
   * - leaf clusters of 30
     - 3.932
     - 0.355
     - 0.045
     - not recorded
   * - enable flops beside their gates
     - 3.661
     - 0.381
     - 0.014
     - 0.840
   * - delay cell on the read clocks
     - 3.663
     - 0.353
     - 0.297
     - 0.502
   * - capture registers beside their macros
     - 3.896
     - 0.568
     - 0.134
     - 0.721

The RTL changed under these runs (62,087 to 62,337 synthesized cells), so
the rows are not a controlled series. The last row is the flow as it stands.
Its insertion and skew margins on ``core_clk`` are 0.10 and 0.03 ns, which is
too little for comfort, and the difference between the builder's estimate
and extraction is the open problem. Shift mode and the typical corner were
not timed here, and the clock-pin slew limit of sign-off (150 ps at
typical) was not measured.
