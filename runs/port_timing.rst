==============================
Port timing from the clock pin
==============================

The HDMI inputs and eDP outputs are timed from their clock pins, so the
receive trees' insertion counts against the budgets. We capture each HDMI
data bit on the falling edge of its receive clock (``port_fall_ch0`` to
``port_fall_ch2``, ``sdfrtn_1``) and move it to a rising-edge register with
no logic between. Data that the PHY changes after the rising edge at the pin
then has half a period, less the duty-cycle range, before the falling edge
reaches the port register. The constraints add 5% of the period to every
path between the two edges of a receive clock (R17).

``make port-paths`` reports the worst setup and hold path through each
interface in both modes at ss and ff on the final layout, with the flow's
extracted parasitics. The figures below come from the layout of commit
57af102 (``build/kalij_bridge/reports/ports``).

.. list-table::
   :header-rows: 1

   * - Path
     - Mode
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - ``hdmi0_*`` to the falling-edge port registers
     - func
     - 0.785
     - 5.788
   * - ``hdmi1_*`` to the falling-edge port registers
     - func
     - 1.117
     - 5.634
   * - falling-edge port registers to the next register
     - func
     - 4.071 (rx0), 4.287 (rx1)
     - 0.179 (rx0), 0.173 (rx1)
   * - ``edp_*`` from the transmitter's port registers
     - func
     - 4.390
     - 1.147
   * - ``hdmi0_*``, ``hdmi1_*``
     - shift
     - 12.081, 12.413
     - 17.084, 16.930
   * - ``edp_*``
     - shift
     - 29.575
     - 1.147

The shift-mode rows come from our constraints, which time the HDMI and eDP
ports from the clock pin in both modes. The sign-off command's own port check
judges its shift-mode entries against the mean arrival, as the specification's
Modes and scan section explains.

The worst HDMI setup path at ss, from the report:

::

    Startpoint: hdmi0_ch2_data[31] (input port clocked by rx0_clk)
    Endpoint: u_rx0.port_fall_ch2[31]$_DFF_NP0_
              (falling edge-triggered flip-flop clocked by rx0_clk)
                                6.700    6.700 v input external delay
         1    0.003    0.050    0.154    6.869 v input23744/X (sky130_fd_sc_hd__buf_1)
                                7.449    7.449   clock rx0_clk (fall edge)
                                2.091    9.540   clock network delay (propagated)
                               -1.195    8.345   inter-clock uncertainty
                               -0.691    7.655   library setup time
                                         0.785   slack (MET)

The eDP outputs' worst paths are ``u_tx.lane_data[111]`` to
``edp_lane2_data[31]`` (setup) and ``u_tx.lane_data[136]`` to
``edp_lane3_data[16]`` (hold). The hold slack at ff of the HDMI inputs also
holds at ss (4.475 ns), and the worst setup through them at ff is 0.129 ns
(``hdmi0_ch0_data[7]``), because the fast tree brings the falling edge
earlier.

Before the change, with rising-edge port registers and the mean-arrival
reference, the same report gave 4.159 ns of setup at ss and 0.449 ns of hold
at ff through the HDMI inputs, but a PHY that changes its data at the pin's
edge broke hold by the insertion delay, which that reference hid (case S5 of
the second plan review).

The scan shift simulation passes on this layout with every chain, 240
falling-edge flops at the heads of their chains (``make scan-shift``). The
sign-off slack check passed all 45 items on this layout in the partial run.
