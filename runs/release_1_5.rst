=========================================================
Release 1.5: eight functional mends and the clock checks
=========================================================

Release 1.5 mends eight functional faults of release 1.4 that a top-level
simulation written from the interface document and the specification
showed, each with a legal input, and one more that a reading of the mends
found. It also makes the clock check measure the scheduled offsets and
the falling-edge HDMI port registers as the specification's targets ask.
Every change went into one new layout, laid out by ``make flow`` from
``rtl/``, and the whole sign-off run from a clean checkout signs it off.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault on release 1.4
     - Mend
     - Runs that fail on release 1.4 and pass now
   * - A return from self-refresh resumed video before the loop had locked
       when the restart came after the ``CONTROL`` write (a commit's copy,
       a packet's immediate write), after a failed switch's restore, or
       after a far nominal length committed while streaming
     - one lock rule in the sequencer: self-refresh is left only after 64
       cycles of lock on the input shown since the latest restart, and a
       restart or a lost lock in link resume takes the link off again. The
       relock flag at the top level is gone.
     - ``return_commit_same``, ``return_commit_long``, ``return_packet``,
       ``return_after_failure``, ``return_far_nominal``; unit runs of
       ``ctrl_sequencer_tb``
   * - A commit in link resume's last cycles restarted the loop after video
       had resumed (found by reading the mends, review R28)
     - link resume ends only at a panel frame start with no copy running
       or waiting (``copy_busy``)
     - ``return_commit_resume`` (fails on commit 7963f03); unit run of the
       same name
   * - A new panel with a new total line count never locked without a
       switch
     - a committed ``LINE_LENGTH_NOMINAL`` returns ``panel_v_total`` to
       ``PANEL_V``
     - ``return_new_panel``; ``panel_total_after_commit``
   * - A return just after a source frame start showed a stale or torn
       first frame
     - link resume waits for a frame start that the packer writes into the
       alignment FIFO, and the receive pixel gate opens 32 cycles after the
       pipe gate so that words left from before the stop are written first
     - ``return_frame_start``; ``resume_frame_written``,
       ``resume_stale_sof``
   * - Pipe settings committed while streaming tore a frame when
       ``SETPOINT`` was longer than the source's vertical blank
     - the matrix, offsets and dither enable load once per source frame,
       with the frame-start beat that leaves ``source_select``, and never
       during the copy
     - ``matrix_setpoint``; the settings parts of ``pixel_pipe_tb`` and
       ``pixel_pipe_matrix_tb``
   * - A closed line whose width and following length both differed counted
       two misses
     - a miss clears ``line_checked``, and a line start before the closed
       line ended meets the length check of the same start
     - ``window_one_miss``
   * - A packet whose first character was not TERC4 on one channel was lost
       uncounted
     - packets start on every island character but the guard-band
       characters that video timing marks
     - ``packet_first_char``
   * - A bad packet and a packet cut after one character counted one error
     - the pacers take two events a clock
     - ``packet_cut_pair``
   * - The receive pixel FIFOs brought each far reset in on a gated clock
     - every ``async_fifo`` side synchronizes the far reset on its ungated
       clock branch and clears through its reset pins; the receive overflow
       toggles run on the ungated receive clocks, and the link FIFO's write
       side clears in self-refresh too
     - ``rx_fifo_tb`` (``far_write_reset``, ``far_core_reset``,
       ``far_core_reset_closing``)

Each run has a case in ``tests/cases`` that takes its mend back out of a
copy of the RTL, and the case lists in CI see every one fail
(``bench-return-cases``, ``bench-pipe-cases``, ``bench-rx-count-cases``,
``bench-unit-cases``, ``bench-unit-far-reset-cases``). The runs and their
first failing lines on release 1.4 are in the testbench README.

Clock checks
============

The clock check took as an enable flop's nominal the arrival at its own
gate's clock pin, which also clocked the flop through one buffer, so the
offset check could not fail. Measured against the mean arrival of the
unscheduled flops of its clock, the seven root-gate enable flops of release
1.4 stood 1.056 to 2.899 ns early, all outside the 1.0 ns of the
specification. The check now measures every scheduled flop against that
nominal, and the flow clocks each enable flop through a delay line sized on
the built tree to 0.5 ns ahead of nominal, beside its gate. The control
logic into the enable flop and the flop into its gate's latch both keep
several nanoseconds of setup (the offsets table gives each group's figures).
The SRAM read clocks, delayed on purpose so that they come after their
capture registers, are listed as scheduled offsets too.

The check collected its sinks with rising-edge registers only, so the 240
falling-edge HDMI port registers were in neither insertion nor skew. They
are now taken at their falling-edge arrival, measured from the falling edge
at the pin. A case for each change (``clock_enable_on_root``,
``clock_port_fall_at_pin``) is seen to fail in ``make layout-cases``.

The testbench's build
=====================

The first CI rehearsal of the merged change stopped in the sign-off's bench
build. The simulator inlines every task that an initial block calls into
one C++ coroutine, and with all 47 runs in the main block that coroutine
had 397,401 lines and 13,991 suspension points, 26% more than at release
1.4. The compiler at -O1 had not finished it after 30 minutes. The runs now
start from six initial blocks of seven or eight runs each, whose largest
coroutine has 81,594 lines, and the build takes 180 s. The logs of all 46
runs then were identical to those before, but for the testbench's line
numbers.

The line window testbench's ``miss_resume`` and ``switch_back`` then failed
in CI, because they gave the window 300 ns from the ``CONTROL`` write to
open, and a return now holds lock for 64 cycles and drains the pipe for 32
first. They now give it 300 ns from the rise of the pixel gate's enable
flop, which is what the check is about, and the window cases still fail as
they must.

Sign-off runs
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from clean checkouts with an
empty build folder.

- Commit ad4d587 stopped in the rebuilt check, because ``views/`` still
  held release 1.4's LEF and Liberty (``fail views/kalij_bridge.lef:
  differs from build/kalij_bridge/handoff/kalij_bridge.lef``). The views of
  the new layout were committed in 7963f03.
- Commit 7963f03 passed every check of the sign-off command up to LVS and
  was stopped there, because the reading of the mends (R28) changed the
  RTL again.
- Commit 3464c52 gave SIGNOFF PASS with 30 checks passed (frozen, levels,
  faults and record not applicable), in 59 minutes with the own checks.
  Every own check passed but the margin check:

::

    FAIL insertion core_clk: 3.879 ns latest arrival over 9804 sinks, 0 of them on the falling edge and 12 SRAM write clocks, mean 3.414 ns (limit 4.0 ns, margin 0.2 ns)
    clock check: FAIL (1 failed)
    sign-off command exit 0, own checks exit 2

A four-thread flow of the RTL before the mend of R28 (commit c736d98) gave
3.772 ns and a skew of 0.420 ns, so the latest sinks move with the
placement and the trees that each run builds. The latest sink itself was
not traced. No change of the core tree was tried in this release, and the
miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (7818a85)
     - Release 1.5 (3464c52)
   * - Synthesized cells, flops
     - 63,615, 20,724
     - 63,562, 20,746
   * - Setup at ss, at ff (func)
     - +0.888 ns, +0.193 ns
     - +0.632 ns, +0.085 ns
   * - Hold at ff
     - +0.116 ns
     - +0.115 ns
   * - core_clk insertion, skew
     - 3.666 ns, 0.446 ns
     - 3.879 ns, 0.568 ns
   * - rx0, rx1, link insertion
     - 2.748, 2.487, 2.413 ns (rising-edge sinks only)
     - 2.450, 2.225, 2.458 ns (falling-edge port registers counted)
   * - Root-gate enable offsets against nominal
     - -1.056 to -2.899 ns (measured by the new check)
     - -0.428 to -0.598 ns
   * - Hold buffers
     - 0.24% (603 cells)
     - 0.17% (419 cells)
   * - Idle power, input 0 and input 1 live
     - 10.67%, 10.66%
     - 10.78%, 10.74%
   * - IR drop
     - 0.60%
     - 0.59%
   * - Coverage, lines and branches
     - 98.36%, 96.78%
     - 98.29%, 96.54%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Twelve sign-off runs
     - 39.7 s (2ba2c21)
     - 31.7 s

The CI rehearsal of commit 3464c52, from a clean clone with an empty HOME,
passed all 36 steps in 25.3 minutes.

Not done
========

- The core_clk insertion margin of release 1.3 is missed (above).
- No release run of the sign-off command (``--release``) was made, because
  the margin miss keeps the release from being signed off.
- The top-level testbench has no build at two pixels per cycle, so the new
  runs were tried at two only on copies of the RTL with the parameter
  changed, or not at all (testbench README, open items).
- A return asked for again after a switch has left self-refresh is not kept
  through that switch's failure (review R29). The documents state it, and
  the RTL was not changed.
