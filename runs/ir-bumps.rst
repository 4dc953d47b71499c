IR feed points under the switch's bumps
=======================================

The block is fed from the switch's bumps, so the static IR check takes its
sources only where the M9 straps pass under a bump, not along whole straps.
``scripts/bump_sources.tcl`` reads the M9 straps of VDD and VSS from the
database and writes the ``[power]`` sources of ``signoff/coloane_red.toml``
between its two marker lines.

Bump grid
---------

Each rail's bumps are 16 um pads on a 40 um square grid, and the two rails
are half a pitch apart in both directions. The switch's grid origin is not
known to the block, so the script assumes it at the block origin: VDD pads
are centred on (20 + 40i, 20 + 40j) um and VSS pads on (40i, 40j) um. Feed
points lie on each strap's centre line wherever it passes under a pad of its
rail, 4 um apart, four to a full crossing.

The M9 straps are 1.6 um wide on a 10.8 um pitch for each rail, so every pad
covers one or two straps of its rail. The straps stop at the notch, so pads
over the replicator feed nothing.

.. code-block:: text

   bump_sources: VDD: 18 pads, 93 points
   bump_sources: VSS: 18 pads, 77 points

The table below lists the straps that carry feed points.

====== ====== ================================================================
Rail   Points Strap centres (x, um)
====== ====== ================================================================
VDD    93     20.36, 52.76, 63.56, 95.96, 106.76, 139.16, 171.56, 182.36, 214.76
VSS    77     4.16, 36.56, 47.36, 79.76, 112.16, 122.96, 155.36, 166.16, 198.56
====== ====== ================================================================

The points in y follow the pad rows at 20, 60, 100 um (VDD) and 0, 40, 80,
120 um (VSS). A pad that overlaps a strap end by less than 16 um, at the
die's edge or the notch, gets the points that fit.

The same list came out of ``2_floorplan.odb`` and ``6_final.odb``, since the
straps do not move after the grid is built.

Drop
----

The sign-off IR check on ``6_final.odb`` (typical corner, 0.7 V, workload
power 101.7 mW of which 75.0 mW is the macro estimate) fed on these points:

.. code-block:: text

   drop/VDD  2.4251 % (at most 3), 17 mV at bank_0.macro[0].ram.macro (6.34, 118.32)
   drop/VSS  2.1353 % (at most 3), 14.9 mV at clkbuf_0_lane[0].adder.history_1_clock (122.094, 23.76)
   note: static, with ideal supplies: VDD at the 93 points of power.sources; VSS at the 77 points of power.sources

The flow's own analysis in the final report, which feeds the whole M9
straps at the slow corner, read 10.1 mV on VDD and 11.5 mV on VSS, so the
bump feed about doubles the drop, as expected. The worst VDD point is inside
bank 0, in the north-west corner, the farthest from the pads' rows. Both
rails pass with 0.6 to 0.9 points in hand, but the macro power is an
estimate and the switch's true grid origin may move the fed straps.
