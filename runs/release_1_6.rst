==============================================================
Release 1.6: link resume with a packet in every frame
==============================================================

Release 1.6 mends two functional faults of release 1.5 that a top-level
simulation showed, each with a legal input. A configuration packet in
every source frame could hold a return from self-refresh in link resume
for ever, and a packet whose first character had no TERC4 code on channels
1 and 2 was lost uncounted together with the good packet after it. Both
mends change the RTL, so the block was laid out once more by ``make flow``
from ``rtl/``, with the flow scripts of release 1.5 unchanged, and the
whole sign-off run from a clean checkout signs it off.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault on release 1.5
     - Mend
     - Runs that fail on release 1.5 and pass now
   * - Link resume ended only at a panel frame start with no configuration
       copy busy. A packet that commits in every frame, from a source
       locked to the panel, put its copy across every panel frame start,
       so video never came back (review R31)
     - only a copy whose writer holds a ``LINE_LENGTH_NOMINAL`` write
       holds link resume (``nominal_busy`` from the configuration
       registers). Any other copy defers its end by one panel frame start
       at most (``copy_deferred`` in the sequencer)
     - ``return_packet_every_frame``
   * - Video timing took every island character with no TERC4 code on
       channels 1 and 2 for the trailing guard band, so a corrupted first
       packet character ended the island. That packet was not counted, and
       the good packet after it was lost (review R32)
     - the trailing guard band is the island guard-band code on both
       channels (the only data character that decodes to 0x55), and every
       other island character goes to the packet receiver, which counts
       the bad packet
     - ``packet_first_both``

On release 1.5's RTL (commit 3464c52), ``return_packet_every_frame`` failed
6 checks, because the returns at ``SETPOINT`` 174 to 189 slots stayed in
link resume (``STATUS`` 0x875). ``packet_first_both`` failed 24 checks. No
bad packet of its sixteen was counted on either input, and a good packet
behind a bad first one was lost with it:

::

   BENCH FAIL packet_first_both at 146985000: PACKET_ERRORS 00000000 after 0x3FF on channels 1 and 2 of the first packet's first character, input 0 lane 2, 00000000 before, expected input 0's count 1
   BENCH FAIL packet_first_both at 146985000: IRQ_ENABLE 00000000 after 0x3FF on channels 1 and 2 of the first packet's first character, input 0 lane 2, expected 10

Both pass on the RTL of this release. The unit runs
``resume_copy_every_frame`` and ``resume_nominal_held`` of
``ctrl_sequencer_tb`` and ``copy_nominal_flags`` of ``ctrl_config_tb``
drive or read the new ``nominal_busy``, so they do not build on release
1.5's RTL, and they were seen to fail only on the cases below. The wait
that release 1.5 added for a nominal length committed in link resume's
last cycles stays covered by ``return_commit_resume`` and
``resume_nominal_held``. Each new run has a
case in ``tests/cases`` that takes its mend back out of a copy of the RTL,
and the case lists in CI see each fail (``bench-return-cases``,
``bench-rx-count-cases``, ``bench-unit-cases``). The sign-off's own
twelve runs do not take the new runs, so its coverage and mutant checks
do not either.

Layout
======

The flow, constraints, floorplan and power grid are those of release 1.5.
The RTL change moves the synthesized netlist (63,422 cells against
63,562) and with it the placement and clock trees, which ``make flow`` at
eight threads builds anew. The ``core_clk`` tree now
ends at 3.689 ns, under the 3.8 ns of release 1.3's margin that release
1.5 missed at 3.879 ns. No change of the core tree was made for this: the
latest sinks move with each placement, as release 1.5's record found, and
this one leaves 0.111 ns of margin.

Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 8b4ab3d from a clean
checkout with an empty build folder, in 73 minutes with the own checks,
and its ``make flow`` gave the same final DEF as the flow of the working
tree that the views and picture were made from (MD5 080242f8..., eight
threads):

::

    SIGNOFF PASS kalij_bridge: 30 passed; not applicable: frozen, levels, faults, record
    PASS insertion core_clk: 3.689 ns latest arrival over 9805 sinks, 0 of them on the falling edge and 12 SRAM write clocks, mean 3.295 ns (limit 4.0 ns, margin 0.2 ns)
    PASS idle power: 11.03% of full load, limit 13%
    sign-off command exit 0, own checks exit 0

Every own check passed: the flow report, floorplan, clock, margin and
hold-buffer checks, the equivalence check, the four-state reset check, the
scan shift through all 16 chains, the port paths and both idle checks.
The sign-off command's notes that bear on this release:

- The sign-off's comparison of the RTL with the synthesized netlist (its
  rtl check) is not a full proof for 2 of 63,140 compare points
  (``u_rx1.u_packets.checksum[6]`` and ``[7]``), which rest on 20,000
  random cycles. Its equiv check proved the routed netlist equal to the
  synthesized one, and the project's own equivalence check proved all
  1,039 compare points of the routed netlist against the RTL.
- The twelve bench runs took 45 s in all, over the 40 s above which the
  command notes that netlist simulation and mutants are slow (31.7 s at
  release 1.5). The same runs took 30.6 s in the release run below, and
  in checks of ``--only design,bench`` made alone on this machine 31.5 s
  on release 1.5's RTL and testbench, 38.7 s on release 1.5's RTL with
  this release's testbench and 46.1 s on this release, always with the
  same simulated time. Each figure comes from one check whose runs go side
  by side, and the spread between checks of the same design was not
  explained.
- Coverage by the design's own twelve runs is 98.1% of lines and 96.3% of
  branches, and with the extra benches 98.2% and 96.5%. The mutant check
  caught 28 of 30 and 18 of 20 in control, one of the latter (103) only in
  an extra bench, so the design's own runs alone catch 17 of 20 (85%). The
  survivors are 19, 30, 96 and 105, the same mutants as on release 1.5,
  answered in the testbench README.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (3464c52)
     - Release 1.6 (8b4ab3d)
   * - Synthesized cells, flops
     - 63,562, 20,746
     - 63,422, 20,747
   * - Setup at ss, at ff (func)
     - +0.632 ns, +0.085 ns
     - +1.039 ns, +0.262 ns
   * - Hold at ff
     - +0.115 ns
     - +0.118 ns
   * - core_clk insertion, skew
     - 3.879 ns, 0.568 ns
     - 3.689 ns, 0.472 ns
   * - rx0, rx1, link insertion
     - 2.450, 2.225, 2.458 ns
     - 2.776, 2.829, 2.312 ns
   * - Root-gate enable offsets against nominal
     - -0.428 to -0.598 ns
     - -0.474 to -0.658 ns
   * - SRAM read clocks after their capture registers
     - at least 0.198 ns
     - at least 0.238 ns
   * - Hold buffers
     - 0.17% (419 cells)
     - 0.20% (547 cells)
   * - Idle power, input 0 and input 1 live
     - 10.78%, 10.74%
     - 11.03%, 11.03%
   * - IR drop
     - 0.59%
     - 0.59%
   * - Coverage, lines and branches
     - 98.29%, 96.54%
     - 98.20%, 96.45%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Twelve sign-off runs
     - 31.7 s
     - 45 s

Idle power rose from 9.569 to 9.799 mW with input 0 live, against a full
load of 88.807 mW (88.746 mW at release 1.5). The budget lines of this run,
in mW, are below. Release 1.5's record kept only the total, so the rise
was not split by line.

.. list-table::
   :header-rows: 1

   * - Budget line, self-refresh with input 0 live
     - Plan
     - Measured
   * - ``core_clk`` tree, its local gates and the trees below them
     - 2.0
     - 3.03
   * - live input: its tree, receiver, configuration FIFO
     - 3.0
     - 3.22
   * - panel timing, phase lock and compares
     - 0.8
     - 0.80
   * - configuration, sequencer and sideband
     - 1.0
     - 1.12
   * - everything else
     - 2.2
     - 1.64
   * - sum
     - 9.0
     - 9.80

Release run
===========

``signoff run signoff/kalij_bridge.toml --release`` ran on commit e231f5c
with the build of the sign-off run above, which ``make flow`` found
unchanged. The commits between 8b4ab3d and e231f5c change documents and
records only.

::

    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS kalij_bridge: 31 passed; not applicable: frozen, levels, faults

It took 40 minutes, with lock and record among the checks passed. At a
release only the design's own twelve runs count for coverage and mutants:
98.1% of lines and 96.3% of branches, 28 of 30 mutants and 17 of 20 in
control.

The CI rehearsal of commit a155f9f, the first commit of these records,
from a clean clone with an empty HOME, passed all 36 steps in 28.2
minutes, against 25.3 minutes for release 1.5. The sign-off command's step
(lock, design, bench and mutants) took 13.2 minutes of it.

Not done
========

- The top-level testbench has no build at two pixels per cycle. Both new
  runs were tried there only in copies of the RTL with the parameter
  changed, with the results in the testbench README.
- A source whose packet writes ``LINE_LENGTH_NOMINAL`` in every frame
  restarts the loop in every frame, so a return on that input never locks.
  This follows from the documents and was not run.
- When link resume ends at the frame start after one that a copy deferred,
  a copy of other registers may still be running, so the first video frame
  can take new ``PANEL_H`` or ``PANEL_V`` values a few cycles into its
  first line. This was found by reading and was not run.
- The receive unit's testbench has no case of a corrupted first packet
  character. Only the top-level run covers it.
- A return asked for again after a switch has left self-refresh is still
  not kept through that switch's failure (review R29).
- The time of the twelve sign-off runs ranged from 30.6 to 46.1 s between
  checks of this release, against the 40 s above which the sign-off
  command notes slow netlist simulation and mutants. The spread was not
  explained (Sign-off run).
