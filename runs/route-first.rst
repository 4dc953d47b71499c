Detailed routing on M2 to M7
============================

``make route`` (8 threads) routed ``5_1_grt.odb`` in detail on M2 to M7,
with M8 and M9 left to the supply straps, and placed the filler cells. It
took 84 minutes, most of them in the first three passes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32774.
   [INFO DRT-0199]   Number of violations = 4957.
   [INFO DRT-0199]   Number of violations = 3900.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M4
   Metal Spacing        1
   Total wire length = 543717 um.
   Total number of vias = 860845.

One marker stayed through the last 45 passes: ``egr_data[49]`` meets the
routing obstruction of the notch on M4 at (109.67, 77.28), where its pin sits
on the notch edge. The other 305 egress pins on that edge routed clean, so
the pin's wire leaves it too close to the obstruction rather than the pins
being drawn wrong. It is left for a rerouting step on the routed database.

No signal wire is above M7 (M7 carries 6,035 um). The flow's own sign-off
SDC timing on global-route parasitics, just before this run, gave +44.0 ps
of setup at SS in the functional mode (``egr_ready`` into the egress output
registers) and +10.2 ps of hold at FF, and +20.0 ps of hold in scan shift.

The table below gives the figures from global to detailed routing.

========================= ================= ==================
Item                      Global routing    Detailed routing
========================= ================= ==================
Overflow or markers       0                 1 (M4 spacing)
Wire length               643,667 um        543,717 um
Vias                      637,104           860,845
Design area               14,009 um2        14,009 um2
========================= ================= ==================

Not checked in this record: extracted timing, DRC on the GDS and LVS, which
belong to the sign-off run.
