=====================================
Release 1.2 change on release 1.1
=====================================

Release 1.2 was made on the routed layout of release 1.1 rather than as a
new layout. These are that change's files as they stand at commit
``525f924`` (release 1.2):

.. list-table::
   :header-rows: 1

   * - File
     - Place at ``525f924``
     - What it does
   * - ``release_1_1_rtl.patch``
     - ``flow/``
     - reverse patch that gives release 1.1's RTL from ``rtl/``, for the
       rebuilt base layout
   * - ``change.tcl``
     - ``flow/``
     - the change stage: one scan flop and one OR gate added to the routed
       base, with only their nets routed again
   * - ``change_paths.tcl``
     - ``scripts/``
     - worst paths into, out of and through the added cells, in each mode
       at both corners

Release 1.3 and later are new layouts built by ``make flow`` from ``rtl/``,
so nothing here is built, included by the Makefile or run in CI. The files
run only at commit ``525f924``, where ``make flow`` rebuilds release 1.1's
layout in ``build/kalij_bridge_base`` and applies the change, and
``make signoff`` checks the result against the ``[frozen]`` table of
``signoff/kalij_bridge.toml``. The run record of release 1.2 describes the
change and its sign-off.
