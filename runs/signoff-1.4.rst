Release 1.4 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran from an empty ``build/`` in a
clean clone of commit ``5950674``, on a machine with 15 cores and 47 GB. It
rebuilt release 1.3 and signed it off, then applied release 1.4's metal-only
ECO to release 1.3's final database, signed that off on
``signoff/coloane_red_status.toml``, ran the own checks of both releases and
built the hand-off views from release 1.4's database. The run took 141
minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS coloane_red: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coloane_red_status: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check-status-eco: ECO wall time 8.5 min, target 30 min
   check-status-eco: 20 spares used, target 20
   compare_gds: mask set          M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   RESULT compare_gds 13 0 PASS
   RESULT compare_lef 0 PASS
   RESULT compare_wires 0 0 34 PASS
   views: in build/views, every one read back

``signoff run --release`` on both configurations at commit ``a169b6b``,
which adds only the run's ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 151 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red_status: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 is declared on this run.

Release 1.3 came out of the rebuild with the figures of run ``signoff-1.3``
(setup +6.795 ps at SS, hold +2.293 ps at FF, 61,374 cells, power 23.569 mW
in the own check) and its own checks passed, the spare check included.

1 ECO
-----

The ECO proved its six existing nets, found every tapped or cut net with at
least 66.3 ps of setup slack at SS, mapped the patch onto 18 spare gates and
bound them with two spare flip-flops in groups ``spare_g02``, ``spare_g03``
and ``spare_g15``, as in the trial (``runs/status-eco-trial.rst``). The
scratch route on twelve threads needed three passes:

.. code-block:: text

   status_route: pass1 check: 10 markers on touched nets
   status_route: pass2 check: 2 markers on touched nets
   status_route: pass3 check: 0 markers on touched nets
   status_route: 34 nets routed, 0 with a single terminal, 12 keep-outs, 325 s

The worst entries of the path table after the ECO were these:

.. code-block:: text

   func  SS setup     60.4 ps  reset.rst$_DFF_P_/QN -> egress.entry[0].beat_gate.icg/ENA
   func  FF hold      18.3 ps  spare_g03_sdfh_1/QN -> spare_g03_sdfh_2/SI
   cut   _59819_/B    SS setup 207.8 -> 182.1 ps, FF hold 101.5 -> 57.1 ps
   new   spare_g03_sdfh_1/D    SS setup 548.2 ps, FF hold 30.5 ps

The SS setup entry is the reset net ``net8139``, tapped with 66.3 ps and
left with 60.4 ps. The FF hold entry is the scan link out of a used
flip-flop, whose QN now also drives the patch (13.3 ps before).

.. figure:: img/status-1.4.png
   :width: 100%

   Used spares and the wires of the 34 rerouted nets over the placement of
   release 1.4's final database (run ``signoff-1.4``).

2 Against release 1.3
---------------------

The table below compares the two releases of this run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup WNS func SS / TT / FF (ps)
     - +6.795 / +142.754 / +209.289
     - +6.879 / +142.508 / +209.245
   * - Hold WNS func and shift SS / TT / FF (ps)
     - +11.276 / +8.772 / +2.293
     - +11.276 / +8.772 / +2.293
   * - Setup WNS shift SS (ps)
     - +6,365.056
     - +6,365.140
   * - Port skew (ps)
     - 27.566
     - 27.560
   * - Cells after routing
     - 61,374
     - 61,374 (0 added, removed, resized or moved)
   * - Registers of the logic
     - 12,124
     - 12,126
   * - Nets rerouted
     - ``-``
     - 34 (target at most 250)
   * - Clock and untouched nets whose wiring differs
     - ``-``
     - 0 and 0
   * - Wire length (um) / vias
     - 509,828.7 / 731,697
     - 510,126.7 / 732,152
   * - Power in sign-off, TT workload, cells and macros (mW)
     - 97.485
     - 97.486
   * - Layers that differ from release 1.3's GDS
     - ``-``
     - M1 to M7, V1 to V6
   * - Worst distance to a group with an unused cell (um)
     - 14.886 for every kind
     - 14.886, and 29.440 for AND2 and OA21

3 Own checks of release 1.4
---------------------------

The own checks of release 1.4 ran on its database in ``build/checks/status``:

.. code-block:: text

   RESULT reset_x_unknown_cycles 0 0 PASS
   RESULT gated_share 96.41 90.0 PASS
   RESULT vt_share 4.67 32.0 PASS
   RESULT scan_shift_chains 16 16 PASS
   RESULT power_cells_workload_mw 22.131 - PASS
   RESULT power_ratio_idle 8.99 15 PASS
   RESULT power_ratio_load25 36.71 40 PASS
   RESULT spare_cells 14.886 15.0 PASS

The power check of release 1.4 read placement parasitics, because the
status variant's results hold no ``6_final.spef``, while release 1.3's read
its extracted SPEF, so the two power figures of the run do not compare.
``make check-power`` was run again on the same database after the run, with
the ECO's own extraction (``CHECKS_SPEF=build/release_1_4/eco/status.spef``,
the same OpenRCX rules as release 1.3's SPEF), and gave 23.571 mW at full load
(+0.01% on release 1.3's 23.569 mW), 9.99% idle and 37.38% at 25% load.
``eco/status.mk`` passes that SPEF to the power check from the next commit
on.
