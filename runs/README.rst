====
Runs
====

``runs.csv`` is the table of layout and sign-off runs: the commit that was
built (``before X`` for a working tree that led to commit X), the stage the
run reached, setup WNS and TNS at the slow corner, hold WNS at the fast corner,
global-route overflow, router DRC markers, area and utilization. Area is the
flow's placed area (cells and macros) for flow runs and the sign-off
command's cell plus macro area for sign-off runs. Each run that decided
something has a short record beside it.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``placement_channels.rst``
     - density limits keep logic out of the SRAM channels
   * - ``unit_regions.rst``
     - only the transmitter and control groups are guided to their strips
   * - ``clock_trees.rst``
     - the core_clk trunk, taps and balance, the enable flops, the SRAM read-clock delays, local gates copied by region on taps of their own, and the rx trees with the window gates
   * - ``routing.rst``
     - layer adjustments, antenna repair and the first clean route
   * - ``clock_offsets.rst``
     - the offsets table
   * - ``signoff_layout1.rst``
     - the first whole-layout sign-off run and what it found
   * - ``signoff_layout2.rst``
     - the whole sign-off run on the layout of 8d68566
   * - ``idle_power.rst``
     - the idle power runs, from a third of full load to 16.75% with the local gates, 17.02% with their copies, and 14.35% with the line window
   * - ``signal_slew.rst``
     - scan_mode is freed for every repair, the post-route stage, and hold repair that may not size a driver down
   * - ``drc_mcon.rst``
     - the cell LEF copy with the cuts that the kit's LEF leaves out
   * - ``port_timing.rst``
     - HDMI and eDP timed from the clock pin with falling-edge HDMI capture
   * - ``handoff_views.rst``
     - how the hand-off views are made, and the test top's slacks
   * - ``signoff_layout3.rst``
     - the closing sign-off runs of release 1.0
   * - ``signoff_layout4.rst``
     - the sign-off run of release 1.1 on the layout of e1d8300
   * - ``release_1_2.rst``
     - release 1.2 as a change on the routed layout of release 1.1, its base, cells, nets and new paths, and its sign-off run
   * - ``release_1_3.rst``
     - the confined core branch on a new layout, the receive and transmit regions that keep each domain's registers beside its pins, and idle power at 12.2%
   * - ``release_1_4.rst``
     - release 1.3's design with the testbench finished: the runs that release 1.3 left open, the unit runs of the meeting requests, the extra benches in the sign-off, two mutant draws and their answers, and the faults found in the testbench and the documents
   * - ``release_1_5.rst``
     - the eight functional mends and the one from review R28, the clock checks against nominal, the testbench split into six blocks, and the sign-off runs of release 1.5, whose core_clk tree misses release 1.3's margin
   * - ``release_1_6.rst``
     - the two mends of a packet in every frame and a corrupted first packet character, the new layout, and its sign-off run

