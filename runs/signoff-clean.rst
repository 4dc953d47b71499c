Clean sign-off run
==================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty
``build/`` link: synthesis, floorplan, placement, the clock tree, routing,
the final database and GDS, the sign-off ECO, the full ``signoff run``, the
own checks and ``make views``. Every stage up to the final database ran
once from commit ``86b8397``. The ECO stage changed three times during the
run (commits ``bf76fa6``, ``7b072ae`` and ``9bab581``), and each change was
pulled into the clone and the stage run again by its content key. Front
stages ran on 4 threads and every stage from the clock tree on 8.

The ECO of ``9bab581`` stopped once more with DRT-1231 on the same D pin
after 55 minutes, although the nets of every cell within 2 um of the 20
new or resized cells (2,794 nets) had been rerouted. Its retry, with that
cell's nets rerouted as well, then routed clean of the error, and the ECO
stage took 113 minutes in all. The full sign-off run, the own checks and
the views followed on the ECO database.

.. code-block:: text

   eco: after the ECO: 0 slew, 0 capacitance, 0 hold and 9 setup violations; worst hold 1.2 ps, worst setup -9.2 ps
   SIGNOFF FAIL coloane_red (not signed off): 23 passed; failed: gatesim, routing, drc, lvs

The 9 setup misses of the flow's SDC end at clock-gate SE pins, which
sign-off does not time. Sign-off's setup passes in both modes at every
corner (+8.3 ps at SS) and so does the electrical check. The failures:

- gatesim: the routed netlist fails all 12 tests from initial state
  ``seed3`` on the macro model's assertion that row 50 of
  ``bank_1.macro[0]`` is written and read at one edge. The synthesized
  netlist passes. Not explained yet.
- drc and lvs: 68,983 wires and vias of the database are missing from the
  ECO variant's GDS, which is where the M2, M3 and V1 markers come from.
- routing: the M4 marker of ``egr_data[57]`` at the notch edge moved but
  stayed.

Own checks on the ECO database: scan shift 16 of 16 chains, 0 unknown
cycles after reset, outline checks pass, gated share 97.46%, SLVT share
4.07%, clock skew 60.7 ps at SS and 55.4 ps at FF, idle 8.22% and 25% load
36.26% of 26.808 mW. ``make views`` built and read back every view in
264 s, and the Liberty model and full STA both give 440.595 ps from
``egr_ready`` at SS. Hold buffers on the ECO database: 2,289 (284 scan,
386 register, 1,547 ports, 72 macro).

Stage times
-----------

The table below gives the wall time of each stage.

==================== ==========
Stage                Time
==================== ==========
Synthesis            1 min
Floorplan            1 min
Global placement     4 min
Resize and legalize  3 min
Clock tree           3 min
Global routing       7 min
Detailed routing     81 min
Final report and GDS 4 min
ECO                  113 min
==================== ==========

Global routing took 7 minutes, against 52 on the first routed run, because
hold repair at that stage had 465 endpoints to mend instead of 8,131.

Hold buffers
------------

The chains follow the clock-gate branches and the branches are balanced
(``cts-branch-balance``). Hold buffers were counted on each database by
``scripts/hold_buffers.tcl``.

========================= ================= =================
Class                     First run         This run
========================= ================= =================
Scan (SI pins only)       20,694            282
Register to register      2,597             382
Ports                     1,578             1,547
Macro inputs              136               72
Total                     25,005            2,283
========================= ================= =================

The figures are those after global routing, where the flow's hold repair
ends.

Slew at the slow corner
-----------------------

On the first routed run the worst slew pin read 315 ps on global-route
parasitics at SS and 350 ps extracted, and the stock global-route step
repairs slew before its hold repair and never after. The flow now repairs
slew and capacitance with a 15% margin and once more after the hold repair
(``flow/grt_post.tcl``, 11 pins over the limit before it and none after).

.. code-block:: text

   grt_post: after timing repair: 11 slew, 0 capacitance violations, worst hold 6.0 ps, worst setup -7.1 ps
   grt_post: after grt_post: 0 slew, 0 capacitance violations, worst hold 6.0 ps, worst setup -17.8 ps

Extraction still put 6 pins 0.2 to 2.8 ps over 320 ps at SS, and sign-off
found 10 ``SE`` pins of one ``scan_en`` branch at 327 ps at FF. The flow's
sessions hold both corners and check max slew at the slow corner only,
where that branch read 319.5 ps. The ECO therefore repairs against a 300 ps
design limit (42 pins over it before the ECO).

Setup margin
------------

The tightest path is still ``egr_ready`` into the egress output registers.
On the final database before the ECO it missed by 22.5 ps at SS in
sign-off's functional mode, because the flow's SDC leaves ``scan_en`` free
and the flow's setup repair spent itself on clock-gate ``SE`` paths that
sign-off does not time.

.. code-block:: text

   slack setup/func/SS -0.02247 ns (at least 0), egr_ready to egress.egr_data[206]$_DFFE_PP_/D; 14 of 25622 endpoints miss

The ECO now reads the functional SDC once the SPEF is in and repairs setup
by sizing, pin swaps and buffering. In its own timing 5 upsized cells and one
pin swap took the path to +8.1 ps (first ECO attempt, whose routing was
stopped to free memory). No RTL change is made: the path misses only where
the flow never repaired it, and the registered-ready stage that would take
``egr_ready`` off the enables would change the egress handshake, which the
Coloane-RED interface fixes. The decision stands open until sign-off has
read the path on the ECO database.

ECO routing
-----------

The first ECO stopped in detailed routing with DRT-1231 on
``lane[1].adder.stage_b_large[2]$_DFF_P_/D``, a pin beside a resized cell.
The ECO now routes the nets of every cell within 2 um of a new or resized
cell again (2,794 nets) and retries on a pin that the router still names.

Results
-------

The table below gives sign-off's figures on the final database before the
ECO (``signoff-base``) against the first run's ECO database
(``eco-closure``).

=============================== ================= =================
Item                            eco-closure       signoff-base
=============================== ================= =================
Setup WNS func, SS / TT / FF    +9.7 / +157.6 /   -22.5 / +128.7 /
                                +242.1 ps         +213.4 ps
Setup WNS shift, SS             +6,399 ps         +6,367 ps
Hold WNS func, SS / TT / FF     +33.2 / +18.0 /   +18.7 / +9.2 /
                                +9.9 ps           +0.2 ps
Clock insertion at SS           360 ps            389 ps
Clock skew                      94 ps             61 ps
Port skew                       49 ps             19 ps
Clock slew                      58.7 ps           43.0 ps
IR drop, VDD / VSS              2.43 / 2.14%      2.42 / 2.00%
Power (sign-off)                101.7 mW          100.6 mW
Placed cells                    84,242            61,687
Hold buffers                    25,005            2,283
Slew pins over 320 ps           10 (SS)           6 (SS), 10 (FF)
Router markers                  0                 1 (M4, notch)
=============================== ================= =================

.. code-block:: text

   SIGNOFF FAIL probe_base (not signed off): 19 passed; failed: routing, slack, electrical, goals
   routing rules/Metal_Spacing/M4 1: egr_data[57] and obstruction at 109.697 92.652 um
   slack setup/func/SS -0.02247 ns, egr_ready to egress.egr_data[206]$_DFFE_PP_/D; 14 of 25622 endpoints miss
   electrical slew/func/FF 10 pins over; worst egress.entry[8].beat[70]$_DFF_P_/SE 0.3271 ns

The goals failed only because the bench was left out of that run. Each
failed item is one that the ECO aims at: the M4 marker by rerouting the net
that the router names, setup by the functional-mode repair and slew by the
300 ps design limit.

The sign-off figures on the ECO database are in the paragraphs above and in
``runs/signoff.csv``, which the run renewed.

Pictures
--------

``runs/img/units-small.png`` shows the placement by unit with the grid
hidden, ``runs/img/clock-tree.png`` the clock tree by level from the
``clk`` port and ``runs/img/routing-density.png`` the routed track use, all
drawn by ``scripts/unit_image.py``. They were first drawn from this run's
final database before the ECO and are now drawn from the signed-off ECO
database of run ``signoff-eco2``, which differs from it by 38 ECO cells and
its routing.
Data enters on the west edge into ingress, crosses the lanes, which run in
bands from west to east along the south arm, and leaves through rounding,
under the notch's inner corner, into egress against the notch edge. The
clock enters on the south edge and its trunk runs north to the inner
corner of the L, where it splits into the two arms. The 138 clock gates sit
beside their registers, so the gated subtrees stay local. Track use peaks
at the inner corner of the L, where egress, rounding and the lanes meet.
