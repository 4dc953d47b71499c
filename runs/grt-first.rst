Global routing after the trimmed tree
=====================================

``make grt`` (8 threads) routed ``4_cts.odb`` globally on M2 to M7, clock
nets from M4, with the platform's 0.25 capacity adjustment. The stock flow
then repairs slew, setup and hold on global-route parasitics at both
corners, with the 20 ps hold margin of ``flow/config.mk``.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              479232        213234           44.49%             0 /  0 /  0
   M3              685078        303080           44.24%             0 /  0 /  0
   M4              526645        179988           34.18%             0 /  0 /  0
   M5              526207        108701           20.66%             0 /  0 /  0
   M6              368200         72520           19.70%             0 /  0 /  0
   M7              371690          8560            2.30%             0 /  0 /  0
   [INFO RSZ-0094] Found 275 endpoints with setup violations.
   [INFO RSZ-0046] Found 8131 endpoints with hold violations.
   Took 2620 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
   worst slack max 0.60

Routing is not the problem: no layer overflows, and M7, which carries the
M7 supply straps under M9, is barely used. Timing repair is. Global-route
parasitics put 8,131 endpoints inside the hold margin, nearly all SI pins of
the scan chains, and hold repair took 44 minutes and raised the area by
6.9%. The database holds 25,005 hold buffers from the tree and global-route
repairs together, about two for every flip-flop. A chain links neighbours in
placement, which often hang on different gated branches of the tree, up to
46 ps apart at the fast corner, and the 5% derates and the 20 ps margin come
on top.

The worst setup paths of the flow's SDC end at clock gate SE pins, from
``scan_en``, which the flow leaves free so that shift paths get hold repair.
Sign-off holds ``scan_en`` constant in each mode, so those paths are not
timed there.

The hold misses of the ingress input ports (up to -22 ps after the tree)
were mended here too. A pre-routing step that buffered them by script was
tried on a copy of the tree database and worked (321 paths, then 297, 34
and 2 in four rounds), but it was not needed on this run and is not in the
flow.

The table below gives the figures at the end of the clock tree and of global
routing. Setup and hold are those of the flow's SDC.

========================= ================= ==================
Item                      Clock tree        Global routing
========================= ================= ==================
Setup WNS, slow           +2.0 ps           +0.6 ps
Hold WNS, fast            -22.0 ps          +10.2 ps
Overflow                  -                 0
Design area               13,097 um2        14,009 um2
========================= ================= ==================

Open: the number of hold buffers. Ordering each chain within the registers
of one clock gate, then by placement, would cut most SI hold paths; it
changes ``flow/scan_stitch.tcl`` and so every stage from global placement on.
