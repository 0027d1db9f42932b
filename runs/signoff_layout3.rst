==============================
Closing sign-off runs
==============================

Each run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
with an empty build folder: the flow, the hand-off views, the sign-off
command and every own check (floorplan, clocks, hold buffers, utilization,
equivalence, four-state reset, scan shift, port paths and idle power).

Commit 9a74824, layout of 57af102
=================================

The flow rebuilt the layout of 57af102 unchanged. The sign-off command took
about 45 minutes and ended:

::

    FAIL  sdc          21 of 23 items passed, 755 s
            fail input_delay/shift: hdmi0_ch0_data[0], ... and 117 more: [-2.316, 4.384] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 6.7)
            fail output_delay/shift: edp_lane0_data[0], ... and 158 more: [2.644, 8.544] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 5.9)
    OPEN  electrical   17 of 19 items passed, 345 s
    SIGNOFF FAIL kalij_bridge (not signed off): 28 passed; failed: sdc; open: electrical

The configuration judges the shift-mode HDMI and eDP entries against the
mean arrival, since only the locked limits can set a pin reference, while
the shift constraints still counted those delays from the pin. The shift
constraints now use the mean arrival as well (commit e65fd51). Electrical was
open on the SRAM address slew listed in the pending list, whose cause is in
``signal_slew.rst``. The own checks failed on the ``core_clk`` tree (4.225 ns
of insertion, 0.622 ns of skew) and on idle power (16.75%).

Commit c48d3c5, layout of 145c430
=================================

This commit holds the hold-repair fix of the post-route stage, the local
gates copied by region on taps of their own, and the shift constraints from
the mean arrival. The whole run took 53 minutes on eight threads.

::

    FAIL  rebuilt      0 of 6 items passed, 2 s
    PASS  electrical   21 of 21 items passed
    PASS  slack        45 of 45 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF FAIL kalij_bridge (not signed off): 29 passed; failed: rebuilt

The rebuilt check compares the committed views with the ones that the run
built, and the committed ones still came from the layout of 57af102. A
``make handoff`` of the same layout in another build folder gave the same
files byte for byte, so the views were committed from it (commit d3c9c5f).

Worst paths of each clock from the sign-off command (slack in ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, func, ss
     - ``hdmi0_ch2_data[31]``
     - ``u_rx0.port_fall_ch2[31]``
     - 0.852
   * - setup, func, ff
     - ``hdmi0_ch1_data[37]``
     - ``u_rx0.port_fall_ch1[37]``
     - 0.159
   * - hold, func, ff
     - ``u_panel.waiting_slot[2]``
     - ``u_panel.due_sol[0]``
     - 0.110
   * - setup, shift, ss
     - ``scan_in[3]``
     - ``u_rx1.port_fall_ch0[0]``
     - 4.765

Worst setup path (ss) and hold endpoint (ff) of each clock from the flow's
final report on the same layout, whose hold report gives the endpoint only
(slack in ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup start
     - Setup end
     - Setup
     - Hold end
     - Hold
   * - ``core_clk``
     - ``u_compare0.frame_wide[0]``
     - ``u_compare0.error[23]``
     - 0.860
     - ``u_panel.due_sol[0]``
     - 0.114
   * - ``rx0_clk``
     - ``hdmi0_ch2_data[31]``
     - ``u_rx0.port_fall_ch2[31]``
     - 0.786
     - ``u_rx0.u_packer.prev_pixels[90]``
     - 0.129
   * - ``rx1_clk``
     - ``hdmi1_ch2_data[14]``
     - ``u_rx1.port_fall_ch2[14]``
     - 1.099
     - ``u_rx1.u_packets.prev_data[45]``
     - 0.126
   * - ``link_clk``
     - ``u_tx.u_buffer.read_index[0]``
     - ``u_tx.u_framer.plan_symbol[49]``
     - 2.332
     - ``u_tx.u_encoder.code_positive[60]`` (scan data pin)
     - 0.179
   * - resets (recovery and removal)
     - ``u_core_reset.stage2``
     - ``u_msa_sync.src_held[20]``
     - 0.977
     - ``u_panel.decoded_slot[5]`` (reset pin)
     - 0.184

The own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan plan
     - pass
   * - clocks
     - pass: ``core_clk`` 3.732 ns and 0.514 ns, rx0 2.381 and 0.080, rx1
       2.783 and 0.123, link 2.712 and 0.124; offsets within 0.28 ns of
       nominal; read clocks at least 0.259 ns after their capture registers
   * - hold buffers
     - pass, 0.25% of cell area (595 cells)
   * - utilization
     - pass, 55.1%
   * - equivalence
     - pass, 45 clock-gate copies folded
   * - four-state reset check
     - pass
   * - scan shift
     - pass, 16 chains
   * - port paths
     - HDMI setup at ss +0.785, hold at ff +5.640; eDP +4.448, +1.133
       (func)
   * - idle power
     - **fail**, 17.02% (13.888 mW against 81.585 mW), listed in the
       pending list

Commit 2265934, layout of 145c430
=================================

The same layout with its views committed, the records of the runs above and
the testbench checks for the second draw's mutant survivors. The whole run
took 55 minutes on eight threads:

::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  mutants      3 of 3 items passed, 674 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS kalij_bridge: 30 passed; not applicable: frozen, levels, faults, record
    sign-off command exit 0, own checks exit 2

The timing, slew, drop and clock figures are those of c48d3c5 above.
Coverage rose to 98.4% of lines and 96.9% of branches, and the mutant check
caught 28 of 30 and 16 of 20 in control. Mutant 92 (bit 9 of ``LOCK``'s
pending value loaded by the other registers' writes) still survived, which
led to the testbench change of ac1ab9e (``tb/README.rst``). The own checks
gave the same results as on c48d3c5, idle power failing at 17.02%.

Commit 979d4ac, the release run
===============================

The same layout and views, with the testbench change that catches mutant 92.
The whole run took 55 minutes on eight threads:

::

    PASS  mutants      3 of 3 items passed
            (28 of 30 caught, 17 of 20 in control; survivors 18, 29, 103, 107, 109)
    SIGNOFF PASS kalij_bridge: 30 passed; not applicable: frozen, levels, faults, record
    full load     1337186 to 1765586 ns, 81.586 mW standard cells, clock tree 41.0%, 100.0% of pins annotated, stopped clocks: none
    self-refresh  1823424 to 2005764 ns, 13.888 mW standard cells, clock tree 50.1%, 100.0% of pins annotated, stopped clocks: rx1_clk
    idle_power_pct = 17.02
    sign-off command exit 0, own checks exit 2

Every figure of the README's table was compared with this run and agrees:
the sign-off figures (slack, port skew, slew, IR drop, die area, coverage,
mutants, cell count and pixel rate), the flow's slack per clock, and the own
checks' results (clocks, hold buffers, utilization, port paths, equivalence,
four-state reset, scan shift and idle power). The offsets table that the run
wrote equals the committed one, and so does its line in ``signoff.csv``.
This commit is release 1.0. The block is not signed off, because idle power
misses its target, so the sign-off command's release run was not made.
