First full sign-off run
=======================

``make signoff SIGNOFF_ARGS=--record`` built the final database, netlist,
SPEF and GDS from ``5_route.odb`` and ran every check on them (about 9
minutes), then the own checks. The first run also wrote ``runs/signoff.csv``.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 68 s
   FAIL  electrical   6 of 13 items passed, 111 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  ir           2 of 2 items passed, 307 s
   PASS  clocks       10 of 10 items passed, 328 s
   PASS  drc          3 of 3 items passed, 344 s
   FAIL  routing      4 of 5 items passed, 504 s
   SIGNOFF FAIL coloane_red (not signed off): 25 passed; failed: crossings, routing, electrical

The table below gives the timing figures on extracted parasitics.

========== ======== ============ ============
Mode       Corner   Setup (ps)   Hold (ps)
========== ======== ============ ============
func       SS       +9.9         +34.5
func       TT       +159.4       +19.3
func       FF       +242.5       +10.1
shift      SS       +6,398.9     +34.5
shift      TT       +6,548.4     +19.3
shift      FF       +6,631.5     +10.1
========== ======== ============ ============

Clock insertion is 359 ps at SS (271 at TT, 222 at FF), clock skew 94 ps,
the worst clock pin slew 54.9 ps at TT (limit 60), and port register skew
49.3 ps at SS against 55.6. IR drop is 2.43% on VDD and 2.14% on VSS
(``ir-bumps.rst``).

Misses
------

- ``crossings``: the entry for ``rst_n`` in the shift mode matched nothing,
  because the check does not search a mode that only shifts chains. The
  entry was removed, and ``--only crossings`` then passed.
- ``electrical``: 87 SE pins on the ``scan_en`` tree are over the 320 ps
  Liberty slew at SS (worst 421 ps), and 7 ``scan_out`` ports hang straight
  on a flip-flop QN. Both are open, in ``signoff/pending``.
- ``routing``: the one router marker of ``route-first.rst`` (``egr_data[49]``
  against the notch obstruction on M4). Open, in ``signoff/pending``.

Setup at SS has only 9.9 ps left, on the ``egr_ready`` path into the egress
output register enables, down from +44 ps at global routing. The macros
have a typical view only, so their paths, power and IR drop are estimates.
