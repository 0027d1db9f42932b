=====================================
Release 1.2: change on the routed layout
=====================================

Release 1.2 fixes the one functional fault that release 1.1 listed. A
committed ``LINE_LENGTH_NOMINAL`` now restarts the phase lock loop (Phase
compare and lock, Restarts), and a return from self-refresh after such a
restart waits until the loop has locked (Sequencer, Self-refresh). The RTL
gained two registers and a few gates. The layout of release 1.1 was kept,
and the change was made on it by a scripted stage of the flow, as a block
owner would after sign-off.

Layout base
===========

No netlist or database is committed, so ``make flow`` first rebuilds
release 1.1's layout in ``build/kalij_bridge_base``. Its RTL comes from
``rtl/`` through the committed reverse patch ``flow/release_1_1_rtl.patch``
(two files, the change taken out), applied to a copy in the build folder.
We chose this over a second checkout of the history because the flow then
needs nothing but the working tree, and the patch shows the whole change at
a glance. Applied to the RTL of commit 847837f, the patch gives every RTL
file of release 1.1 (commit e26b409) byte for byte.

The rebuilt base is release 1.1's layout. Three builds give the same final
DEF, 1578fba51528809c44286ce45191e649 (MD5):

.. list-table::
   :header-rows: 1

   * - Build
     - Final DEF
   * - ``make flow`` on commit e26b409 (release 1.1), empty build folder
     - 1578fba5...
   * - base of ``make flow`` on commit 847837f
     - 1578fba5...
   * - base of the clean-checkout ``make signoff`` on commit c336c24
     - 1578fba5...

The synthesis netlists of the first two are equal too (c9abf3fe...).

The change stage
================

``flow/change.tcl`` reads the base's final database and the synthesis
netlist of the new RTL. It takes the two new registers' names from that
netlist, so that the netlists compare register by register, and uses their
scan twins. Every other connection is found by query on the base database:
the ``lock_restart`` register and its loads, the sequencer's state bits,
``u_lock.locked``, and the self-refresh request with its loads, traced
through the inverter pair that repair had put on it. The one net taken by
name is the copy step's enable of the active ``LINE_LENGTH_NOMINAL``
register, read from release 1.1's synthesis netlist; the equivalence proof
below stands behind that choice.

The stage removes fill and decap, adds the cells, places each one in the
nearest free sites beside its placed loads (the search widens from 20 to
80 um where the rows are full), and legalizes them with every base cell
locked. Only the nets whose pins changed lose their wires, and fill, decap
and detailed routing follow. The repair stage then runs on the result as
it does after routing, with a hold margin of 0 so that it mends real
misses only. With the release 1.1 margin of 0.05 ns it padded 36 endpoints
that the new extraction found narrow, none of them on a path of the change.

The block has no spare cells, so this is an all-layer change: new cells on
the base layer and new wires on met1 to met4.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Role
   * - ``u_config.line_length_loaded$_DFF_PP0_``
     - sdfrtp_1
     - 475.64, 1822.40
     - strobe after the nominal length is copied
   * - ``u_lock.restart_or``
     - or2_1
     - 495.42, 1830.56
     - loop restart, ``lock_restart`` or the strobe
   * - ``relock_wait$_DFF_PP0_``
     - sdfrtp_1
     - 515.66, 1819.68
     - relock wait
   * - ``relock_next_gate``
     - a22o_1
     - 527.16, 1819.68
     - its set and hold
   * - ``relock_state_decode``
     - nor3b_1
     - 530.38, 1819.68
     - sequencer in self-refresh
   * - ``relock_locked_inverter``
     - inv_1
     - 521.18, 1833.28
     - loop not locked
   * - ``psr_held_gate``, ``psr_held_inverter``
     - a21oi_1, inv_1
     - 512.44, 1841.44 and 522.56, 1844.16
     - the request the sequencer sees, both polarities
   * - ``load_slew37226`` (repair)
     - buf_1
     - 514.28, 1841.44
     - slew on ``psr_held_n`` to ``u_sequencer._0868_``

No base cell was removed, moved or resized. Twenty nets were routed by the
change stage: eight new ones and twelve whose pins changed (the three state
bits, ``locked``, ``lock_restart``, the request and the two nets of its
inverter pair, the copy enable, and the clock leaf, reset and scan enable
nets that the new registers joined). Repair split one of the new nets. The
two registers follow ``lock_restart`` on scan chain 8, which grew from 978
to 980 flops, and they are sinks of the clock leaf that drives it.

Sign-off's comparison with the base (frozen check, ports, placement, clock
tree, pins, pin order and outline) counts 9 cells added, none removed,
resized or moved, and 51 nets whose wiring differs. The 51 include
neighbours that the detailed router moved while it wired the changed nets.
Its clock-tree item allows the two new sinks by name.

Runs on the way
---------------

The first run of the stage took the place of each new cell from the mean
of all the cells on its nets, unplaced new cells at the origin among them,
and put the strobe register 300 um from its loads. The places now come
from placed loads only. The first run with the relock wait placed the
state decode beside the three state registers, 45 um from the gate that it
drives, and its nor3b_1 gave 1.067 ns of slew at ss there (limit 0.75):

::

    relock_next_gate/A2                     0.750    1.067   -0.317 (VIOLATED)

Repair then added a buffer and sized a gate up. Each cell is now placed
beside its loads, loads first, and that repair is down to the one buffer
listed above. The repair with the release 1.1 hold margin padded 36
endpoints (``RSZ-9495``, 50 endpoints found narrow) on paths that the
change does not touch, so the margin after the change is 0.

New paths
---------

Worst slack through the added cells on the final layout (``make
change-paths``), in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, func, ss
     - Hold, func, ff
   * - strobe to the filter gate's enable (``u_lock.u_gate_filter``)
     - 3.208
     - 0.506 (``lock_restart`` to ``locked``)
   * - ``locked`` through the held request into the sequencer
     - 1.987 (to ``load_guard[2]``)
     - 0.570 (to ``hold``)
   * - relock wait register, data and scan inputs
     - 5.789
     - 0.891 (0.327 in shift)
   * - strobe register, data and scan inputs
     - 5.787
     - 0.893 (0.282 in shift)

The restart reaches the filter gate's enable through one OR gate and keeps
3.2 ns, which is why the strobe is a register and the restart comes one
cycle after the copy step.

Checks on the changed layout
============================

Run on the build of commit 847837f. The whole sign-off run follows.

* Equivalence of the final netlist with the new RTL: proved (own check,
  ``make equiv``). Against release 1.1's RTL the same check finds them
  different (``make equiv-release-case``). Sign-off's equiv (with the new
  RTL's synthesis netlist) and rtl checks: pass.
* Scan shift through all 16 chains: pass, chain 8 at 980 flops.
* Clock trees: core_clk 3.667 ns insertion and 0.513 ns skew, as in release
  1.1; the other trees and the offsets unchanged.
* Idle power: 14.36%, 11.222 mW against 78.139 mW (release 1.1: 14.35%,
  11.210 against 78.128 mW). The two new flops and their gates run on the
  ungated ``core_clk``, and they add 12 uW in self-refresh.
* The four nominal runs and ``gate_commit`` pass on the final netlist
  (``make bench-nominal-gate``).

Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` ran on commit c336c24 from a clean
checkout beside the project folder, with an empty build folder, in about 70
minutes. It rebuilt the base, made the change, built the views and gave:

::

    PASS  frozen       7 of 7 items passed, 541 s
    PASS  lvs          10 of 10 items passed, 1474 s
    PASS  drc          3 of 3 items passed, 2615 s
    SIGNOFF PASS kalij_bridge: 31 passed; not applicable: levels, faults, record
    sign-off command exit 0, own checks exit 0

Every own check passed, and the offsets table came out equal to release
1.1's. The release run, ``signoff run signoff/kalij_bridge.toml --release``
on commit 525f924 (these records) with the build of c336c24, which ``make
flow`` found unchanged, gave ``SIGNOFF PASS kalij_bridge: 32 passed; not
applicable: levels, faults`` in 45 minutes, lock, frozen and record among
the checks passed. Commit 525f924 is release 1.2. The CI steps ran on a clean clone of commit 740e843 with an empty
``HOME``: 23 of 23 passed in 17 minutes.

Before and after
----------------

Every figure of the README's table, release 1.1 (sign-off run of commit
985ad29) against release 1.2 (this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - source pixel rate (workload)
     - 268.51 Mpixel/s
     - 268.51 Mpixel/s
   * - setup at ss, func / recovery / shift
     - +1.156 / +1.044 / +4.561 ns
     - +1.156 / +1.044 / +4.561 ns
   * - hold at ff, shift / func
     - +0.104 / +0.116 ns
     - +0.104 / +0.116 ns
   * - HDMI inputs, setup ss / setup ff / hold ff (func)
     - +1.610 / +0.426 / +5.451 ns
     - +1.610 / +0.426 / +5.451 ns
   * - eDP outputs, setup ss / hold ff (func)
     - +4.582 / +1.094 ns
     - +4.582 / +1.094 ns
   * - flow report, core_clk / rx0 / rx1 / link setup, hold
     - +1.066 / +1.610 / +1.614 / +2.325 ns, +0.127 ns
     - the same
   * - core_clk insertion, skew
     - 3.667, 0.513 ns
     - 3.667, 0.513 ns (9,780 sinks)
   * - rx0, rx1, link insertion
     - 3.274 / 3.405 / 2.604 ns
     - the same
   * - port register skew
     - 0.120 ns
     - 0.120 ns
   * - scheduled offsets
     - within 0.28 ns
     - the same table
   * - SRAM read clock after its capture registers
     - at least 0.118 ns
     - at least 0.118 ns
   * - hold buffers
     - 0.34% (923 cells)
     - 0.34% (923 cells)
   * - idle power, input 0 live
     - 14.35% (11.210 of 78.128 mW)
     - 14.36% (11.222 of 78.139 mW)
   * - idle power, input 1 live (``make idle-power-input1``, not in the sign-off run)
     - 14.50%
     - 14.52% (11.391 of 78.478 mW, on the build of 847837f, the same layout)
   * - die area
     - 8,548,549 um2
     - 8,548,549 um2
   * - IR drop, VPWR / VGND
     - 0.60% / 0.58%
     - 0.60% / 0.58%
   * - worst slew
     - 0.492 ns, 0 pins over
     - 0.492 ns, 0 pins over
   * - DRC, LVS, routing
     - clean
     - clean
   * - equivalence
     - proved, 40 gate copies folded (README)
     - proved, 41 gate copies folded
   * - scan
     - 16 chains, 20,722 flops
     - 16 chains, 20,724 flops
   * - four-state reset check
     - none unknown in 6,000 cycles
     - none unknown in 6,000 cycles
   * - line and branch coverage
     - 98.3%, 96.7%
     - 98.3%, 96.7%
   * - mutants, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - synthesized cells
     - 63,363
     - 63,431

Four figures moved. The scan chains hold the two new flops. Idle power
rose by 12 uW in self-refresh, from the two new flops and the gates on the
ungated ``core_clk``, and full load by 11 uW. Synthesis of the new RTL gives 68 cells more, which the layout
does not take, since the change is made by hand on release 1.1's netlist
(the equivalence proof ties the two). The mutant draw changed with the
RTL. Its control draw caught 17 of 20 with one proved equivalent and one
set aside by rule, and the survivors (19, 22, 30, 93, 98, 106) lie outside
the changed logic. The one mutant drawn in it, ``loop_restart`` stuck at
0, hangs ``reset_link`` and counts as caught. The README gave 40 folded
clock-gate copies for release 1.1, but the same check on the rebuilt base
(``make equiv LAYOUT_BASE=1``) folds 41 too, so that count did not move
with the change and the README's figure was out of date.
