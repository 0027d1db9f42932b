==============
Hand-off views
==============

The chip takes ``kalij_bridge`` as a hard block, so ``make handoff`` builds its
views from the final routed database into ``build/kalij_bridge/handoff/``:
the merged GDS, a LEF abstract, Liberty models in ``func`` at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 and in ``shift`` at ss and ff, the netlist
with and without supply pins, SPEF at each corner (ss from the max rules, tt
from the nominal rules, ff from the min rules) and both constraint files.
The LEF and the Liberty files are committed under ``views/`` by
``make views-update``, and the sign-off run compares them with the ones just
built. The views here come from the layout of b702f4d, which is a stand-in.
They must be built again, and copied with ``make views-update``, once the
RTL and flow are final.

How the views are made
======================

Each Liberty view is written in a router session of its own with one corner
loaded (``flow/timing_model.tcl``), from the routed database and that
corner's SPEF, with ``write_timing_model``. That command sets the port
delays and derates aside, so every arc counts from the block's clock pins,
and the clock pins carry the block's insertion delay as clock-tree arcs.

The constraints drive every input through a ``buf_4``, clock ports
included, and a driver on a clock port would count into every arc. We read
the constraints with ``set_driving_cell`` wrapped so that it skips the
clock ports (``all_inputs -no_clocks``). Every session logs this:

::

    timing_model: driving cell on 308 of 312 ports

The data ports keep their driver, about 0.02 ns at ss into the short port
nets, so their setup arcs carry that much pessimism and their hold arcs that
much optimism at a top that times its own drivers.

The abstract blocks met1 to met4 over the whole outline. On met5 it blocks
only the 180 supply straps, so the chip can route between them, and the
``VPWR`` and ``VGND`` pins are the 1.6 um strap ends on the east and west
edges, the feed points of the grid. The tool's first line of each view names
the tool and is replaced by a line that names the target.

Test top
========

``make handoff-test`` reads ``tests/handoff/kalij_bridge_top.v`` (one
``kalij_bridge``, ports straight through) with the kit's technology and cell
LEF, ``views/kalij_bridge.lef`` and the ``func`` Liberty of one corner, and
times every HDMI data input (setup and hold against ``rx0_clk`` or
``rx1_clk``) and every eDP lane output (against ``link_clk``) with the
budgets at the pins: valid 6.7 ns after the rising edge until the next one at
14.8976 ns, and 5.9 ns of output delay at 14.8148 ns with a minimum of 0. The
clocks are propagated, since with ideal clocks the model's insertion delay
was applied with the wrong sign and the slacks moved by up to 1.9 ns. A
missing arc, a report without its summary line or a slack under 0 fails it.

.. list-table::
   :header-rows: 1

   * - Arcs
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - ``hdmi0_*`` at ``rx0_clk``
     - 4.006 ns
     - 1.688 ns
     - 6.694 ns
     - 0.513 ns
   * - ``hdmi1_*`` at ``rx1_clk``
     - 3.731 ns
     - 2.022 ns
     - 6.596 ns
     - 0.591 ns
   * - ``edp_lane*`` from ``link_clk``
     - 5.511 ns
     - 2.378 ns
     - 7.413 ns
     - 0.794 ns

::

    handoff-test ss_100C_1v60: 800 arcs, 0 missing, 0 over budget
    handoff-test ff_n40C_1v95: 800 arcs, 0 missing, 0 over budget

``make handoff-case`` removes the setup and hold arcs of
``hdmi0_ch0_data[5]`` from a copy of the ss view
(``tests/cases/handoff_arc_removed.sed``), and the test fails on it:

::

    FAIL missing setup arc: hdmi0_ch0_data[5] (hdmi0)
    FAIL missing hold arc: hdmi0_ch0_data[5] (hdmi0)
    handoff-test ss_100C_1v60: 798 arcs, 2 missing, 0 over budget

Against flat timing
===================

The same worst ports timed flat on the routed block at ss, with its own
constraints, derates and SPEF:

.. list-table::
   :header-rows: 1

   * - Path at ss
     - Flat
     - Test top
   * - ``hdmi0_ch1_data[3]`` setup
     - 4.159 ns
     - 4.006 ns
   * - ``hdmi0_ch2_data[23]`` hold
     - 1.542 ns
     - 1.688 ns
   * - ``edp_lane2_data[20]`` setup
     - 5.099 ns
     - 5.511 ns
   * - ``edp_lane1_data[5]`` hold
     - 2.754 ns
     - 2.378 ns

The model carries no derates, and the test top applies 5% only to the
clock-to-output delays, so the eDP setup slack reads 0.41 ns better than flat
and HDMI hold 0.15 ns better. Every budget still holds by more than that, but
the chip must not take these views as tighter than the block's own sign-off.

Runtime and what was not checked
================================

On a routed build, ``make handoff`` took 39 s on four threads: 6 s for the
abstract, netlists and typical extraction, 5 to 6 s for each Liberty view,
and the rest in copying the GDS and SPEF. Two builds of the same layout gave
identical LEF and Liberty files, and the sign-off command's ``rebuilt``
check passed all six views.

In this layout the HDMI port registers still capture on the rising edge, so
the views show ``setup_rising`` and ``hold_rising`` arcs. The ``shift``
views and the typical view are built and compared but not timed by the test
top. No place-and-route run of a chip top has read the LEF, and the GDS pin
shapes were not checked against it.

Layout of 145c430
=================

The figures above come from the layout before the falling-edge port
registers. The views were rebuilt from the layout of commit 145c430 (local
gates copied by region) and committed, and the test top then reports, from
``make handoff-test``:

::

    PASS ss_100C_1v60 hdmi0 setup: worst slack 0.755 ns at hdmi0_ch2_data[31]
    PASS ss_100C_1v60 hdmi1 setup: worst slack 0.999 ns at hdmi1_ch2_data[14]
    PASS ss_100C_1v60 edp setup: worst slack 4.534 ns at edp_lane2_data[31]
    handoff-test ss_100C_1v60: 800 arcs, 0 missing, 0 over budget
    PASS ff_n40C_1v95 hdmi0 setup: worst slack 0.118 ns at hdmi0_ch0_data[7]
    PASS ff_n40C_1v95 hdmi0 hold: worst slack 5.804 ns at hdmi0_ch0_data[31]
    PASS ff_n40C_1v95 hdmi1 hold: worst slack 5.687 ns at hdmi1_ch1_data[14]
    PASS ff_n40C_1v95 edp hold: worst slack 1.106 ns at edp_lane3_data[16]
    handoff-test ff_n40C_1v95: 800 arcs, 0 missing, 0 over budget

Flat timing of the same layout (``make port-paths``) gives 0.785 ns of HDMI
setup at ss, 0.130 ns of HDMI setup at ff, 5.640 ns of HDMI hold at ff and
1.133 ns of eDP hold at ff, so the views stay within 0.05 ns of it on these
arcs. On the layout of 57af102 the same test gave 0.117 ns of HDMI setup at
ff and 1.118 ns of eDP hold at ff. The bad case still fails:

::

    FAIL missing setup arc: hdmi0_ch0_data[5] (hdmi0)
    handoff-case: the test failed on tests/cases/handoff_arc_removed.sed, as it must
