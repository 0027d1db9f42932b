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
     - -2.418
     - 2.418
     - 0.881
     - 6.589
     - 0.187
   * - u_gate_read enable flop
     - -2.392
     - 2.392
     - 0.868
     - 7.232
     - 0.186
   * - u_gate_rx0_pixel enable flop
     - -1.102
     - 1.102
     - 0.406
     - 12.673
     - 0.193
   * - u_gate_rx1_pixel enable flop
     - -1.146
     - 1.146
     - 0.427
     - 12.669
     - 0.183
   * - u_gate_tx enable flop
     - -1.645
     - 1.645
     - 0.614
     - 11.757
     - 0.208
   * - SRAM read clocks (12)
     - 0.306
     - -0.306
     - -0.103
     - 2.824
     - 5.405
