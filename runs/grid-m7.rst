Power grid from M6 to M8
========================

The grid was first written as the floorplan states it: M1 and M2 rails, M5
and M6 straps, and M8 and M9 straps, with M6 joined straight to M8. pdngen
refused it on the RTL's floorplan (2_3_floorplan_tapcell.odb):

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (216.4320, 73.4010) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 73.4010) - (109.0320, 134.4690) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The two channels are the two arms of the L. On ASAP7 both M6 and M8 run east
to west, so their straps never cross and no via between them can be placed.
Joining M6 to M9 through a stack failed the same way.

``flow/pdn.tcl`` now adds M7 straps of 0.544 um under the M9 straps, on the
same 10.8 um pitch, and connects M6 to M7 and M7 to M8 with a 78 nm cut pitch
(V6 and V7 spacing), and M8 to M9 with 114 nm. M7 is the only signal layer
that loses tracks to this, about a tenth of them.

The table below gives the supply shapes of the grid after the change, for
each net, from 2_floorplan.odb.

============ ======= ======= ======= ======= ======= ======= =======
Net          M5      M6      M7      M8      M9      Vias    M9 pins
============ ======= ======= ======= ======= ======= ======= =======
VDD          78      25      20      12      20      22,009  20
VSS          78      25      20      13      20      21,856  20
============ ======= ======= ======= ======= ======= ======= =======

No strap enters the notch: pdngen follows the L-shaped core and the routing
blockages over the north-east quarter. Not checked yet: static IR drop, the
cut spacing of V6 to V8 against the DRC deck, and M8 and M9 resistance, which
the platform leaves at zero.
