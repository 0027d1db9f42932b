==========
Idle power
==========

The idle target compares the standard-cell power of two windows of the
testbench's workload run: full load, in which input 0 streams 2560-pixel lines
to the panel, and self-refresh with input 0 live and input 1 stopped. Idle must
stay under 15% of full load. The twelve SRAMs are left out of both figures,
because sign-off counts them at 5 mW each.

``make idle-power`` runs the workload on the final netlist with the kit's cell
models. The run prints its windows and verdict, and two more runs of the same
workload under ``tests/power/kalij_bridge_power_tb.sv`` dump the design's
value changes over one window each and count each clock's edges in it. Static
power analysis then reads the slow Liberty, the final netlist, the functional
constraints with the clock trees built, the slow-corner SPEF (the kit's
maximum extraction rules) and one dump, in a session for each window.
``make idle-power-case`` repeats this on a copy of the netlist with
``tests/cases/power_gate_tx_held.sed``, which ties the enable of
``u_gate_tx`` high.

Result
======

The check first ran on the final netlist of an earlier flow (83,168 cell
instances without fill, decap and taps), whose workload did not pass on the
netlist: 33.32% (99.29 mW full, 33.09 mW self-refresh). It then ran on the
layout of commit 7d5615f, where the workload passes on the netlist, in
12 minutes on four threads:

::

    full load     1337194 to 1765594 ns, 96.982 mW standard cells, clock tree 36.3%, 100.0% of pins annotated, stopped clocks: none
    self-refresh  1823432 to 2005771 ns, 32.007 mW standard cells, clock tree 37.6%, 100.0% of pins annotated, stopped clocks: rx1_clk
    idle_power_pct = 33.00
    FAIL idle power: 33.00% of full load, limit 15%

The miss stays listed in signoff/pending. The breakdown below is from the
first run; the second moved each part by a few percent at most.

The gates do their part. In self-refresh ``u_gate_pipe``, ``u_gate_tx`` and both
receive pixel gates stay closed for the whole window, and ``u_gate_read`` runs
for 770 cycles until the stream stops at the next panel frame start. What
remains is logic that is never gated:

.. list-table::
   :header-rows: 1

   * - Part
     - Full load (mW)
     - Self-refresh (mW)
   * - ``core_clk`` tree above the gates and on the ungated branch
     - 8.48
     - 8.48
   * - ``rx0_clk`` tree, ``link_clk`` tree above its gate
     - 4.02
     - 4.02
   * - ``u_rx0`` and ``u_rx0_cfg_fifo``
     - 6.53
     - 6.04
   * - ``u_config``
     - 5.32
     - 5.32
   * - ``u_panel``, ``u_lock``, ``u_compare0``, ``u_compare1``
     - 4.20
     - 4.18
   * - ``u_msa_sync``, ``u_sideband``, ``u_sequencer``, synchronizers
     - 3.26
     - 3.09
   * - gated branches, transmitter datapath, input 1, the rest
     - 67.47
     - 1.94
   * - standard cells in all
     - 99.29
     - 33.09

Most of the idle power is clock-pin power of flops that see every edge. At
ss_100C_1v60 a scan flop takes about 2.5 uW at 67 MHz with its data still,
and ``u_config`` alone has 1,470 flops on the ungated branch of ``core_clk``.
The rows above the last two hold the logic that the specification keeps
running in self-refresh, and they come to 31.1 mW, about twice the 14.9 mW
that 15% allows. Root gates alone can't meet the target, so the configuration
storage and the ungated part of the ``core_clk`` tree are where the design
must change. No such change is made here.

Clock-gated design
==================

The plan's power section then added local clock gates on storage that
changes rarely, the decode stop of channels 1 and 2 while the pixel path is
off, and the falling-edge port registers. The check ran on the layout of
commit 57af102, which holds all of them, in about 12 minutes:

::

    full load     1337186 to 1765586 ns, 82.016 mW standard cells, clock tree 41.3%, 100.0% of pins annotated, stopped clocks: none
    self-refresh  1823424 to 2005764 ns, 13.738 mW standard cells, clock tree 49.5%, 100.0% of pins annotated, stopped clocks: rx1_clk
    idle_power_pct = 16.75
    FAIL idle power: 16.75% of full load, limit 15%

Self-refresh fell from 32.0 to 13.7 mW, under the 14.5 mW that the plan's
budget allowed, but the gates also took 15 mW off full load, so 15% of it is
now 12.3 mW. The miss is 1.4 mW. An extra session of the same power analysis
on the self-refresh window, with ``report_power -instances``, gives where the
rest goes (13.95 mW in that session, with leakage):

.. list-table::
   :header-rows: 1

   * - Part
     - Self-refresh (mW)
   * - clock tree cells that the tree builder added (leaf trees)
     - 4.99
   * - clock trunks and ribs of our own tree script
     - 1.74
   * - ``u_rx0`` and ``u_rx0_cfg_fifo`` (the live input)
     - 3.77
   * - ``u_panel``, ``u_compare0``, ``u_compare1``, ``u_lock``
     - 0.91
   * - ``u_config``
     - 0.43
   * - ``u_sequencer``, ``u_sideband``, synchronizers
     - 0.95
   * - the rest
     - 1.16

The clock tree above the local gates is now half of idle power. Every leaf
tree under a tap runs at the full rate, and a leaf that feeds only flops
behind a local gate still toggles up to that gate. The next step is to put
the local gates at the taps, so that the leaf trees behind them stop, and to
gate the live receiver's timing and packet logic outside data islands. These
were not tried in this run, and the miss stays in the pending list with
16.75%.

Copied local gates
==================

The clock-tree change that copies local gates by region and gives them taps
of their own (commit 145c430, see the clock-tree record) moved idle power a
little the other way. The check on that layout took about 4 minutes:

::

    full load     1337186 to 1765586 ns, 81.585 mW standard cells, clock tree 41.0%, 100.0% of pins annotated, stopped clocks: none
    self-refresh  1823424 to 2005764 ns, 13.888 mW standard cells, clock tree 50.1%, 100.0% of pins annotated, stopped clocks: rx1_clk
    idle_power_pct = 17.02
    FAIL idle power: 17.02% of full load, limit 15%

A session of the same analysis with ``report_power -instances`` on the
self-refresh window (14.10 mW there, with leakage) splits it as follows.
The copies add 24 taps with their pads, about 0.15 mW more than before.

.. list-table::
   :header-rows: 1

   * - Part
     - Self-refresh (mW)
   * - ``rx0_clk`` tree cells that the tree builder added
     - 2.14
   * - ``core_clk`` leaf trees below the taps
     - 1.52
   * - ``core_clk`` arms, ribs and taps of our own tree script
     - 2.20
   * - ``core_clk`` tap pads
     - 0.39
   * - ``u_rx0`` (deskew 1.36, port registers and control 0.74, decoders 0.69, timing 0.32, packets 0.10)
     - 3.21
   * - ``u_rx0_cfg_fifo``
     - 0.53
   * - ``u_panel``, ``u_compare0``, ``u_compare1``
     - 0.79
   * - ``u_config``, ``u_sequencer``, ``u_sideband``, ``u_fifo``
     - 1.06
   * - the rest (other flops, gated trees, link and sideband logic)
     - 2.26

The live input (its tree, receiver and configuration FIFO) takes 5.9 mW and
the ungated ``core_clk`` tree 4.1 mW. The 1.65 mW that the target still
needs would have to come from the live input's logic outside data islands or
from fewer ungated ``core_clk`` flops in far regions. Neither was tried in
this run, and the miss stays in the pending list with 17.02%.

Receive line window
===================

Release 1.1 adds the first change of the plan's second step, the receive
line window (specification, Power, Receive line window), and then clocks
the configuration FIFO's storage only on a push and hangs the receiver's
local gates on the ungated rx clock with the window in their enables. The
method is the released one: the locked workload's FIGURE windows, the slow
Liberty, the slow-corner SPEF and activity from the dump. Every run below
has the same windows, full load from 1,337,186 to 1,765,586 ns and
self-refresh from 1,823,424 to 2,005,764 ns, and each took 5 to 6 minutes.
The before column is a rebuild of 1b0176a, the last commit ahead of the
window, whose layout gives the release figures (13.888 mW against
81.586 mW).

.. list-table::
   :header-rows: 1

   * - Layout
     - Full load (mW)
     - Self-refresh (mW)
     - Idle (% of full)
   * - release 1.0 (rebuild of 1b0176a)
     - 81.586
     - 13.888
     - 17.02 (FAIL)
   * - line window alone (9a6efc7)
     - 77.913
     - 11.387
     - 14.62 (PASS)
   * - with the storage gate and the local gates on the ungated clock
       (33e4f54)
     - 77.881
     - 10.928
     - 14.03 (PASS)
   * - kept layout, frozen outline (e1d8300)
     - 78.128
     - 11.210
     - 14.35 (PASS)

The check on the kept layout printed:

::

    full load     1337186 to 1765586 ns, 78.128 mW standard cells, clock tree 41.5%, 100.0% of pins annotated, stopped clocks: none
    self-refresh  1823424 to 2005764 ns, 11.210 mW standard cells, clock tree 55.4%, 100.0% of pins annotated, stopped clocks: rx1_clk
    idle_power_pct = 14.35
    PASS idle power: 14.35% of full load, limit 15%

Full load fell by 3.5 mW because input 1's receiver, which is not shown,
also closes its window through active lines while its pixel path is off.
The window did not change the pixels carried, and the workload passed in
every run.

Input 1 live
------------

``make idle-power-input1`` takes its windows from the window testbench's
``input1_idle`` run (input 1 shown and then live in self-refresh, input 0's
clock stopped) on the final netlist, and measures them with the same
method. It is not part of CI or of ``make signoff``. One run on the kept
layout (e1d8300) took 5 minutes and printed:

::

    full load     1094025 to 1521935 ns, 78.466 mW standard cells, clock tree 41.6%, 100.0% of pins annotated, stopped clocks: none
    self-refresh  1580263 to 1762602 ns, 11.380 mW standard cells, clock tree 56.0%, 100.0% of pins annotated, stopped clocks: rx0_clk
    idle_power_pct = 14.50
    PASS idle power: 14.50% of full load, limit 15%

Input 1 takes 0.17 mW more than input 0 in self-refresh. Its rx tree is
the deeper one (3.405 against 3.274 ns of insertion), but the difference was
not split by instance.

Budget
------

The plan budgets 9.0 mW for self-refresh in five lines. We split each run's
self-refresh power by those lines with ``report_power -instances`` in an
extra session of the check's own setup on the same dump. Clock-tree cells
and clock gates are assigned by tracing each clock from its port, and a
tree below a closed root gate counts as a gated tree. The sessions give the
check's totals to 0.001 mW.

.. list-table::
   :header-rows: 1

   * - Budget line (self-refresh, mW)
     - Plan
     - 1b0176a
     - 9a6efc7
     - 33e4f54
     - e1d8300
   * - ``core_clk`` tree, its local gates and the trees below them
     - 2.0
     - 4.25
     - 4.20
     - 4.36
     - 4.42
   * - live input: rx0 tree above and below its gates, ``u_rx0``,
       ``u_rx0_cfg_fifo``
     - 3.0
     - 6.21
     - 3.69
     - 3.09
     - 3.31
   * - panel timing, phase lock and compares
     - 0.8
     - 0.89
     - 0.92
     - 0.91
     - 0.94
   * - configuration, sequencer and sideband
     - 1.0
     - 0.99
     - 1.06
     - 1.06
     - 1.06
   * - everything else (link tree above its gate, synchronizers, input 1,
       gated trees, leakage of the rest)
     - 2.2
     - 1.55
     - 1.52
     - 1.51
     - 1.49
   * - standard cells in all
     - 9.0
     - 13.89
     - 11.39
     - 10.93
     - 11.21

The live input's line fell from 6.21 to 3.31 mW, close to its 3.0 mW. On
the kept layout it splits into the rx0 tree 1.50 mW, ``u_rx0`` 1.67 mW and
the configuration FIFO 0.11 mW (0.55 mW before its storage gate). The
window alone gave 11.39 mW, against the plan's 11.0 mW for it. What the
plan's 9.0 mW still lacks is the ``core_clk`` tree, 2.4 mW over its line,
which is the share that the confined core branch was planned to remove.
That branch is not built in release 1.1. The limit is met without it, with
0.51 mW in hand on the kept layout, and the same workload on two
placements of one netlist (33e4f54 and e1d8300) differed by 0.28 mW, most
of it in the rx0 tree. A layout change that deepens the rx trees again can
use up much of that margin.

Confined core branch
====================

Release 1.3 ends the ungated branch of ``core_clk`` in the control region
and clocks the panel timing's read side from the read branch (run record,
Release 1.3). The check now fails above 13% of full load, the release's
target, and gives the budget lines itself with ``--budget`` (``make
idle-power`` and ``make idle-power-input1``). On the confined branch alone,
before the receive and transmit regions changed, it gave 12.52% with input
0 live (9.562 of 76.400 mW) and 12.65% with input 1 live (9.693 of
76.607 mW). The released layout (commit 6a26cef) gives:

.. list-table::
   :header-rows: 1

   * - Budget line (self-refresh, mW)
     - Plan
     - e1d8300
     - 6a26cef, input 0 live
     - 6a26cef, input 1 live
   * - ``core_clk`` tree, its local gates and the trees below them
     - 2.0
     - 4.42
     - 2.96
     - 2.96
   * - live input: its tree above and below its gates, receiver,
       configuration FIFO
     - 3.0
     - 3.31
     - 3.03
     - 3.07
   * - panel timing, phase lock and compares
     - 0.8
     - 0.94
     - 0.79
     - 0.79
   * - configuration, sequencer and sideband
     - 1.0
     - 1.06
     - 1.06
     - 1.06
   * - everything else
     - 2.2
     - 1.49
     - 1.54
     - 1.54
   * - standard cells in all
     - 9.0
     - 11.21
     - 9.38
     - 9.42
   * - idle power, % of full load
     -
     - 14.35
     - 12.23
     - 12.26

The ``core_clk`` line stays 0.96 mW over its plan, because the control
region's own leaf trees and the trunk to it keep running. The run record
says what stays on the branch.

Method
======

The simulator's own activity option (SAIF from a start time) made the whole
run about ten times slower from time zero, and a run for one window had not
ended after 40 minutes, so we dump value changes from the wrapper instead. A dump of
the top level alone was as slow, so the wrapper dumps every level, which makes
2.3 GB for the full-load window and 0.3 GB for self-refresh.

The power analysis takes every pin of a clock tree above the gates at the
clock's constrained rate and ignores the dump there. A clock that stands
still is therefore counted as running. The first measurement did that with
``rx1_clk`` and gave 42.77%, with 5.3 mW in ``u_rx1`` while its clock was
stopped. The check now reads each window's edge counts, cuts a stopped clock
at its port before the constraints are read, and fails on a clock that runs
at any rate other than its constrained period (within 1%). Gated branches take
their activity from the dump, so the gates count as they switched.

Bad input
=========

With ``u_gate_tx`` held open the transmitter datapath keeps ``link_clk`` in
self-refresh, and the check fails at a higher figure than on the clean
netlist:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Full load (mW)
     - Self-refresh (mW)
     - Idle (% of full)
   * - final
     - 99.29
     - 33.09
     - 33.32
   * - ``u_gate_tx`` held open
     - 99.29
     - 43.07
     - 43.37

The power analysis of the case reads the unchanged SPEF, so it warns once
about the tied pin. The case took 14 minutes and ended with these lines:

::

    FAIL idle power: 43.37% of full load, limit 15%
    idle-power-case: tests/cases/power_gate_tx_held.sed took idle power over 15%, as it must

Not checked
===========

Glitches are not counted, because the cell models run with zero gate delay
and 1 ns from clock to output. The SRAM rows of the power report are not
used. The check passed for the first time on the layout of 9a6efc7.
The instance breakdowns above up to the line window's budget table came from
sessions run by hand with the check's own setup. From release 1.3 on, the
check gives the budget lines itself.

Real pictures in the full-load window
=====================================

Every figure above was measured with frames of zero pixels: in the
four-state simulator the testbench models cleared their pixel banks after
the workload had loaded them (``runs/release_1_4.rst``). With the race
removed, the whole sign-off run of commit 7818a85 measures the same layout
at 10.67% with input 0 live (9.416 of 88.287 mW) and 10.66% with input 1
live (9.457 of 88.711 mW). The self-refresh figures moved by 0.03 mW, and
the full load rose by 11.6 and 11.9 mW.
