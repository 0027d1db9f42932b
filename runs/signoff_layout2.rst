=========================================
Whole sign-off run on the routed layout
=========================================

We ran the whole sign-off command, both modes and three corners, on the
layout of commit 8d68566 (63,045 synthesized cells, core_clk trunk built by
script), in a clean clone, with ``--record``. An earlier whole run on commit
976a7de was stopped after its first minutes: a net of the new clock trunk
shared its name with its driving cell, the netlist written from the layout
could not be read, and equivalence, structure, crossings, parasitics and
power all failed on that (fixed in f3d8b3e).

.. code-block:: text

   PASS  lock, design, size, structure, bench, antenna, grid, macros, equiv,
         crossings, parasitics, slack (45 of 45), placement, corners, coverage,
         gatesim (24 of 24), power, constrained, exceptions, sdc, routing, ir,
         rtl, lvs
   FAIL  electrical  17 of 19 items passed
         fail slew/func/ss_100C_1v60: 16 pins over; worst load_slew34910/A 1.132 ns
               (at most 0.75), _7006_/S 0.9588 ns (at most 0.75)
   FAIL  drc         3 of 4 items passed
         fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
               at (722.09, 1777.27), (722.09, 1777.43)
   FAIL  clocks      28 of 29 items passed
         fail pending/slew/*: nothing fails under the pending row
               kalij_bridge:clocks:slew/*: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of 1ce3ab1)
     - This run (8d68566)
   * - setup slack, func, ss (worst path reported)
     - +1.001 ns
     - +1.203 ns
   * - hold slack, ff (worst path reported)
     - +0.077 ns
     - +0.075 ns
   * - clock-pin slew at tt
     - 158 ps, 1 pin over 150 ps
     - all under 150 ps
   * - static IR drop, fed at the met5 strap ends
     - not run
     - 0.62% (9.9 mV)
   * - signal slew at ss over 0.75 ns
     - 0 pins
     - 16 pins, worst 1.132 ns

The clock-pin slew now passes, because each root-gate enable flop takes its
clock through a buffer of its own; its pending row went in f3bc4ba. The
signal slew misses sit on one chain of repair buffers that drives a
high-fanout net and on two mux selects. Their routed wires read up to half
again the global-route estimate, and the repair margins added in 8d68566 did
not reach them. They stay listed in signoff/pending, as do the two DRC markers, whose cause
is not read yet; a repair stage on the
routed layout with extracted parasitics is the next step. The mutant check of
this run used the bench of 8d68566; the bench of f3bc4ba reaches the bars
(28 of 30, 18 of 20 in control) in a separate sign-off run.
