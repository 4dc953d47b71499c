Floorplan check on bad inputs
=============================

``scripts/check_floorplan.tcl`` holds a database to the outline, notch, pin,
macro, scan and routing-layer targets, and exits with 1 on any miss. It was
seen to fail on two bad inputs.

Outline from the first estimate
-------------------------------

The floorplan was built (flow variant ``estimate``) on the first size
estimate of 200 by 125 um, snapped to the row grid as 200.448 by 125.280 um,
in place of the outline that ``flow/outline.tcl`` derives from the netlist.
The check on its 2_floorplan.odb:

.. code-block:: text

   FAIL  utilization of the L, synthesized scan netlist 64.76% (target 54.0 +- 0.5)
         utilization of the L after floorplan repair 64.81%, at floorplan 64.81%
   check_floorplan: 1 failures

The scan netlist and the macros need 11,297 um2, which is 65% of that L's
core of 17,446 um2. The outline computed for the same netlist (218.592 by
136.620 um) gives 54.10%.

Moved pin and turned macro
--------------------------

A copy of the placed database (3_place.odb) was edited: ``egr_valid`` moved to
the west edge on M4, and ``bank_1.macro[1].ram.macro`` turned to MY and
released from FIRM. The check, with the copy's synthesis and floorplan
databases beside it:

.. code-block:: text

   FAIL  pin egr_valid on {west/M4}, expected notch/M4 notch/M6
   FAIL  1 pins on a wrong side
   FAIL  macro bank_1.macro\[0\].ram.macro pins face bank_1.macro\[1\].ram.macro at 8.93 um
   FAIL  macro bank_1.macro\[0\].ram.macro has no mirrored partner across its channel
   FAIL  macro bank_1.macro\[1\].ram.macro is not fixed
   FAIL  macro bank_1.macro\[1\].ram.macro pins face bank_1.macro\[2\].ram.macro at 8.42 um
   FAIL  macro bank_1.macro\[1\].ram.macro has no mirrored partner across its channel
   check_floorplan: 7 failures

Exit status 1. On the unedited database every item passes and the exit status
is 0.

The table below gives the verdicts.

=============================== ============== ============
Database                        Failures       Exit status
=============================== ============== ============
Outline of the first estimate   1              1
Moved pin, turned macro         7              1
3_place.odb as built            0              0
=============================== ============== ============

Not covered by a bad input yet: a cell in the notch after legalization, a
missing routing blockage, an unstitched or unbalanced chain, and a signal pin
on M8 or M9.
