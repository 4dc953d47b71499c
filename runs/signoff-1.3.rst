Release 1.3 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran from an empty ``build/`` in a
clean clone of commit ``0ecc476``, on a machine with 15 cores and 47 GB. It
built release 1.3 from the folded RTL with the spare stage, then ran the
sign-off ECO, ``signoff run``, the own checks and ``make views``. The run
took 122 minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS coloane_red: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   RESULT reset_x_unknown_cycles 0 0 PASS
   RESULT gated_share 96.41 90.0 PASS
   RESULT vt_share 4.67 32.0 PASS
   RESULT scan_shift_chains 16 16 PASS
   RESULT power_ratio_idle 9.99 15 PASS
   RESULT power_ratio_load25 37.38 40 PASS
   views: 292 s

The spare check is not among the own checks at ``0ecc476``; it landed with
commit ``4c2f4fe``. ``make check-spares`` ran on the run's final database at
commit ``087acc1``, which adds only this run's ``runs/signoff.csv`` and
documents and scripts that no stage reads:

.. code-block:: text

   ok    990 spares of the report in the database
   ok    spares with the report's masters, places and orientations
   ok    spare gates and tie cells LOCKED (FIXED in DEF) and dont_touch, spare flip-flops FIRM
   ok    spare flip-flops with D tied, CLK ungated, SE on scan_en, SI and QN in the chains
   ok    worst distance from a row site to a group centre 14.886 um at (71.361, 115.965), limit 15.0 um
   RESULT spare_cells 14.886 15.0 PASS

``signoff run signoff/coloane_red.toml --release`` on the same database at
commit ``087acc1``, with the locked limits compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is declared on this run.

A first start of the same command at commit ``79cf273`` was stopped during
its floorplan, when the trial placement showed the spare gates without
supply (``runs/spare-place.rst``). Nothing of it was kept.

Flow
----

The spare stage gave the same grid and report as the third placement with
spares (``runs/spare-place.rst``), and the chains the same 16 lengths of 766.
Detailed routing ended with no violation (28,735 in the first iteration).
The extracted routed database read a worst functional setup slack of
-25.1 ps at SS on 27 endpoints of the ``egr_ready`` paths into
``egress.egr_data``, against -2.3 ps in release 1.1's run:

.. code-block:: text

   eco: extracted: 48 slew, 0 capacitance, 2 hold and 73 setup violations; worst hold -2.6 ps, worst setup -27.3 ps
   eco: functional mode: 27 setup violations, worst setup -25.1 ps
   eco: 27 cells new or resized
   eco: 3857 nets to reroute
   eco_vt: functional mode, extracted: 0 slew, 0 capacitance, 8 hold and 0 setup violations; worst hold -3.9 ps, worst setup 6.6 ps
   eco_vt: nothing to swap; the ECO's database goes through unchanged

The ECO's 15 pin swaps and buffers closed setup after rerouting, and the
threshold-voltage step had nothing to swap. Its session loads both corners,
and its hold figure of -3.9 ps on 8 endpoints is the mixed-corner reading
that the kit's notes warn of. Sign-off, one corner a session, reads
+2.3 ps at FF, and that figure stands.

None of the 132 spare flip-flops was resized, and every spare gate and tie
cell kept its master and site.

Against release 1.2
-------------------

The table below gives sign-off's figures of this run and of release 1.2's
run ``signoff-1.2``, and the own checks. Power is that of the standard
cells at TT with the locked bench's activity and the flow's SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 1.3
   * - Setup WNS func, SS / TT / FF
     - +6.1 / +143.9 / +221.2 ps
     - +6.8 / +142.8 / +209.3 ps
   * - Setup WNS shift, SS / TT / FF
     - +6,372.9 / +6,487.8 / +6,549.7 ps
     - +6,365.1 / +6,501.7 / +6,560.7 ps
   * - Hold WNS func and shift, SS / TT / FF
     - +20.3 / +10.4 / +2.7 ps
     - +11.3 / +8.8 / +2.3 ps
   * - Port skew func, SS / TT / FF
     - 22.6 / 19.4 / 17.7 ps
     - 20.0 / 17.7 / 20.9 ps
   * - Port skew shift, SS / TT / FF
     - 38.6 / 34.6 / 32.7 ps
     - 27.6 / 25.1 / 24.6 ps
   * - Standard cells at TT, full / idle / 25% load
     - 23.280 / 1.942 / 8.437 mW
     - 23.569 / 2.355 / 8.811 mW
   * - Idle and 25% load ratios
     - 8.34% / 36.24%
     - 9.99% / 37.38%
   * - Cells after routing, with and without spares
     - 60,930
     - 61,374 and 60,384
   * - Flip-flops, design and spare
     - 12,124
     - 12,124 and 132
   * - Hold buffers: ports / scan / register / macro
     - 1,416 / 217 / 291 / 92, and 19 on ECO scan links
     - 1,396 / 367 / 271 / 91
   * - Clock buffers (BUFx12f and BUFx2)
     - 1,773
     - 1,759
   * - Clock insertion at SS, all registers
     - 340.9 to 402.1 ps
     - 315.2 to 365.7 ps
   * - Clock skew at SS / FF (own report)
     - 61.2 / 49.4 ps
     - 50.4 / 41.5 ps
   * - IR drop, VDD / VSS (estimate)
     - 2.42% / 1.64%
     - 2.42% / 1.64%
   * - Scan chains
     - 757 (4), 758 (12)
     - 766 (16)
   * - Utilization of the L, synthesized / final
     - 53.80% / 56.65%
     - 53.69% / 57.05%
   * - Gated flip-flops, SLVT share
     - 97.46%, 3.67%
     - 96.41%, 4.67%

Full-load power is 1.24% above release 1.2's, within the 2% target. Most
of the rise is in the clock: the tree above the clock gates now reaches the
132 spare flip-flops spread over the block (1.714 mW, 1.457 in release
1.2), and their clock pins add to the register clock power (3.890 mW,
3.767). The same two terms raise the idle power from 1.942 to 2.355 mW. The
power groups of this run:

.. code-block:: text

   POWER workload clock_above 1.714 clock_gates 0.217 clock_below 4.881 reg_clock 3.890 reg_data 4.281 repair 0.546 logic 7.955 leakage 0.085 total 23.569
   POWER idle clock_above 1.714 clock_gates 0.042 clock_below 0.000 reg_clock 0.403 reg_data 0.094 repair 0.000 logic 0.000 leakage 0.102 total 2.355
   POWER load25 clock_above 1.714 clock_gates 0.112 clock_below 1.520 reg_clock 1.472 reg_data 1.399 repair 0.162 logic 2.344 leakage 0.087 total 8.811

Hold at FF fell from +2.7 to +2.3 ps and at SS from +20.3 to +11.3 ps.
The scan hold buffers rose by 150: each spare pair now sits between two
near neighbours of a chain, on short links that need delay at FF. Clock
insertion at SS fell by 26 to 36 ps and the skew by 10.8 ps. The ingress
registers' own skew at SS rose from 16.5 to 32.0 ps, while the port skew
in both modes fell.

Stage times
-----------

The table below gives the wall time of each part, from the stage keys in
``build/flow/keys`` and the run log.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Time
   * - Synthesis to detailed placement, with the spare stage (4 threads)
     - 10.5 min
   * - Clock tree and global routing (12 threads)
     - 10.9 min
   * - Detailed routing
     - 40.6 min
   * - Final database, SPEF and GDS
     - 2.8 min
   * - ECO, threshold-voltage step and GDS
     - 39.7 min
   * - Sign-off and own checks
     - 13.4 min
   * - ``make views``
     - 4.9 min

Not run in this run: the spare check (run afterwards on its database, as
above), a flat timing of the block inside the switch top, and the DRC deck
on the 246 windows of the die that the draw left out.
