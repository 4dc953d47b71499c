Release 1.1 run, second
=======================

``make signoff SIGNOFF_ARGS=--record`` ran from an empty ``build/`` in a
clean clone of commit ``1758113``. Every stage, the ECO with its new
threshold-voltage step, the full ``signoff run``, the own checks and ``make
views`` ran in that one run, on a machine with 15 cores and 47 GB:
synthesis to placement on 4 threads, the clock tree, routing and the ECO on
12. The run took 141.5 minutes. Sign-off gives SIGNOFF PASS, and every own
check passes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 95 s
   SIGNOFF PASS coloane_red: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/coloane_red.toml --release --out
build/release/coloane_red`` on the same database, at commit ``97e3529``
(this run's ``runs/signoff.csv`` committed, nothing else changed), with
the locked limits compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is declared on this run.

What changed against signoff-1.1
--------------------------------

Only the ECO recipe: after ``flow/eco.tcl`` the eco variant runs
``flow/eco_vt.tcl`` on the extracted result (``runs/eco-vt-trial.rst``
gives why). Every stage before it and the ECO itself repeated run
``signoff-1.1`` line for line: the router's violation counts, the ECO's
49 new or resized cells, its 5,395 rerouted nets and its log lines are
the same. The step then swapped the same five cells as in the trial:

.. code-block:: text

   eco_vt: functional mode, extracted: 0 slew, 0 capacitance, 0 hold and 1 setup violations; worst hold 3.2 ps, worst setup -3.6 ps
   eco_vt: 5 endpoints below 5.0 ps in the functional mode
   eco_vt: _091919_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL, egress.egr_data[206]$_DFFE_PP_/D -3.6 -> 25.3 ps
   eco_vt: _091948_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL, egress.egr_data[205]$_DFFE_PP_/D 0.8 -> 29.4 ps
   eco_vt: _091485_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL, egress.egr_data[222]$_DFFE_PP_/D 1.5 -> 29.6 ps
   eco_vt: _091458_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL, egress.egr_data[223]$_DFFE_PP_/D 2.2 -> 30.2 ps
   eco_vt: _091593_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL, egress.egr_data[218]$_DFFE_PP_/D 4.1 -> 31.1 ps
   eco_vt: 5 cells swapped
   eco_vt: functional mode, after the swaps: 0 slew, 0 capacitance, 0 hold and 0 setup violations; worst hold 3.2 ps, worst setup 8.2 ps
   eco_vt: flow SDC, after the swaps: 0 slew, 0 capacitance, 0 hold and 0 setup violations; worst hold 3.2 ps, worst setup 0.5 ps

The ECO's router report is empty, as in ``signoff-1.1``; its detailed
route ran once, without DRT-1231, and routed five kept nets cut over their
own pins again. The tightest functional setup path at SS is now
``egr_ready`` into ``egress.egr_data[73]`` at +8.4 ps.

Figures
-------

=============================== ================= ================= =================
Item                            signoff-eco2      signoff-1.1       signoff-1.1b
=============================== ================= ================= =================
Setup WNS func, SS / TT / FF    +5.1 / +147.1 /   -3.5 / +136.4 /   +8.4 / +145.9 /
                                +226.4 ps         +215.3 ps         +223.4 ps
Setup WNS shift, SS             +6,394 ps         +6,378.5 ps       +6,378.5 ps
Hold WNS, SS / TT / FF          +21.7 / +11.9 /   +19.7 / +10.4 /   +19.7 / +10.4 /
                                +4.3 ps           +4.0 ps           +4.0 ps
Clock skew, SS / FF             60.6 / 55.4 ps    61.1 / 49.4 ps    61.1 / 49.4 ps
Port skew                       18.8 ps           38.7 ps           38.7 ps
Clock slew                      42.7 ps           52.4 ps           52.4 ps
Insertion at SS, all registers  365 to 425 ps     341.0 to 402.1 ps 341.0 to 402.1 ps
IR drop, VDD / VSS              2.42 / 2.00%      2.42 / 1.64%      2.42 / 1.64%
Power (sign-off, TT)            100.6 mW          97.1 mW           97.1 mW
Placed cells                    61,723            60,536            60,536
Hold buffers                    2,307             2,016             2,016
SLVT share of cells             -                 3.68%             3.69%
Router markers                  0                 0                 0
DRC markers                     0                 0                 0
Gate-level runs passed          24 of 24          24 of 24          24 of 24
=============================== ================= ================= =================

Hold buffers by class on the ECO database (``scripts/hold_buffers.tcl``):
1,416 ports, 217 scan, 291 register to register and 92 macro inputs.
Standard-cell power at TT (``make check-power``): 23.221 mW at full load,
1.940 mW idle and 8.420 mW at 25% load, ratios 8.35% and 36.26%; the split
by group (``scripts/power_groups.tcl``) gives 23.220, 1.940 and 8.419 mW,
as on ``signoff-1.1``.

Stage times
-----------

Wall time between each stage's key and its result in ``build/flow/keys``,
and from the run log for the rest:

====================================== ========= ===========
Stage                                  Time      Peak memory
====================================== ========= ===========
Synthesis                              1.2 min   0.8 GB
Floorplan, macros, taps and grid       1.3 min   1.1 GB
Global placement and scan stitching    4.9 min   1.6 GB
Resizing and detailed placement        2.8 min   1.4 GB
Clock tree, balance and repair         2.9 min   1.8 GB
Global routing and repair              5.3 min   2.7 GB
Detailed routing                       46.3 min  26.8 GB
Final database, SPEF and GDS           2.9 min   2.7 GB
Sign-off ECO (its routing 49.1 min)    54.4 min  29.3 GB
Threshold-voltage step and GDS merge   1.2 min   -
``signoff run``                        5.4 min   -
Own checks                             8.2 min   -
``make views``                         4.6 min   -
====================================== ========= ===========
