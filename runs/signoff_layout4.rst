========================
Release 1.1 sign-off run
========================

The run is ``make signoff SIGNOFF_FLAGS=--record`` on commit 985ad29 from a
clean checkout with an empty build folder: the flow, the hand-off views,
the sign-off command and every own check. The flow rebuilt the layout of
e1d8300 unchanged, and the whole run took 72 minutes. The sign-off command
took 60 of them, and its DRC deck, which runs beside the other checks, ended
last.

::

    PASS  electrical   19 of 19 items passed, 438 s
    PASS  slack        45 of 45 items passed, 470 s
    PASS  power        6 of 6 items passed, 722 s
    PASS  clocks       28 of 28 items passed, 874 s
    PASS  mutants      3 of 3 items passed, 886 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  rtl          6 of 6 items passed, 1037 s
    PASS  lvs          10 of 10 items passed, 1917 s
    PASS  drc          3 of 3 items passed, 3590 s
    SIGNOFF PASS kalij_bridge: 29 passed; not applicable: lock, frozen, levels, faults, record
    full load     1337186 to 1765586 ns, 78.128 mW standard cells, clock tree 41.5%, 100.0% of pins annotated, stopped clocks: none
    self-refresh  1823424 to 2005764 ns, 11.210 mW standard cells, clock tree 55.4%, 100.0% of pins annotated, stopped clocks: rx1_clk
    idle_power_pct = 14.35
    PASS idle power: 14.35% of full load, limit 15%
    sign-off command exit 0, own checks exit 0

The lock check was not applicable, because the checkout stood outside the
project's parent folder and found no locked copies to compare. It passes in
the working tree (``signoff lock``) and runs in CI. The record check was not
applicable, since the run wrote its figures to ``signoff.csv``.

The mutant check caught 27 of 30 (two more proved equivalent) and 16 of 20
in control (one more). Three survivors lie in the line window and two of
them are caught by the window testbench, as ``tb/README.rst`` (Release 1.1
draw) describes.

Every figure of the README's table was compared with this run: the sign-off
figures (slack, port skew, slew, IR drop, die area, coverage, mutants, cell
count and pixel rate), the flow's slack per clock, and the own checks'
results (clocks, hold buffers, utilization, port paths, equivalence,
four-state reset, scan shift and idle power). They are the figures of the
same layout built in the working tree, to the last digit. The offsets table
that the run wrote is committed as ``clock_offsets.rst``, and its line in
``signoff.csv`` is the run's.

Release run
===========

Commit e26b409 adds only records, documents and two window cases to
985ad29. In a clean checkout of it beside the project's own folder, with the
build of the run above copied in, ``make flow handoff`` rebuilt no stage of
the flow and wrote hand-off views equal to the committed ones. The sign-off
command's release run then took 56 minutes:

::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  mutants      3 of 3 items passed, 970 s
    PASS  drc          3 of 3 items passed, 3331 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kalij_bridge: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of the run above. This commit is release 1.1.
