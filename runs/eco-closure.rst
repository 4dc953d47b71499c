Sign-off ECO on the final database
==================================

``make eco`` runs ``flow/eco.tcl`` on ``6_final.odb`` (8 threads) through
ORFS's run target in a flow variant of its own, ``eco``, and then the flow's
own GDS merge on the ECO's DEF. It aims at the three items of the first
sign-off run that failed after the crossings entry was mended
(``signoff-first.rst``): the slew on the ``scan_en`` tree, the unbuffered
``scan_out`` ports and the one M4 marker at the notch.

Cause
-----

- ``scan_en`` slew: hold repair at global routing put buffers on the
  ``scan_en`` tree after the last slew repair. On the flow's own SPEF, 81
  SE pins are over the 320 ps limit at SS, all on two nets of that tree:
  ``net8247`` (64 pins, driven by a BUFx5) and ``net8457`` (96 pins, a
  BUFx24). Sign-off's extraction counts 87.
- ``scan_out`` ports: scan stitching moves each port onto the last QN net
  of its chain and adds no buffer. Seven of the sixteen chains end on a
  flip-flop whose QN drives the port directly.
- M4 marker: ``egr_data[49]`` leaves its pin on the notch edge too close to
  the notch's routing obstruction (``route-first.rst``).

Fix
---

The script reads the final database, its SDC and SPEF, removes the fillers
and opens an incremental global route. It then:

- collects the ``scan_en`` tree (every net from the port through buffers
  and inverters, 400 nets), sets every other net dont_touch, and runs
  ``repair_design -slew_margin 20``;
- puts a BUFx4_ASAP7_75t_R beside the pin of each ``scan_out`` port that a
  flip-flop drives, so that the functional loads of the QN net stay where
  they are;
- legalizes the new cells only, with every other cell locked, and destroys the wires of each net on a new
  cell and of ``egr_data[49]``;
- closes the incremental global route, routes in detail, fills, and writes
  ``6_final.odb``, ``.sdc``, ``.v`` and ``.def`` of the eco variant.

.. code-block:: text

   eco: scan_en tree of 400 nets
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
   eco: scan_out[0] buffered from _001227_
   eco: scan_out[10] buffered from _003785_
   eco: scan_out[12] buffered from _003321_
   eco: scan_out[2] buffered from _001681_
   eco: scan_out[5] buffered from _006898_
   eco: scan_out[6] buffered from _005535_
   eco: scan_out[9] buffered from _005147_
   eco: 15 cells new or resized
   max displacement            5.9 u
   eco: 30 nets to reroute
   [ERROR DRT-1231] Pin egress.pack_half\[20\]$_DFF_P_/SE does not have access point

The same repair on the final database, read in a separate session and
judged on placement estimates, split ``net8247`` to 11 pins and
``net8457`` to 7, and left no SE pin over 320 ps.

Result
------

Detailed routing stopped in its first pass, about 11 minutes in, with
DRT-1231 on ``egress.pack_half[20]`` SE. That pin's net, ``net8551``, is an
untouched branch of the same tree: its driver is an old buffer, its wires
were kept, and no new cell stands beside the flip-flop. A second route with
one site of padding around each new cell stopped at the same pin, at the
same point, and the padding was taken out again. No ECO database was
written, so sign-off still reads ``6_final.odb`` and ``6_final.gds``, and
the three items stay open in ``signoff/pending``.

============================== ================== ==================
Item                           Final database     ECO
============================== ================== ==================
SE pins over 320 ps, SS        87 (sign-off)      0 (placement est.)
Worst SE slew, SS              421 ps (sign-off)  not routed
scan_out ports unbuffered      7                  0 (in the netlist)
Router markers                 1 (M4)             not routed
New cells                      -                  15 (8 + 7)
============================== ================== ==================

Fourth attempt
--------------

The fourth attempt destroyed the wires of the whole ``scan_en`` tree as
well (423 nets in all), so that no untouched branch pin kept a wire that the
new buffers had cut off from its access point. The route then converged.

.. code-block:: text

   eco: 15 cells new or resized
   eco: 423 nets to reroute
   [INFO DRT-0199]   Number of violations = 8692.
   [INFO DRT-0199]   Number of violations = 1579.
   [INFO DRT-0199]   Number of violations = 1285.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.

The detailed route took about 45 minutes on 8 threads. ``signoff/coloane_red.toml``
now reads the eco variant's ``6_final.odb`` and ``6_final.gds``, and the full
sign-off run on them gives:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 126 s
   FAIL  electrical   11 of 14 items passed, 123 s
   PASS  drc          3 of 3 items passed, 471 s
   FAIL  routing      5 of 6 items passed, 476 s
   SIGNOFF FAIL coloane_red (not signed off): 27 passed; failed: routing, electrical

The routing failure is only its pending row, under which nothing fails any
more. The table below compares the two sign-off runs.

============================== ================== ==================
Item                           Final database     ECO database
============================== ================== ==================
Slew pins over 320 ps, SS      87                 10
Worst slew, SS                 421 ps (SE)        350 ps (AND3 B)
Slew pins over, TT / FF        61 / 65            0 / 0
scan_out ports unbuffered      7                  0
Router markers                 1 (M4)             0
Setup WNS, SS                  +9.9 ps            +9.7 ps
Hold WNS, FF                   +10.1 ps           +9.9 ps
DRC, LVS                       pass               pass
============================== ================== ==================

The ten pins left are functional: the worst is the B input of an AND3 on
the three-load net of ``rounding.out_row[196]``, whose SDFHx1 drives a long
wire. Upsizing such drivers changes their footprint, so it needs another
ECO round with a reroute, which was not run. The scan shift simulation, the
gated share and the SLVT share were run again on the ECO database and pass
(16 of 16 chains, 97.46%, 2.98%). Power and the clock report were not run
again; their figures are from the final database, which differs by the 15
ECO cells.
