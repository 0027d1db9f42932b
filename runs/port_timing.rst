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
145c430 (``build/kalij_bridge/reports/ports``), with the layout of 57af102
in parentheses where it differs.

.. list-table::
   :header-rows: 1

   * - Path
     - Mode
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - ``hdmi0_*`` to the falling-edge port registers
     - func
     - 0.785
     - 5.787 (5.788)
   * - ``hdmi1_*`` to the falling-edge port registers
     - func
     - 1.099 (1.117)
     - 5.640 (5.634)
   * - falling-edge port registers to the next register
     - func
     - 4.140 (4.071) for rx0, 4.290 (4.287) for rx1
     - 0.178 (0.179) for rx0, 0.172 (0.173) for rx1
   * - ``edp_*`` from the transmitter's port registers
     - func
     - 4.448 (4.390)
     - 1.133 (1.147)
   * - ``hdmi0_*``, ``hdmi1_*``
     - shift
     - 9.728, 9.671 (12.081, 12.413 from the pin)
     - 17.886, 17.873 (17.084, 16.930 from the pin)
   * - ``edp_*``
     - shift
     - 32.298 (29.575 from the pin)
     - 0.271 (1.147 from the pin)

In shift mode the HDMI and eDP budgets count from the mean clock arrival, as
the specification's Modes and scan section explains. The layout of 57af102
had them from the clock pin in our constraints, which sign-off's sdc check
failed in the closing run of 9a74824 (``runs/signoff_layout3.rst``). The
eDP hold at ff in shift mode drops to 0.271 ns with the mean reference,
because the output delay's minimum now counts from the later mean arrival.

The worst HDMI setup path at ss on the layout of 57af102, from the report
(the path is the same on 145c430, with the same slack):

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
