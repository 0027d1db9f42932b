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
     - -3.453
     - 3.453
     - 1.306
     - 5.701
     - 0.254
   * - u_gate_read enable flop
     - -3.442
     - 3.442
     - 1.302
     - 5.538
     - 0.25
   * - u_gate_rx0_pixel enable flop
     - -1.051
     - 1.051
     - 0.391
     - 12.768
     - 0.229
   * - u_gate_rx1_pixel enable flop
     - -1.123
     - 1.123
     - 0.416
     - 12.692
     - 0.238
   * - u_gate_tx enable flop
     - -1.735
     - 1.735
     - 0.620
     - 11.764
     - 0.299
   * - SRAM read clocks (12)
     - 0.304
     - -0.304
     - -0.102
     - 2.764
     - 5.304
