==========================
Scheduled clock offsets
==========================

Offsets are mean clock arrivals against the mean arrival of the unscheduled
flops of the same clock, at ss_100C_1v60, with parasitics extracted.
A negative offset is an early clock. The setup slack bought is what the
offset gives the paths that the group launches at ss, and the hold cost is
what it takes from them at ff_n40C_1v95. The SRAM read clocks are late, so
their read paths lose setup slack and gain hold slack, and the address and
control paths into the macros do the opposite. The worst slacks are those
of the paths that each group launches, as built.

.. list-table::
   :header-rows: 1

   * - Register group
     - Offset (ns)
     - Setup slack bought at ss (ns)
     - Hold cost at ff (ns)
     - Worst setup slack at ss (ns)
     - Worst hold slack at ff (ns)
   * - u_gate_pipe enable flop
     - -2.672
     - 2.672
     - 1.013
     - 6.274
     - 0.257
   * - u_gate_read enable flop
     - -2.675
     - 2.675
     - 1.014
     - 6.381
     - 0.297
   * - u_gate_rx0_pixel enable flop
     - -1.039
     - 1.039
     - 0.405
     - 12.648
     - 0.26
   * - u_gate_rx1_pixel enable flop
     - -1.130
     - 1.130
     - 0.414
     - 12.366
     - 0.359
   * - u_gate_tx enable flop
     - -1.316
     - 1.316
     - 0.499
     - 11.691
     - 0.409
   * - SRAM read clocks (12)
     - 0.307
     - -0.307
     - -0.080
     - 2.786
     - 5.413
