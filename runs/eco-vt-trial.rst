Threshold-voltage ECO step, trial
=================================

Run ``eco-vt-trial`` took the ECO result of run ``signoff-1.1`` (commit
``8dfd220``) as it stood, ran the new step ``flow/eco_vt.tcl`` of commit
``a3394f4`` on it through the flow's ``run`` target in the eco variant,
merged the GDS again (``do-gds``), and ran the full ``signoff run`` and
``make own-checks`` on the result. The stages before the ECO and the ECO
itself were not run again: the files of ``flow/eco.tcl`` and every earlier
stage's inputs are those of ``8dfd220``.

Why the step
------------

``signoff-1.1`` missed setup at SS by 3.5 ps on ``egr_ready`` into
``egress.egr_data[206]``. Timed again on the database before the ECO, in a
slow-corner session with sign-off's libraries, SPEF and functional SDC, the
path was already at -3.4 ps there. The ECO's repair upsized
``place5891`` (BUFx3 to BUFx4f) and one other cell and swapped one pin, and
read +14.0 ps. After routing and extraction the path was at -3.5 ps: the
changes gained nothing. The resizer times the nets that it changes on
wire-load models beside the read SPEF (EST-0027), and on this path those
nets are long and carry 29 and 38 loads.

The same repair was tried in that session with estimated parasitics for the
changed nets: placement estimates read +12.9 ps, global-route estimates
+22.5 ps, each after two upsizes and one pin swap, as in the ECO. No estimate stood in for the
routed wires.

The kit's R, L and SL flavours of a cell share outline and pin shapes; only
the implant layers of the LEF obstruction differ. A swap between flavours
keeps every wire and every extracted parasitic valid, so the timing read
after a swap is the timing of the extracted result. The step swaps
combinational cells on the worst path of each endpoint below 5 ps to the
flavour that gains most there, and undoes a swap that takes worst hold
below 3 ps.

What it did
-----------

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

The step took about a minute. The step's session loads both corners, and
the functional SDC then picks its reference register over both, so it read
-3.6 ps where sign-off's slow-corner session reads -3.5 ps.

Sign-off on the result
----------------------

``signoff run`` passed 27 checks and failed one, ``slack``, on the single
item that the commit under test still listed the setup row in
``signoff/pending``, which no longer fails:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 102 s
           fail pending/setup/func/SS: nothing fails under the pending row coloane_red:slack:setup/func/SS: remove the row

The row was cleared in the next commit. Sign-off's figures on the result:

============================== ============================ ============================
Item                           signoff-1.1                  eco-vt-trial
============================== ============================ ============================
Setup WNS func, SS / TT / FF   -3.5 / +136.4 / +215.3 ps    +8.4 / +145.9 / +223.4 ps
Setup WNS shift, SS            +6,378.5 ps                  +6,378.5 ps
Hold WNS, SS / TT / FF         +19.7 / +10.4 / +4.0 ps      +19.7 / +10.4 / +4.0 ps
Power (sign-off, TT)           97.1 mW                      97.1 mW
============================== ============================ ============================

Every own check passed. The figures that moved are the SLVT share, 3.68% to
3.69%, and the power check's full-load standard-cell power at TT, 23.220 to
23.221 mW (``scripts/power_ratio``; idle 1.940 mW, 25% load 8.419 to
8.420 mW; ratios 8.35% and 36.26%). The split by group
(``scripts/power_groups.tcl``) is unchanged at 23.220, 1.940 and 8.419 mW.

This run is not a release: its stages come from two commits. Release 1.1
needs one clean run at one commit (``runs/signoff-1.1b.rst``).
