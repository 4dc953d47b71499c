Second ECO and sign-off
=======================

The clean run (``signoff-clean``) failed sign-off on four checks, and each
had its cause in the ECO stage or in the macro model, not in the stages
before it. The fixes went into commit ``ae540cf``, and ``make signoff
SIGNOFF_ARGS=--record`` ran again in the clone of that run. Every stage up
to the final database kept its content key and was not run again (stages
from ``86b8397``). The ECO, its GDS, the full ``signoff run``, the own
checks and ``make views`` ran anew on 8 threads. The ECO stage took 110
minutes.

Causes and fixes
----------------

GDS of the ECO variant. Extraction rewrites every net's wire as one path
and drops the router's patches. The ECO wrote its DEF after extraction, so
the GDS streamed from that DEF lost 68,983 wires, vias and patches. A probe
on the base database counted 5 patches on three nets before
``extract_parasitics`` and none after it. The DEF is now written right after
the database.

Router marker at the notch. The last M5 track beside the notch's inner
vertical edge lies 72 nm from the notch obstruction. ``egr_data[57]`` ran up
that track and dropped to M4 there, and the via's M4 enclosure broke the
spacing to the obstruction. The router kept the marker through 64
iterations on the base database and again after the first ECO. The ECO now
places an M5 obstruction 108 nm wide along that edge while it routes and
removes it afterwards. The net then takes the next track, 228 nm from the
edge.

Gate-level collision. From the random start ``seed3``, the routed netlist
wrote and read row 50 of ``bank_1.macro[0]`` at the third clock edge
(2.778 ns), with both enables set by power-up state and the internal reset
still in its synchronizer:

.. code-block:: text

   wclk edge 1 at 0.556 ns: wen=0 ren=1 waddr=105 raddr=31
   wclk edge 2 at 1.667 ns: wen=0 ren=1 waddr=32  raddr=49
   wclk edge 3 at 2.778 ns: wen=1 ren=1 waddr=50  raddr=50

The registers that drive the macro ports take the internal reset at the
third edge, so the model's collision check now starts at the fourth edge of
its write clock, and a collision still returns X (Coloane-RED specification,
section 3.3). With ``read_collide`` removed from the bank, ``test=forward``
still stops on the check at 295 ns, so the check works after reset.

Hold margin. Routing the block again in the first ECO took 0.8 ps of its
2 ps hold margin, which left +1.9 ps at FF. The ECO now repairs hold to
4 ps: it added 24 hold buffers and 12 slew buffers, and upsized 5 cells and
swapped the pins of one for setup in the functional mode.

.. code-block:: text

   eco: extracted: 42 slew, 0 capacitance, 3 hold and 20 setup violations; worst hold -0.9 ps, worst setup -13.6 ps
   eco: functional mode: 11 setup violations, worst setup -21.9 ps
   eco: 38 cells new or resized
   eco: after the ECO: 0 slew, 0 capacitance, 0 hold and 9 setup violations; worst hold 3.5 ps, worst setup -9.4 ps

The 9 setup misses of the flow's SDC end at clock-gate ``SE`` pins, which
sign-off does not time.

Results
-------

The table below compares sign-off's figures on the two ECO databases.

=============================== ================= =================
Item                            signoff-clean     signoff-eco2
=============================== ================= =================
Setup WNS func, SS / TT / FF    +8.3 / +151.9 /   +5.1 / +147.1 /
                                +231.7 ps         +226.4 ps
Setup WNS shift, SS             +6,397 ps         +6,394 ps
Hold WNS, SS / TT / FF          +21.7 / +9.7 /    +21.7 / +11.9 /
                                +1.9 ps           +4.3 ps
Clock skew / port skew          61 / 19 ps        61 / 19 ps
Clock slew                      42.9 ps           42.7 ps
Worst data slew, SS / FF        -                 288.9 / 294.9 ps
IR drop, VDD / VSS              2.42 / 2.00%      2.42 / 2.00%
Power (sign-off, TT)            100.6 mW          100.6 mW
Placed cells                    61,705            61,723
Hold buffers                    2,289             2,307
Router markers (sign-off)       1                 0
GDS wires missing               68,983            0
DRC markers judged              16,627            0
Gate-level runs passed          12 of 24          24 of 24
=============================== ================= =================

Hold WNS in the shift mode equals that of the functional mode at each
corner. Hold buffers by class on the new ECO
database (``scripts/hold_buffers.tcl``): 291 scan, 397 register to
register, 1,547 ports and 72 macro inputs.

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed
           fail pending/final/*: nothing fails under the pending row coloane_red:gatesim:final/*: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/gds/wires: nothing fails under the pending row coloane_red:drc:gds/wires: remove the row
   FAIL  routing      5 of 6 items passed
           fail pending/rules/*: nothing fails under the pending row coloane_red:routing:rules/*: remove the row

Each of the four checks failed only on its own pending row, and commit
``dc10213`` removed the rows. The full run at that commit gives:

.. code-block:: text

   SIGNOFF PASS coloane_red: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run from the project's own folder, where the locked limits are compared,
``signoff run signoff/coloane_red.toml --release`` on the same database
gives:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` built and read back every view in 353 s, and a fresh clone
with ``build/`` linked to this run's folder built them again in 531 s
(``VIEWS_OUT=build/views-newuser``), with the same Liberty and netlist
slack from ``egr_ready`` at SS (437.627 ps).

The own checks on the new ECO database give the same figures as on the
first: scan shift 16 of 16 chains, 0 unknown cycles after reset, gated
share 97.46%, SLVT share 4.07%, clock skew 60.6 ps at SS, and standard-cell
power 26.808 mW at full load, 2.205 mW idle (8.22%) and 9.720 mW at 25%
load (36.26%).

Pictures
--------

``runs/img/units-small.png``, ``runs/img/clock-tree.png`` and
``runs/img/routing-density.png`` are drawn by ``scripts/unit_image.py``
from this run's ECO DEF. Track use on M2 to M7 has a median of 20.9% over
2 um tiles, 39.9% at the 95th percentile and a peak of 56.8% at the inner
corner of the L, where egress, rounding and the lanes meet.

Open and unchecked
------------------

- The ECO's detailed routing stopped again with DRT-1231 on
  ``lane[1].adder.stage_b_large[2]$_DFF_P_/D``, the same pin as in the
  first ECO, although the changed cells differ. The retry routed it, and
  the stop cost about 35 minutes of the stage. The cause is not known.
- The router's own last report in the ECO lists 1,564 markers (842 of them
  on clock nets, which carry double-spacing rules, and 170 shorts).
  Sign-off's routing check on the written database finds none, and its LVS
  finds no short. The difference is not explained.
- Sign-off's DRC deck ran on 62 of the die's 308 windows. Two more draws
  on the same database (``signoff run --only drc --seed 2`` and
  ``--seed 3``) passed as well, with 0 judged markers; how far the three
  draws overlap was not counted.
