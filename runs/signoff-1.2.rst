Release 1.2 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran from an empty ``build/`` in a
clean clone of commit ``65b5604``, on a machine with 15 cores and 47 GB. It
built release 1.1 from its RTL, ran release 1.1's ECO and sign-off and own
checks, then release 1.2's patched copy, its synthesis, the ECO of
``flow/release_eco.tcl`` on release 1.1's database, release 1.2's sign-off,
own checks and ``make views``. The run took 207 minutes and ended with exit
status 0.

.. code-block:: text

   SIGNOFF PASS coloane_red: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coloane_red_release: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check-release-eco: ECO wall time 31.5 min, target 60 min
   views: 340 s

``signoff run signoff/coloane_red_release.toml --release --out
build/release/coloane_red_release`` on the same database, at commit
``3efc682`` (this run's ``runs/signoff.csv`` committed, nothing else
changed), with the locked limits compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       5 of 5 items passed, 145 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red_release: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is declared on this run.

Every own check passed on both databases. Release 1.1's part repeated run
``signoff-1.1b`` line for line: the router's violation counts in detailed
routing and in the ECO, the sign-off figures (setup +8.4 ps at SS, hold
+4.0 ps at FF, 60,536 cells) and the rows of ``runs/signoff.csv``, which
``--record`` left unchanged.

The ECO
-------

.. code-block:: text

   release_eco: 305 nets on paths within 50 ps of failing setup keep their wires
   release_eco: 357 patch cells and 14 flip-flops
   release_eco: 16 chains of 756 to 757 flip-flops
   release_eco: 3728 nets to reroute, 2896 cells new or beside a new one
   release_eco: 394 cells added, 3728 nets rerouted

It took 31.5 minutes, one detailed route that ended with no violation
(466, 15, then 0 in its last iterations). It added 357 patch cells, 14 scan
flip-flops, 4 buffers from ``repair_design`` on one new net and
19 buffers on new scan links. ``repair_timing`` swapped two patch cells to a
faster flavour. Sign-off counts 394 cells added, none removed, resized or
moved, and 3,480 nets rerouted, and every ECO target is met. ``[frozen]``
(ports, pins, pin order, outline, placement) and equivalence with the
patched synthesis pass, as do the gate-level runs of the patched bench on
the ECO netlist. The chains hold 757 cells (4 chains) and 758 cells (12).

Against release 1.1
-------------------

The table below gives sign-off's figures of both configurations of this
run, and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 1.2
   * - Setup WNS func, SS / TT / FF
     - +8.4 / +145.9 / +223.4 ps
     - +6.1 / +143.9 / +221.2 ps
   * - Setup WNS shift, SS / TT / FF
     - +6,378.5 / +6,492.7 / +6,554.4 ps
     - +6,372.9 / +6,487.8 / +6,549.7 ps
   * - Hold WNS func and shift, SS / TT / FF
     - +19.7 / +10.4 / +4.0 ps
     - +20.3 / +10.4 / +2.7 ps
   * - Port skew func, SS / TT / FF
     - 22.6 / 19.4 / 17.8 ps
     - 22.6 / 19.4 / 17.7 ps
   * - Port skew shift, SS / TT / FF
     - 38.7 / 34.7 / 32.8 ps
     - 38.6 / 34.6 / 32.7 ps
   * - Standard cells at TT, full / idle / 25% load
     - 23.220 / 1.940 / 8.419 mW
     - 23.280 / 1.942 / 8.437 mW
   * - Idle and 25% load ratios
     - 8.35% / 36.26%
     - 8.34% / 36.24%
   * - Cells after routing, flip-flops
     - 60,536, 12,110
     - 60,930, 12,124
   * - Hold buffers: ports / scan / register / macro
     - 1,416 / 217 / 291 / 92
     - 1,416 / 217 / 291 / 92
   * - Clock skew at SS / FF (own report)
     - 61.1 / 49.4 ps
     - 61.2 / 49.4 ps
   * - IR drop, VDD / VSS (estimate)
     - 2.42% / 1.64%
     - 2.42% / 1.64%

Setup at SS and hold at FF are below release 1.1's, for these causes:

- Setup at SS, +6.1 ps, is release 1.1's path from ``egr_ready`` into
  ``egress.egr_data[73]``. Its input delay counts from the register nearest
  the mean clock arrival, which the 14 new flip-flops move by about 1 ps,
  and its kept net ``place5891`` is slower beside rerouted neighbours
  (``runs/release-eco-trials.rst``, trial 5).
- Hold at FF, +2.7 ps, is a new scan link from
  ``ingress.entry[0].release_flag`` to ``egress.entry[6].beat[133]/SI``,
  50.8 um apart across two clock leaves. Its placement estimate read more
  than the 20 ps under which the ECO buffers a link, so it took no buffer.
  The estimates on such long links were off by about 18 ps.

Stage times
-----------

The table below gives the wall time of each part, from the stage keys in
``build/flow/keys`` and ``build/release_1_2/keys`` and the run log.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Time
   * - Release 1.1: synthesis to detailed placement (4 threads)
     - 9.9 min
   * - Release 1.1: clock tree and global routing (12 threads)
     - 9.3 min
   * - Release 1.1: detailed routing
     - 52.1 min
   * - Release 1.1: final database, SPEF and GDS
     - 3.4 min
   * - Release 1.1: ECO, threshold-voltage step and GDS
     - 60.0 min
   * - Release 1.1: sign-off and own checks
     - 16.3 min
   * - Release 1.2: patched copy and its synthesis
     - 1.3 min
   * - Release 1.2: ECO and GDS
     - 32.0 min
   * - Release 1.2: sign-off, own checks and views
     - 22.8 min

Detailed routing took 5.8 minutes longer than in ``signoff-1.1b`` with the
same iterations, because other jobs shared the machine during it.
