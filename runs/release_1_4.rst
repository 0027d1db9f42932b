====================================
Release 1.4: verification closure
====================================

Release 1.4 is release 1.3's design with the testbench opened again and
finished. The RTL and the layout scripts did not change, so ``make flow``
builds release 1.3's database, and every figure of the layout is release
1.3's. The work added the runs that release 1.3 left open, answered the
mutant survivors, brought the runs outside the sign-off list into the
sign-off's coverage and mutant checks, and ran the mutant check with a
second seed.

What changed
============

- Runs of the top-level testbench, all outside the sign-off list of twelve:

  .. list-table::
     :header-rows: 1
     :widths: 22 48 14 16

     * - Run
       - What it adds
       - Simulated (us)
       - Wall (s)
     * - ``reset_link_psr``
       - two link resets alone in self-refresh, then a resume
       - 153.2
       - 1.5
     * - ``read_frame``
       - twelve returns from self-refresh at each class of frame position
       - 272.4
       - 3.8
     * - ``read_settle``
       - ten returns around the read gate's settle count
       - 291.4
       - 3.6
     * - ``read_reset``
       - a core reset with the read gate closed and a read in the first
         cycle after it
       - 162.7
       - 1.2
     * - ``relock_never``
       - a source that never locks at a nominal length committed in
         self-refresh
       - 307.3
       - 1.9
     * - ``relock_switch_fail``
       - a failed switch started in the relock wait
       - 162.5
       - 0.9
     * - ``nominal_far_stream``
       - a nominal length 6% short committed while streaming
       - 224.7
       - 2.7
     * - ``nominal_far_long``
       - the same, 6% long
       - 248.6
       - 1.8
     * - ``train_long``
       - a TPS1 time of 2^15 core cycles (mutant 90 of the second seed)
       - 111.6
       - 0.8

  Wall times are of the nine side by side, three at a time, on a loaded
  machine. ``fifo_link`` now requires video by the fourth panel frame start
  of a resume with the shown input stopped. ``workload`` reads ``WINDOW``
  after its idle window and after a restart of input 0 in a closed line,
  and input 1's measured timing while its window closes. ``switch`` sends
  input 0's lines three characters into a receive word and input 1's two,
  and reads the overflow count while input 1 is shown.
- Unit testbenches: a run beside each row of the interface document's
  table of meeting requests (``ctrl_config_tb``, ``ctrl_sequencer_tb``,
  ``core_fifo_tb``), and ``make bench-unit``, which builds and runs all
  nine. Two of them had fallen behind the RTL and failed: the panel
  timing's bench left the read side's clock open, and the transmitter's
  file list named its sources from the wrong folder.
- Sign-off configuration: two extra benches of the same testbench take the
  eighteen runs outside the design description's twelve for coverage and
  mutants. ``make bench-gate`` runs them on both netlists in CI.
- Cases: every new check fails on a copy of the RTL in ``tests/cases/``,
  through ``make bench-read-cases``, ``bench-link-cases``,
  ``bench-sequence-cases``, ``bench-seed2-rx-cases``,
  ``bench-seed2-core-cases``, ``bench-unit-cases``, ``bench-unit-rx-case``
  and ``bench-survivor-cases``, all in CI.
- Documents: each outcome that a new run checks and that the documents did
  not state is now stated, and every new statement was read against the
  RTL (below).

Faults found on the way
=======================

No new run failed on the design. These faults were found and fixed in the
testbench and the documents.

The testbench models cleared the source's pixel banks and the sink's
reference frames in initial blocks of their own, while a run loads its
vectors from the top's initial block at time zero. The order of the two is
not defined. Verilator and the two-state build run the models' blocks
first, but the four-state simulator ran the top's first, so its runs sent
zero frames and compared them with zero references. This showed when
``make bench-gate`` first ran ``gate_writes`` on the final netlist:

::

    BENCH FAIL sink at 94723000: frame 1 differs from reference 0 in 512 pixels, first at line 0 pixel 0: expected 000000, seen 004c00

The seen pixel is the design's correct output for a zero YCbCr input (the
matrix's green offset of 1,230, shifted to 8 bits). The arrays now start
at zero from their declarations. Before the fix, the four-state runs on
the netlists (``make bench-nominal-gate`` of releases 1.2 and 1.3) did not
check pixels, and a copy of the RTL with red and blue swapped at the
dither output passed ``switch``, ``relock`` and ``island_gap`` there. With
the fix it fails them.

The sign-off's Verilator 5.046 stopped with an internal fault on the read
branch runs' constant array of an unpacked struct, and rejected a flat
default on a two-dimensional array. Both were rewritten, packed and nested.

Two readings of the new statements against the RTL found six faults in
the documents, each fixed before the release:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Statement
     - What the design does
     - Fix
   * - After a link reset in self-refresh the link FIFO's write side clears
       when the read gate opens
     - The write side's synchronizer samples the reset as a level behind
       the gate, so a reset that ends before the gate opens leaves the
       write pointer. The read side drains the stale words, and none
       reaches the lanes.
     - specification, Reset of one domain alone; design review R27
   * - A self-refresh request in a switch's link resume is held like a
       switch request
     - ``CONTROL`` bit 0 is a level that link resume does not look at. A
       request still set when the resume ends starts self-refresh entry
       from normal, and one cleared within the resume is lost.
     - interface, Where requests meet; sequencer, Requests that meet
   * - A far nominal length while streaming tears one frame at each pass
       of the source, with no overflow
     - This holds only for a frame that fits in the alignment FIFO. At the
       full panel the frame-start record is older than the FIFO's 2,048
       words for most frames, which then underflow or overflow.
     - phase lock unit, Restarts
   * - A far nominal length above the source's: every word written after
       the FIFO fills is dropped, and a lag of at most a source frame plus
       the set point
     - A full FIFO still takes a write in a cycle with a read, so only the
       excess words are dropped. The lag is bounded by a source frame plus
       a frame's drift.
     - phase lock unit, Restarts
   * - A record older than 2,048 words makes every read underflow
     - The level is 12 bits wide and reads the record's age modulo 4,096,
       so reads underflow or return words of other lines.
     - alignment FIFO unit, Frame realignment
   * - After a failed switch the panel stays in self-refresh until the next
       switch or a new request
     - A switch that fails in the relock wait resumes once the loop locks.
     - interface, ``CONTROL``

Mutant check
============

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default, release 1.3 bench (sign-off run of c2f21a1)
     - 27 of 30
     - 17 of 20
     - 19, 22, 30, 93, 98, 106
   * - default, release 1.4 bench
     - 28 of 30
     - 18 of 20
     - 19, 30, 98, 106
   * - seed 2, release 1.4 bench before its answers
     - 20 of 30
     - 16 of 20
     - 3, 6, 7, 8, 11, 13, 16, 17, 23, 24; 90, 95, 99, 111
   * - seed 2, with the answers (commit 7818a85)
     - 23 of 30
     - 17 of 20
     - 6, 8, 11, 13, 16, 17, 23; 95, 99, 111
   * - seed 2, with the later answers to 11, 23 and 95 (commit a9ebdda)
     - 25 of 30
     - 18 of 20
     - 6, 8, 13, 16, 17; 99, 111

The default draw's bars are 85% and 70%. Mutants 22 and 93 are now caught
by ``workload``. The other four change nothing that the ports show at the
specified clocks, and the specification states what they leave free
(``tb/README.rst``, Release 1.3 draw). The second seed's draw is not held
to the bars, but it caught only two thirds over all modules at first.
Seven of its survivors now fail a run (3, 7, 11, 23, 24, 90 and 95), the
specification states what five leave free (6, 13, 17, 99 and 111), and 8
and 16 stay open (``tb/README.rst``, Second seed and Open items). The
answers to 11, 23 and 95 came after the release run of commit d835848, so
they are part of the coverage, mutant and CI runs of commit a9ebdda but
not of release 1.4's sign-off runs.

Coverage
========

98.3% of lines and 96.7% of branches, with the twelve runs alone and with
the extra benches, in the sign-off run of 7818a85. The eighteen extra runs
reach no new point there. At commit a9ebdda the two later extra runs reach
a switch request in phase lock, and the extra benches give 98.4% and
96.8%. No
uncovered point lies in the read side, the relock wait or the nominal
restart (``tb/README.rst``, Coverage).

Idle power
==========

The idle checks simulate the workload on the final netlist in the
four-state simulator and take the full-load and self-refresh windows from
it. Until this release the testbench race above wiped the source's pixel
banks there, so both sources sent frames of zero pixels, and the full load
of every earlier idle figure was measured on a picture that toggled almost
nothing in the pixel pipe. The sign-off command's own power check builds
the bench with Verilator, where the vectors survived, and its total moved
only from 169.389 to 169.422 mW. With real pictures the full load rises by
about 11.6 mW, and idle power falls from 12.23% to 10.67% with input 0 live
and from 12.26% to 10.66% with input 1 live. Self-refresh itself changes by
0.03 mW, from the live input's real pixels in its receiver. The layout and
the limit of 13% are unchanged, and the budget lines stay as in release
1.3 (core_clk 2.96 mW against the plan's 2.0).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window (input live)
     - Release 1.3 (c2f21a1)
     - Release 1.4 (7818a85)
     - Change
   * - full load, input 0 run (mW)
     - 76.698
     - 88.287
     - +11.589
   * - self-refresh, input 0 live (mW)
     - 9.381
     - 9.416
     - +0.035
   * - idle power, input 0 live
     - 12.23%
     - 10.67%
     - -1.56 points
   * - full load, input 1 run (mW)
     - 76.835
     - 88.711
     - +11.876
   * - self-refresh, input 1 live (mW)
     - 9.423
     - 9.457
     - +0.034
   * - idle power, input 1 live
     - 12.26%
     - 10.66%
     - -1.60 points

Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
7818a85 with an empty build folder, with nothing else running at first and
the CI rehearsal beside it later. ``make flow`` gave release 1.3's final
DEF (MD5 51e48ca35fc20cb8d1a123a9a8726cd2), and the offsets table came out
as committed.

::

    PASS  bench        18 of 18 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 595 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  mutants      3 of 3 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 3027 s
    SIGNOFF PASS kalij_bridge: 30 passed; not applicable: frozen, levels, faults, record
    PASS idle power: 10.67% of full load, limit 13%
    PASS idle power: 10.66% of full load, limit 13%
    sign-off command exit 0, own checks exit 0

The run took 73 minutes. The twelve sign-off runs took 35.2 s of
simulation (``rtl_simulation_s``) against the bench's 40 s. The bench check alone
gave 27.8 s on commit 36ce002 earlier the same day and 38.6 s on commit
7818a85, with the same simulated times, so the margin depends on the
machine's speed at the time. The CI rehearsal on a clean
clone of commit 589e07e with an empty ``HOME`` passed all 31 steps in 24.8
minutes, with this sign-off run beside it.

Every figure of the README's table is that of release 1.3 except these.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3 (c2f21a1)
     - Release 1.4 (7818a85)
   * - Idle power, input 0 and input 1 live
     - 12.23%, 12.26%
     - 10.67%, 10.66%
   * - Mutants, default draw
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Sign-off power total (``power_mw``)
     - 169.389 mW
     - 169.422 mW
   * - Twelve sign-off runs' simulation
     - not recorded (28.3 s in the check of commit 79344c0)
     - 35.2 s

The unchanged figures include the least setup slack (+0.193 ns at ff,
``hdmi1_ch2_data[17]``), hold (+0.116 ns at ff), recovery (+0.727 ns), the
trees (core 3.666 ns, receive 2.748 and 2.487 ns, link 2.413 ns), hold
buffers (0.24%), IR drop (0.60%), utilization (55.4%), 63,615 synthesized
cells, the 43 folded gate copies of the equivalence check, 16 scan chains,
coverage (98.3% and 96.7%) and the throughput (268.51 Mpixel/s).

Release run
===========

``signoff run signoff/kalij_bridge.toml --release`` ran on commit d835848
with the build of the sign-off run above. The commits between 7818a85 and
d835848 change documents and records only.

::

    PASS  drc          3 of 3 items passed, 2899 s
    SIGNOFF PASS kalij_bridge: 31 passed; not applicable: frozen, levels, faults

It took 49 minutes. Release 1.4 is commit d835848. The later commits add
the runs that answer mutants 11, 23 and 95 of the second draw, with their
cases, and the records of this page. The CI rehearsal of commit a9ebdda
on a clean clone with an empty ``HOME`` ran their runs, cases and mutant
check and passed all 31 steps in 26.2 minutes, with the second draw's
mutant check and a coverage check running beside it.

After the release
=================

Two more runs answer mutants 8 and 16 of the second draw. Neither changes
the design or the layout, and both pass on the RTL of commit 409465f.

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 26

   * - Run
     - What it holds
     - Simulated
     - Case (changes the RTL as the mutant does)
   * - ``fifo_high_fill``
     - the alignment FIFO 1,912 to 1,930 words full while both sides move
       words, with the set point walked from 2,040 to 2,059 slots
     - 1,734.2 us
     - ``bench_fifo_full_step_bit7``, 5 failed checks (``PACKET_ERRORS
       00030000``, two torn frames)
   * - ``tall_panel``
     - a panel of 256 active lines, so bit 8 of Vheight is set
     - 649.2 us
     - ``bench_msa_vheight_bit8``, 519 failed checks (VB-ID after every
       active line)

The mutant check with seed 2 then ran again on commit 913ad74
(``signoff run signoff/kalij_bridge.toml --only mutants --seed 2``, 808 s).
It caught 8 in ``fifo_high_fill`` and 16 in ``tall_panel``.

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 808 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - Second draw
     - All modules
     - Control logic
     - Survivors
   * - commit a9ebdda
     - 25 of 30
     - 18 of 20
     - 6, 8, 13, 16, 17; 99, 111
   * - commit 913ad74
     - 27 of 30
     - 18 of 20
     - 6, 13, 17; 99, 111

The survivors left are those whose freedom the specification states
(``tb/README.rst``, Second seed).

The sign-off's bench check alone passed on commit 409465f. It noted 43 s
for the twelve runs, against 35.2 s in the sign-off run of 7818a85, while
another simulation shared the machine. The simulated times of those runs
did not change.

A trace of the phase loop's samples in ``workload``, in a trial build with a
probe that was not committed, showed why it locks at an error of 122 slots
and then drifts to -521 slots. Its six-line frame slews about 80 slots a
frame at the wide window's edge, less than a line of 680 slots, so the lock
count fills during the slew and the narrow window is held at the edge.

.. code-block:: text

   n=13 err=202  len=1033.2577 nom=1012.9960 wide=1 locked=0
   n=14 err=122  len=1033.2577 nom=1012.9960 wide=0 locked=1
   n=16 err=-39  len=1028.1913 nom=1012.9960 wide=0 locked=1
   n=23 err=-461 len=1028.1913 nom=1012.9960 wide=0 locked=1

The phase lock document now states that lock comes after the slew only on a
panel of at least 50 lines at ±2%, and bounds the lock time. A new run,
``lock_after_slew``, locks a source a third of a frame away on a panel of
32 x 98 active pixels in 48 x 100. It locked at sample 19 of at most 23,
streamed 13 whole frames with the error at 0 or 1 slot, and took 674.1 us
of simulated time (about 5.5 s of wall time). It is in the second extra
bench and in ``make bench-extra``, and its four cases
(``make bench-slew-cases``) fail as they must. The workload keeps its
frame, because its throughput and power figures come from it.

Every case list (``bench-survivor-cases`` and the others) now runs three
cases at a time and prints their outputs in list order, and a list with a
case that passes still fails. ``bench-sequence-cases`` went from 86 s to
37 s. A CI rehearsal on a clean clone of commit 11afd07 with an empty
``HOME`` passed all 32 steps in 25.0 minutes with nothing beside it, the
function step (sign-off bench and mutants) taking 615 s of them.

Two whole sign-off runs followed from clean checkouts with empty build
folders (``make signoff SIGNOFF_FLAGS=--record``).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Commit
     - Result
     - Twelve sign-off runs
   * - 913ad74
     - SIGNOFF PASS, 30 checks, every own check passing, 77 minutes
     - 44 s (a note), with a CI rehearsal beside it
   * - 2ba2c21
     - SIGNOFF PASS, 30 checks, every own check passing, 74 minutes
     - 39.7 s, with no other job beside it

.. code-block:: text

    PASS  bench        18 of 18 items passed, 480 s
    PASS  mutants      3 of 3 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 2991 s
    SIGNOFF PASS kalij_bridge: 30 passed; not applicable: frozen, levels, faults, record
    PASS idle power: 10.67% of full load, limit 13%
    PASS idle power: 10.66% of full load, limit 13%
    sign-off command exit 0, own checks exit 0

Both runs gave release 1.3's final DEF (MD5 51e48ca3...) and every figure
of the sign-off run of 7818a85, own checks included. The bench's time is the
one figure that moved, from 35.2 s to 39.7 s with the same simulated times,
so its margin against 40 s depends on the machine's load and is now thin.
No release run was made after these runs. Release 1.4 stays commit
d835848, whose release run binds the design's own bench, which these
commits did not change.
