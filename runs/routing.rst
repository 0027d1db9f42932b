=====================
First routed layouts
=====================

The flow now runs from the RTL to a GDS in about three minutes on eight
threads, from a clean build folder. Routing takes under a minute of that.
Global routing keeps 40%, 55%, 80% and 85% of the track capacity on met1 to
met4, diodes go in on the global routes, then slew, setup and hold are
repaired on them with the routes updated incrementally. Decap and fill are
placed before detailed routing, which then mends the last antenna faults with
metal bridges. The final stage extracts the layout with the kit's maximum
and minimum rules for the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 12
   * - floorplan
     - 1
   * - placement
     - 23
   * - clock trees and repair
     - 26
   * - global route, repair, detailed route
     - 50
   * - final views and extraction
     - 14
   * - GDS merge
     - 46

Global route
============

With these adjustments global routing uses about 30% of the adjusted
capacity in all, but exceeds it locally:

::

    [INFO GRT-9010] 10955 gcell edges exceed the adjusted capacity by 17723 tracks; all have free tracks.

No gcell edge lacks real tracks, so the run table gives the overflow as 0.
The crowded edges are at the west mouth of the read channel between banks 2
and 3, along that channel, and in the 60 um gaps between the macro columns,
which every north-south wire in the array must pass. With the stock
adjustment of 0.2 on every layer the excess was 3,258 tracks on 2,419 edges,
compared at global route only. Detailed routing closes with no violation in
about 20 s with the stronger adjustments, so we keep them. The hot spots are
where the next change of floorplan or channel size should look.

Detailed route
==============

The router ends with 0 violations and no unrouted net, and its antenna check
finds no net or pin violation. The SRAM LEF gives no antenna gate area for
the macro inputs, so the check can't see those pins, and the router bridges
the nets into them instead (27 bridges on 23 nets in the last run).

Slew after extraction
=====================

The first routed layout met timing at both corners but broke the 0.75 ns
slew limit at 22 pins once extracted. Most were on the repeaters and diodes
that antenna repair had added after the last slew repair, and the worst was a
read-data net into a capture register far from its macro:

::

    u_fifo.g_bank[3].g_slice[0].capture_q[16]$_DFFE_PP_/D    0.75    2.40   -1.65 (VIOLATED)
    antbuf32998/A                           0.75    1.75   -1.00 (VIOLATED)
    ANTENNA_61/DIODE                        0.75    1.75   -1.00 (VIOLATED)

Antenna repair now runs before the repair on global routes, and placement
puts the capture registers beside their macros (see the clock-tree record).
Extracted, no pin breaks the slew, capacitance or fanout limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Now
   * - Slew violations, extracted at ss
     - 22
     - 0
   * - Worst setup slack at ss (ns)
     - 0.502
     - 0.721
   * - Worst hold slack at ff (ns)
     - 0.071
     - 0.086
   * - Router violations
     - 0
     - 0
   * - Utilization of the final placement
     - 55.0%
     - 55.0%
   * - Hold buffers, share of cell area
     - 0.20%
     - 0.19%

Timing now
==========

Setup is at ss_100C_1v60 with maximum extraction, hold at ff_n40C_1v95 with
minimum extraction, both with the functional constraints, 5% OCV and 10% on
the SRAMs. There are no failing endpoints.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - ``core_clk``
     - 0.721
     - 0.106
   * - ``rx0_clk``
     - 5.409
     - 0.086
   * - ``rx1_clk``
     - 5.081
     - 0.110
   * - ``link_clk``
     - 2.740
     - 0.119
   * - resets (recovery and removal)
     - 1.655
     - 0.182
   * - crossings (``set_max_delay``)
     - 1.229
     - none

These are the flow's own extraction and timing, not sign-off's. Shift mode,
the typical corner, the KLayout DRC and LVS, the IR drop and the clock-pin
slew at typical were not run on this layout. The wire length is 5.80 m,
28% on met1, 34% on met2, 20% on met3 and 17% on met4.
