=====================
DRC ct.1_b at an mcon
=====================

The two markers at (722.09, 1777.27) and (722.09, 1777.43) um are the ends
of one merged mcon, 0.295 um long, in the top cell. It is made of two cuts
on pin SET_B of ``u_config.g_shadow[18].u_register.value[1]$_DFFE_PP1P_``
(sky130_fd_sc_hd__sdfstp_1, FS at 715.30, 1776.16): the router's via
``L1M1_PR`` at (722.15, 1777.35) on net ``net18640``, drawn in detailed
routing, and the cell's own mcon at (6.64, 1.445) in the cell. The cell LEF
shows that SET_B port as li1 alone, so the router put its via on top of a
cut it could not see.

22 cells of the kit have such a cut (the scan and reset flops' SET_B and
RESET_B, dlclkp, fah_1, mux4_1, xor2_2). The flow now writes a run-time copy
of the cell LEF (``flow/cell_lef.py``) that lists each of them as an mcon
obstruction.

.. list-table::
   :header-rows: 1

   * - Layout
     - mcon longer than 0.17 um (own scan of the GDS)
   * - 8d68566 placement, kit LEF
     - 1
   * - same placement, LEF with the cuts (fa31e36)
     - 0
   * - a071291
     - 0

The scan merges layer 67/44 and lists shapes over 0.17 um. It is not the
kit's deck. The sign-off DRC run on a071291 was started but had not ended
when this was written, so the ct.1_b row stays in the pending list.

The partial sign-off run (``--only timing,layout,decks,logic,rebuilt,goals``)
on the layout of commit 57af102 ran the kit's deck with 236 rules and found
no marker, ct.1_b included, so the row left the pending list.
