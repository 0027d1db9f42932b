==========================
Unit regions at placement
==========================

With the channel limits in place, global placement still spread the eDP
transmitter over the east strip and the south-east corner, and the
configuration registers over most of the west strip. The standard deviation
of the transmitter's cell positions was 415 um in x and 416 um in y, in a
strip 400 um wide. We could not tell the units apart beyond their registers,
because synthesis gave made-up names to the combinational cells.

Synthesis now keeps every module while it builds and optimises across their
borders, and writes the netlist flat with each made-up name prefixed by its
module's path. Every cell name then starts with the unit's instance name
(``u_tx.u_framer._5325_``). On the full design this changed neither the cell
count (62,087), nor the area, nor the estimated slack of synthesis.

The floorplan stage then gives groups of units a region, which the placer
keeps their cells in, and placement removes the regions again before
legalization so that tree, repair and hold buffers can stand anywhere. We
tried several sets of regions on one netlist, each with the same floorplan
and channel limits. Figures are the placer's wire length (half perimeter,
after legalization) and the worst setup slack at ss_100C_1v60 with ideal
clocks after repair. The three seeds are ``global_placement -random_seed``
1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - Regions
     - Wire length (m), seeds 1, 2, 3
     - Worst setup slack (ns), seeds 1, 2, 3
   * - none
     - 5.52, 5.49, 5.49
     - 0.736, 1.239, 0.816
   * - every unit along the plan's strips, pipe in the south-west corner
     - 6.45
     - 0.723
   * - every unit along the plan's strips, pipe beside the array
     - 5.86, 5.96, 5.93
     - 0.790, 0.810, 0.847
   * - transmitter only
     - 5.19
     - 0.733
   * - transmitter and control
     - 5.06, 5.08, 5.11
     - 0.745, 1.303, 0.793
   * - transmitter and control, panel timing with the transmitter
     - 5.45, 5.39
     - 0.651, 0.929
   * - transmitter, control and both receivers
     - 8.36
     - 0.046

Holding every unit to the strips lengthened the wires by 6 to 17%. The
receivers and the pixel pipe settle beside their pins and the west face of
the array without help, and fencing them only made the wires between them
go round the fences. Fencing the receivers but not the pipe was worst,
because the pipe then spilled into the channels between the macros. Panel
timing is light and is best left where its reads and the sequencer pull it.

We keep two regions: the transmitter with the link FIFO and its
synchronizers in the middle of the east strip (from 20% to 70% of the core
height, beside the eDP pins), and the sideband port, configuration,
sequencer, phase lock and phase compare in the north of the west strip (the
top 30%, under the sideband pins). That cut the wire length by 8% and left
the slack unchanged within the spread of the seeds. The positions of the
transmitter's cells now spread by about 100 um in x and 270 um in y
(standard deviation).

Only placement was compared. Routing overflow was measured afterwards on
the chosen regions alone (see the routing record).
