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
     - -2.665
     - 2.665
     - 1.010
     - 5.751
     - 0.251
   * - u_gate_read enable flop
     - -2.666
     - 2.666
     - 1.011
     - 6.124
     - 0.264
   * - u_gate_rx0_pixel enable flop
     - -1.039
     - 1.039
     - 0.404
     - 12.421
     - 0.266
   * - u_gate_rx1_pixel enable flop
     - -1.130
     - 1.130
     - 0.414
     - 11.804
     - 0.426
   * - u_gate_tx enable flop
     - -1.311
     - 1.311
     - 0.497
     - 11.457
     - 0.229
   * - SRAM read clocks (12)
     - 0.331
     - -0.331
     - -0.089
     - 2.802
     - 5.411
