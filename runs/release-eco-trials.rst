Release 1.2 ECO, trials
=======================

The release 1.2 ECO (``flow/release_eco.tcl``) was developed on the sign-off
database of run ``signoff-1.1b`` (commit ``1758113``), one trial at a time,
each in a flow variant of its own (``release`` for the first, then
``release_t2`` to ``release_t6``). Every trial started from the same
database and ran through the flow's ``run`` target on 12 threads, then
``do-gds``, and the full ``signoff run signoff/coloane_red_release.toml``
where noted. The patched RTL is ``eco/rtl.patch`` on release 1.1's RTL, and
its synthesis is the equivalence reference.

Size estimate
-------------

Before the first trial, the synthesis of the first patched RTL had 226 cells
and 14 flip-flops more than release 1.1's (58,601 against 58,375). The ECO
targets of ``signoff/coloane_red_release.toml`` were set as the first trial
started: at most 400 cells added, none removed, resized or moved, and at
most 5,000 nets rerouted, with 60 minutes of ECO wall time. The patch itself,
mapped as a module of its own, was 354 cells, and it shares no gate with
release 1.1's logic.

The final patched RTL, with the release decided inside the write branch
(trial 3), synthesizes to 269 cells fewer than release 1.1's, with the same
14 flip-flops more. ABC maps the whole 58,000-cell netlist again for any
change, so the delta of two syntheses carries a few hundred cells of mapping
noise either way and says little about the ECO's size.

Trials
------

The table below gives each trial's change and result. Timing is from
sign-off where it ran, and otherwise from the ECO's own report on the
flow's extraction. Nets are sign-off's ``nets_rerouted`` where it ran, and
otherwise the ECO's count of nets whose wires it removed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Change
     - Result
   * - 1
     - Patch of 354 cells and 14 scan flip-flops. The key select takes every
       load of the ``port_group`` registers but the scan path. New cells
       legalized with release 1.1 locked; every net of a cell within 2 um
       of a new one rerouted
     - 368 cells, 4,227 nets, 25.8 min, router clean. Sign-off (stopped
       after 17 checks, to free memory for trial 2): equivalence failed on
       14 registers, setup -180.6 ps at SS, hold -3.8 ps at FF on two new
       scan links, 69 pins over the 320 ps slew limit. Frozen design and
       gate-level runs passed
   * - 2
     - The data word's slot is hashed beside release 1.1's ``port_slot``
       and selected after it; the key select feeds only the queue's group
       registers. ``repair_design`` on new nets, release 1.1 held
       ``dont_touch``. A buffer on each scan link between clock leaves
     - 427 cells, 6,063 nets, 30.8 min. Setup -37.1 ps (flow's
       extraction), hold +2.9 ps
   * - 3
     - A configuration write with the release flag is decided as RELEASE
       in place of WRITE (RTL and patch). ``repair_timing`` on new cells
     - Stopped after placement for trial 4. ``repair_timing`` took the
       issue path from -25.9 to +36.1 ps on estimates with two Vt swaps
   * - 4
     - Patch mapped for area (357 cells). Neighbour reach 1 um, and nets
       cut over their own pins routed again
     - 403 cells, 3,663 nets (sign-off), 33.2 min. Sign-off: every check
       passed but ``goals`` (403 cells, at most 400) and ``record``. Setup
       +4.6 ps, hold +4.0 ps
   * - 5
     - Scan links buffered only where placement estimates give less than
       12 ps of hold; nets on paths within 50 ps of failing setup keep
       their wires
     - 387 cells, 3,386 nets (sign-off), 33.9 min. Sign-off: every check
       passed but ``record``, which needs the release run's row. Setup
       +5.6 ps at SS, hold +3.3 ps at FF
   * - 6
     - Scan-link threshold 20 ps
     - Stopped before routing: 19 buffered links, 394 cells, 3,728 nets to
       reroute

Causes and fixes
----------------

Trial 1's equivalence failure was in states that no run reaches: the patched
RTL decided a release ahead of the type check, so with the release flag set
and a contribution type, its ``decision_now`` was RELEASE where release
1.1's logic in the ECO netlist gave ALLOCATE, ADD, CONFLICT or REJECT. The
failing registers were the ones that read ``decision_now`` or
``complete_now`` in the decide cycle:

.. code-block:: text

   fail registers: 14 of 12127 registers' next states differ from the synthesised netlist: egress.copy_write[0], egress.copy_write[10], egress.copy_write[11], egress.copy_write[1], egress.copy_write[2] and 9 more

Sign-off's equivalence compares the next states for every register state,
so the RTL now decides RELEASE inside the write branch, and the patch holds
off release 1.1's codes only for a write with the flag set. Equivalence
passed on trials 4 and 5.

Trial 1's setup miss ran from ``ingress.port_type[1]`` through the 0x11
compare, the 32-bit key select (fanout 44, unbuffered) and release 1.1's
hash and slot mux into ``ingress.issue_collide``. Trial 2 moved the select
after the hash, which left the compare, mapped on R-flavour AND4 and AND5
cells (320 ps), ahead of a 6-bit select. ``repair_timing`` on the new cells
only swapped two of them to a faster flavour, and the path closed.

Trial 4 passed every timing check, but the egr_ready path into
``egress.egr_data[73]``, release 1.1's worst, fell from +8.4 to +4.6 ps:
its nets were rerouted as neighbours of new cells. From trial 5 those nets
keep their wires. The path then read +5.6 ps. Against ``signoff-1.1b``,
0.9 ps of the loss is in the input delay, which counts from the register
nearest the mean clock arrival: the 14 new flip-flops move that mean, and
the reference moved from ``ingress.slot[10].beat[196]`` (393.0 ps) to
``ingress.slot[11].beat[95]`` (393.9 ps). The other 2.1 ps are in
``place5891``, a kept net with the same load, whose neighbours were routed
again.

Hold at FF fell below release 1.1's +4.0 ps only on new scan links, at
+3.3 ps on trial 5 (``ingress.entry[0].release_flag`` to
``egress.entry[6].beat[133]/SI``, 50.8 um apart, whose placement estimate
was at least 12 ps). The threshold of 20 ps buffers 19 of the 28 links on
trial 6's placement.

Trial 5's added cells are drawn in ``runs/img/release-eco-trial5.png``
(``scripts/unit_image.py --eco-start`` with release 1.1's DEF).

The ECO's wall-time target is the project's own check, ``make
check-release-eco``, which reads the ECO's report. It was seen to fail on a
report without the wall-time line and on one that gave 75.0 min.

Not run
-------

Trials 3 and 6 were not routed, and trial 1's sign-off was stopped after
17 checks. Trial 6's settings are those of the release run.
