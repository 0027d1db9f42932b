=======================================
First sign-off run on a routed layout
=======================================

We ran the sign-off command's logic, timing, layout and deck checks on the
layout built from commit 1ce3ab1 (62,337 synthesized cells, both modes,
three corners), with ``--only logic,timing,layout,decks``. The function
checks ran separately. The run took 46 minutes, most of it in DRC.

Nineteen checks passed, among them slack in both modes at every corner,
electrical limits, equivalence, the RTL check, crossings, routing, antennas,
the grid, DRC and LVS. Three failed:

.. code-block:: text

   FAIL  clocks  26 of 28 items passed
         fail slew/func/tt_025C_1v80: 158.25 ps (at most 150), u_gate_read.enable_q$_DFF_PP0_/CLK
   ERROR power   the bench does not build: Reference to 'packet_t' before declaration
   ERROR ir      (same)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes, ss
     - +1.001 ns
   * - hold slack, worst, ff
     - +0.077 ns
   * - core_clk mean arrival at ss
     - 3.470 ns
   * - port register skew
     - 0.372 ns
   * - utilization
     - 55.0%
   * - router violations, DRC markers
     - 0, 0

The slew miss came from moving the read gate's enable flop to the far end
of its clock net after the tree was built. The flop now stands beside the
net's driver (commit after this run). The power and IR checks could not
build the bench because design.json then listed only the bench's top file;
the bench's entry now lists all five files. Density in DRC and the SRAMs'
insides in LVS are not checked by the command, as its notes say.
