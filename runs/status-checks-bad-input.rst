Release 1.4 checks on bad inputs
================================

Each check written for release 1.4 was run once on an input made bad on
purpose, in a scratch copy of release 1.3's build (run ``signoff-1.3``), and
failed. The bad databases were made by odb scripts from release 1.3's final
database. Each check also failed on a missing or truncated input with exit
status 2.

The table below lists the bad inputs and the lines that the checks printed.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Check
     - Bad input
     - Printed
   * - ``check_spares.py``
     - NAND2x2 of ``spare_g20`` swapped for NAND2x1 by odb
     - ``spare_g20_nand2_1 is a NAND2x1_ASAP7_75t_SL, the report gives
       NAND2x2_ASAP7_75t_SL``, ``FAIL every group of the report and the
       database holds the table's 15 cells of 11 kinds``
   * - ``check_spares.py --used``
     - three spares reconnected, list with one net wrong
     - ``spare_g10_ao22_1/A2 is on toy_enable_n, the list gives toy_q``
   * - ``check_spares.py --used``
     - ``dont_touch`` left cleared on the reconnected spares
     - ``spare_g10_nand2_1 is LOCKED without dont_touch``
   * - ``prove_nets.py net``
     - the upper address decode ``_21036_`` against a function with
       ``flit_group[3]`` inverted
     - ``SAT proof finished - model found: FAIL!``, ``RESULT prove_nets net
       FAIL``
   * - ``compare_wires.py``
     - one clock net's wire moved
     - ``compare_wires: 1 clock nets differ``, ``RESULT compare_wires 1 0 4
       FAIL``
   * - ``compare_wires.py``
     - one untouched signal net's wire destroyed
     - ``compare_wires: 1 untouched nets differ``, ``RESULT compare_wires 0 1
       4 FAIL``
   * - ``compare_gds.py``
     - one 0.5 by 0.3 um Active box added to release 1.3's GDS
     - ``11/0 Active drawing ... BARRED``, ``RESULT compare_gds 1 1 FAIL``
   * - ``compare_lef.py``
     - one pin rectangle of ``egr_count[0]`` moved
     - ``DIFF coloane_red pin egr_count[0]: only in new``, ``RESULT
       compare_lef 2 FAIL``
   * - ``reset_x_sim --db --known``
     - D of ``spare_g00_sdfh_1`` left open, the flip-flop listed as known
     - ``listed spare_g00_sdfh_1 ... QN x UNKNOWN``, ``RESULT
       reset_x_unknown_cycles 0 0 FAIL``
   * - ``reset_x_sim --db``
     - D of ``egress.egr_valid`` left open
     - ``RESULT reset_x_unknown_cycles 539 0 FAIL``

The same checks passed on release 1.3's own database and streams:
``check_spares.py`` at 14.886 um, ``compare_gds.py`` and ``compare_lef.py`` on
each file against itself, and ``reset_x_sim --db`` with 0 unknown cycles in
539 (12.6 s).
