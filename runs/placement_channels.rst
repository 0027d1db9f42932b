============================
Channel density at placement
============================

The first placement of the full RTL put the eDP transmitter and the link
FIFO into the SRAM channels instead of the east strip. The read channel of
banks 2 and 3 held 1,291 registers of ``u_tx``, and the east strip was nearly
empty. Those channels have to carry each bank's read and write words and hold
the registers beside each macro, so logic there would crowd the routes at the
channel mouths.

The cause is that global placement sees no reason to keep the channels free:
the transmitter's inputs come from the link FIFO, whose write side sits by the
bank select, and the channels were the nearest free rows. We now give every
horizontal channel and every gap between two macros a density limit of 25%
during global placement. The limits are removed before legalization, because
the taps in the channels stand under them and legalization refuses that.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - ``u_tx`` registers in the channels
     - Worst setup slack (ns)
   * - without limits
     - 64,183
     - 221 / 618 / 1,291
     - -0.284 (reset recovery, ``u_core_reset`` to ``u_fifo``)
   * - with limits of 25%
     - 63,105
     - 94 / 0 / 0
     - -0.051 (crossing from ``core_clk`` to ``link_clk``, 10 ns bound)

With the limits the three channels are 12%, 12% and 13% full, taps aside.
The channel figures are for the read channel of banks 0 and 1, the write
channel of banks 1 and 2 and the read channel of banks 2 and 3, in that
order. Both runs are at ss_100C_1v60 with ideal clocks and wires estimated
from placement, after ``repair_design`` and before any timing repair. The RTL
grew and shrank between them as units landed, so the cell counts differ.

Routing was not run on either placement, so the effect on routing overflow is
not measured yet.
