======================
Signal slew after routing
======================

The whole sign-off run on the layout of 8d68566 found 16 pins over the
0.75 ns slew limit at ss, all on the scan_mode tree. scan_mode drives the
select of the four reset-bypass muxes (``_6818_``, ``_7005_``, ``_7006_``,
``_7007_``) and the test enables of the root clock gates. The constraints
hold it at 0 by case analysis, so every repair of the flow saw its nets as
constant, with no slew, and never sized or buffered them. Sign-off checks
them, because the pin switches on a tester.

The worst net is ``_6335_``, driven by ``_6813_`` (clkinv_8 at 637.6,
1672.8 um) to ``_7005_/S`` (736.0, 1561.3), ``_7006_/S`` (791.7, 1077.1) and
``load_slew34910/A`` (2586.6, 1403.5). The routed wire is not longer than
the estimate, so detours were not the cause:

.. list-table::
   :header-rows: 1

   * - Net
     - Global route (um)
     - Detailed route (um)
   * - ``_6335_`` (``_6813_`` to three mux selects)
     - 2,863.5
     - 2,671.8
   * - ``net32187`` (``load_slew34925`` to ``load_slew34926``)
     - 510.6
     - 511.8
   * - ``net32178`` (``load_slew34916`` to ``load_slew34917``)
     - 558.9
     - 507.8

With scan_mode freed, our own extraction of that layout reads
``load_slew34910/A`` at 1.058 ns and ``_7006_/S`` at 0.918 ns, against
sign-off's 1.132 and 0.959 ns. Every repair_design (placement, clock tree,
routing and the new post-route stage) now runs with scan_mode free, and the
case analysis is set again before timing repair.

.. list-table::
   :header-rows: 1

   * - Sign-off ``--only electrical``
     - Pins over 0.75 ns at ss
     - Worst signal slew at ss
   * - layout of 8d68566 (rebuilt here, same figures)
     - 16
     - 1.132 ns (``load_slew34910/A``)
   * - same routed layout, post-route stage only
     - 0
     - 0.534 ns (an SRAM address pin)
   * - a071291 (free scan_mode in every repair, post-route stage)
     - 0
     - 0.508 ns (an SRAM address pin)

The flow's own setup slack on a071291 is +0.795 ns for core_clk and +0.619 ns
for the resets, against +1.028 and +1.233 ns before. The placement changed
with the new buffers. Sign-off slack, clocks and the other checks were not
run on this layout.

Layout of 57af102
=================

With the local clock gates and the falling-edge port registers, the partial
sign-off run on the layout of commit 57af102 finds one pin over the limit at
ss, in both modes:

::

    slew/func/ss_100C_1v60   1 pins over; worst u_fifo.g_bank[2].g_slice[1].u_sram.u_macro/addr1[2] 0.8086 ns (at most 0.75)
    slew/func/tt_025C_1v80   0 pins over; worst ... addr1[2] 0.4724 ns (at most 0.75)

The scan_mode nets are clean. The pin is an SRAM read address, whose driver
the post-route repair left. Why it did is not read yet, and the pin is listed
in the pending list with its figure.

The address pin's driver
========================

The driver of ``addr1[2]`` is ``rebuffer32206``, a buffer of setup repair
at (2263.2, 1827.8) um, about 300 um from the pin. It left detailed routing
as a ``buf_4``, and the post-route stage's own report before repair listed
no pin over the limit. The stage's list of resized cells then showed the
cause:

::

    rebuffer32206 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2

Hold repair, which runs after slew repair in that stage, had taken the
buffer down a size, and our final report read 0.761 ns at the pin
(sign-off's extraction 0.809 ns). Hold repair there may now size no cell
down (``-skip_size_down``), and slew repair runs once more after it. On the
layout of commit 69acc03 the final report lists no slew, capacitance or
fanout miss, with the same setup and hold slacks as before (``core_clk``
+0.683 ns at ss, hold +0.126 ns at ff). The partial sign-off run
(``--only electrical,slack,sdc,constrained,exceptions``) on the layout of the
clock-tree change that followed (145c430) passes every slew item:

::

    slew/func/ss_100C_1v60   0 pins over; worst u_fifo.g_bank[0].g_slice[1].u_sram.u_macro/addr0[6] 0.528 ns (at most 0.75)
    slew/shift/ss_100C_1v60  0 pins over; worst u_fifo.g_bank[0].g_slice[1].u_sram.u_macro/addr0[6] 0.528 ns (at most 0.75)

The two pending rows of the pin were removed.

Detoured repair nets
====================

The first layouts of the line window (9a6efc7, and the working tree before
33e4f54) ended the flow with slew misses that the flow's final report
listed but our flow-report check does not read. The sign-off command's
electrical check alone (``--only electrical``) on the layout before
33e4f54 failed:

::

    fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew43984/A 2.277 ns (at most 0.75), load_slew43983/A 2.272 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst load_slew43982/X 463.5 fF (at most 353.4), load_slew44001/X 415.9 fF (at most 353.4)

Every pin over was on a buffer that the post-route repair had added. The net
from ``load_slew43982`` (buf_4) has its three pins within 2 um of one line
in the 60 um column gap between SRAM columns 2 and 3, from y = 1,156 to
1,468 um, across the channel between banks 1 and 2, but its wire spanned
x = 2,254 to 2,993 um, 2,420 um long: the gap's tracks were full and the
router took it round the SRAM of bank 1, column 3. On 9a6efc7 the worst pin
read 3.98 ns. The release 1.0 layout had none.

Wire resistance is small next to a 4x buffer's, so after its route the
post-route stage now reads the slew and capacitance misses on extracted
parasitics, sizes each driver that is a buffer or an inverter up to 16x in
place, and routes only its nets again (commit 5cdf03f). On the same layout
six drivers were sized up, 12 nets routed again, and the final report and
a second ``--only electrical`` run started on it listed no pin over (``PASS electrical
19 of 19 items passed``). The frozen outline of e1d8300 then routed without
any detour, so the step sized nothing there. Its second round was run once
with one driver forced into it, and gave a clean route.
