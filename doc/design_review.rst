=======================
Coloane-RED plan review
=======================

1 Plan review
=============

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case, and the specification now
carries its fix. The table below gives the findings R1 to R10. A test or run
is marked as passing only when it has run on the RTL with a passing result,
and the others are planned.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Flit P of a slot issues in cycle 1 and its row 0 lands in the bank at
       the end of cycle 8. Flit Q of the same slot issues in cycle 7 and
       reads the bank at the end of cycle 7 and adds onto the stale sum.
       At distance 7 the read meets the write on one edge and returns X
     - High
     - Distances 4 to 7 take the sum from stage D, the write register or a
       two-entry history, distances from 8 use the bank, and the bank reads
       of a flit at distance 7 are dropped (Coloane-RED specification,
       section 3.3)
     - ``test=forward``, pipeline model in Protocol models
     - Passes
   * - R2
     - Flit A of group G1 writes slot s, flit B of G2 meets a conflict on s
       four cycles later, and flit C of G1 follows B by four cycles. C
       matches B's slot and takes B's stage D output, which holds G2's
       elements or stale operands. A rejected duplicate in B's place counts
       its source twice
     - High
     - Each forward source carries its decision, and only a flit that
       wrote the slot can match (Coloane-RED specification, section 3.3)
     - ``test=forward``, pipeline model in Protocol models
     - Passes
   * - R3
     - With staging full and the sender at zero credits, a reset of the
       block alone empties staging and returns no credit. The link stays
       dead. A reset during a result leaves the replicator a flit without
       its last beat
     - High
     - Registered ``ing_link_up`` and ``egr_link_up``, low in reset. The
       sender loads its credits when ``ing_link_up`` rises, and the
       replicator drops a partial flit when ``egr_link_up`` falls
       (Coloane-RED interface, sections 3.2 and 6.7)
     - ``test=reset``
     - Passes
   * - R4
     - A gate whose enable register clears in the first reset cycle stops
       the clock of its flip-flops, which keep their power-up values. Valid
       bits and ``egr_valid`` can leave reset set
     - High
     - The internal reset is ORed into each gate enable (Coloane-RED
       specification, section 7.1)
     - ``test=reset``, four-state reset simulation, gate-level runs
     - Passes (``test=reset``, four-state reset simulation, gate-level
       runs on the synthesized and final netlists, run ``signoff-eco2``)
   * - R5
     - The sender pauses inside an FP32 flit, and the flit issues two
       cycles after its header. Row 2 is then taken from a staging entry
       that still holds an older flit
     - High
     - A flit issues only when all of its beats are staged, and a flit cut
       short by the next ``ing_first`` is rejected (Coloane-RED interface,
       section 6.3). Latency is counted from the last beat (Coloane-RED
       specification, section 3.1)
     - ``test=errors`` (pauses inside flits, cut-short flits)
     - Passes
   * - R6
     - A write of the expected count or a flush, decoded at ingress, acts
       before a first contribution that waits in staging. The group opens
       with the new count, unlike the arrival-order model
     - Medium
     - Configuration packets take an issue slot and act at their decision
       (Coloane-RED interface, sections 4.1 and 6.4)
     - ``test=config``, message model in Protocol models
     - Passes
   * - R7
     - With the M9 straps as pins, the IR check feeds each strap along its
       length and leaves out the drop along M9. At 1.6 W/mm2 with bumps 50 um
       apart, M9 alone drops 2.7%
     - High
     - Feed points only where M9 straps pass under a bump (16 um pads, a
       40 um grid per rail, rails offset by half a pitch), and M8 and M9
       sized for it (Coloane-RED specification, section 9)
     - Sign-off IR run, with its feed points in the run record
       (run ``ir-bumps``: 2.43% on VDD, 2.14% on VSS)
     - Passes
   * - R8
     - Scan swapped in after placement adds about 0.073 um2 for each of
       about 9,000 flip-flops, or 3.5 points of utilization. Hold buffers at
       the 1,436 macro inputs add about 7,000 cells later
     - Medium
     - Scan swap right after the floorplan, the outline sized on scan
       cells, and hold-buffer room in the macro channels (Coloane-RED
       specification, sections 12.1 and 12.5)
     - Floorplan target script on the placed scan netlist (run
       ``place-first-rtl``: 12,110 scan flip-flops, 53.68% of the L)
     - Passes
   * - R9
     - A bank's eight macro clock pins load 200 fF, while the largest ICG is
       rated for 92 fF and gives 104 ps of slew at that load, against 60 ps
       at the registers
     - Medium
     - The bank gate drives one clock buffer for each macro (Coloane-RED
       specification, section 10)
     - First clock-tree run (run ``cts-tree-trims``: 33.9 to 36.6 ps at
       the macro clock pins at TT), sign-off clock checks
     - Passes
   * - R10
     - Room in the result buffer is reserved at issue and freed about ten
       cycles later as beats leave. When every flit completes its group, a
       small buffer makes issue wait and the rate falls below one flit every
       four cycles
     - Medium
     - The buffer holds 12 beats in front of the egress output register, so
       issue never waits while ``egr_ready`` is high (Coloane-RED
       specification, section 12.3)
     - ``test=count1`` and ``test=workload``, 4.00 cycles a flit in both
     - Passes

2 Later changes
===============

Later work changed the architecture in four places, and each change was
reviewed the same way. The table below gives the cases L1 to L4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - One global expected-contributor register serves all groups. When
       jobs with groups of 8 and of 32 share a port, a group of 8 opened
       under a count of 32 never completes, and a group of 32 opened under a
       count of 8 completes with a partial sum
     - High
     - An expected-count table of eight registers selected by
       ``g[31:29]`` and copied into the entry at allocation (Coloane-RED
       interface, section 4.2)
     - ``test=config``
     - Passes
   * - L2
     - With eight staging beats and a sender turnaround of 3 cycles, the
       credit loop is 9 cycles long. The sender gets 8 beats in 9 cycles,
       and FP32 traffic falls to 4.5 cycles a flit
     - High
     - 12 staging beats and 12 credits, with sender turnarounds of 1 to 3
       cycles supported (Coloane-RED specification, section 12.2)
     - ``test=workload`` at a turnaround of 3 cycles, 4.00 cycles a flit
     - Passes
   * - L3
     - An FP16 sum that rounds into the FP16 subnormal range is left
       subnormal, and an FP16 subnormal input widens to a normal FP32 value,
       so it was unclear whether it flushes
     - Medium
     - Subnormals are detected in the flit format before widening, in FP32
       after each add, and in the output format after rounding
       (Coloane-RED specification, section 5)
     - Subnormal pairs in ``test=errors`` (FP16 0x0600 + 0x8400 gives
       0x0000)
     - Passes
   * - L4
     - Sender behaviour while ``ing_link_up`` is low was undefined. A beat
       sent during reset could be taken and credited, or a credit owed
       before the reset could arrive after the rise, leaving the sender
       more credits than free staging beats
     - High
     - Sender rules, every beat ignored while ``ing_link_up`` is low, owed
       credits cancelled by reset, and stray beats dropped with their
       credit returned (Coloane-RED interface, sections 3 and 6.3)
     - ``test=reset``, with beats driven while ``ing_link_up`` is low
     - Passes

3 Protocol model findings
=========================

The protocol models in Protocol models found the cases below, each in the
model run or broken variant named with it. Each changed the specification,
and a testbench case covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - Pipeline model, ``no_history1`` and ``read_always``. Flit Q issues
       7 cycles after a flit of its slot that writes, and each of its bank
       reads falls on the edge that writes the same row. The macro returns
       X even where history 1 supplies the sum
     - High
     - All four bank reads of a flit at distance 7 are dropped, and its
       rows take their sums from history entry 1 (Coloane-RED
       specification, section 3.3)
     - ``test=forward``, distance 7 in each format
     - Passes
   * - M2
     - Message model, ``retry_blocks``. G0 holds the entry. A G1 flit meets
       the conflict, and its source holds its G0 flit until G1 is accepted,
       so neither group completes
     - High
     - A sender keeps sending its other flits while a flit waits for retry
       (Coloane-RED interface, section 3.2)
     - ``test=forward``, a conflicting flit between flits of a group that
       then completes
     - Passes
   * - M3
     - Message model, ``late_after_flush``. A flush discards G0 while a G0
       contribution is on its way. That contribution opens a new G0 that
       never completes, and every G1 flit is returned for retry
     - Medium
     - ``FLUSH`` is a recovery action, used only when no contribution of
       an open group is on its way (Coloane-RED interface, section 6.4)
     - ``test=config``, flushes behind staged first contributions and the
       contributions after them
     - Passes
   * - M4
     - Message model, ``late_duplicate``. A duplicate that arrives after G0
       completed opens a new G0 that never completes and blocks G1
     - Medium
     - None in the block, which cannot tell it from a new round. The
       outcome is specified (Coloane-RED interface, section 6.2)
     - ``test=forward``, a contribution after the completing flit of its
       group
     - Passes
   * - M5
     - Pipeline model, correct design with row writes to a free entry
       treated as dead. A completing flit clears the valid bit while its own
       rows and the last row of the flit before it are still in flight,
       so writes or reads gated by the valid bit lose a contribution
     - High
     - Bank writes, read skips and forward matches follow the decision of
       each flit, carried with its rows (Coloane-RED specification,
       section 3.3)
     - ``test=forward``, completing flits at distances 8 and 9 with 32
       elements
     - Passes

4 Release 1.0 findings
======================

Release 1.0 was reviewed for hand-off, and four findings came back. Each
was traced to its cause on release 1.0's databases and closed in release
1.1, run ``signoff-1.1``. The release run ``signoff-1.1b`` at commit
``1758113`` repeated that run's stages and ECO and gave the same results
for each finding: an empty ECO router report, the ECO routed on its first
pass, and the same shift-mode figures. The table below gives them as F1 to
F4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - The ECO's last router report listed 1,564 markers (170 shorts, 842
       on clock nets) that sign-off's routing check, DRC and LVS did not
       find. A short against an empty macro's obstruction would pass here
       and appear only in the top
     - High
     - All 1,564 were the markers of the first detailed route, which had
       stopped with DRT-1231, kept in the report by the retry in the same
       session. The router's checker finds none of them on the written
       database. A stop now ends the ECO, and make runs it again in a new
       session
     - ``make router-markers`` on the ECO report of ``signoff-1.1``,
       which holds no marker, and sign-off's routing check
     - Closed
   * - F2
     - The flow, the integration notes and the README justified the 6 ps
       hold margin by flat timing of other blocks in their tops, which
       this project never ran
     - Medium
     - The claim is gone. The margin rests on this block's own loss from
       the global-route estimate to extraction (+6.0 ps after global
       routing, -0.7 ps extracted on the routed database of
       ``signoff-1.1``, mended by the ECO)
     - ``flow/config.mk``, integration notes section 10
     - Closed
   * - F3
     - Both signed-off modes held ``scan_en`` constant, so its tree to
       about 12,250 SE pins was never timed, and the top had to change it
       only while ``clk`` was stopped
     - High
     - The shift mode times ``scan_en`` as an input with the shift budgets
       (Coloane-RED specification, section 6.1), and the reset crossing is
       listed in that mode too
     - ``signoff-1.1``, shift mode: worst setup +6,378.5 ps at SS, from
       ``scan_en`` to ``rounding.row_gate.icg/SE``
     - Passes
   * - F4
     - Both ECOs of release 1.0 stopped in detailed routing with DRT-1231
       on ``lane[1].adder.stage_b_large[2]$_DFF_P_/D`` and lost about 35
       minutes before a retry routed it
     - Medium
     - The D net's kept wire was cut on a gcell line over the pin, which
       tied the pin to a worker that held none of its access points. The
       ECO now routes again every kept net cut over one of its own pins
     - ``signoff-1.1``: the ECO routed on its first pass, with
       5 such nets routed again
     - Passes

5 Release 1.2 findings
======================

The plan for release 1.2, the ``RELEASE`` register added by ECO to release
1.1, was reviewed before the change was made, and two findings came back.
The table below gives them as E1 and E2, each with the test or run that
covers it. Run ``signoff-1.2`` at commit ``65b5604`` passed both on the
patched RTL and in sign-off's gate-level runs of its ECO netlist. Since
release 1.3 the register is part of the RTL, and the status below is that of
the bench on the folded RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - A release that misses was left to the configuration-write decision.
       Register writes and ``FLUSH`` are decoded from the group field,
       which holds the released ID, so a missed release of 0x10 would
       flush all 64 entries and one of 5 would set ``EXPECT_COUNT5`` to 5.
       A hit decided as a completion would count a result and push a
       header that no row fills
     - High
     - A release has its own decision code, ``DECIDE_RELEASE``, with the
       hit in ``complete``. It moves only the valid bit and
       ``OPEN_GROUPS``, and 0x11 is recognized at ingress on a first beat
       of type 1 (Coloane-RED specification, section 4.3)
     - Bench run ``test=config``: releases of IDs 1, 5, 7 and 0x10 on an
       empty slot, on a slot held by another group and open, each followed
       by reads of ``OPEN_GROUPS`` and all eight ``EXPECT_COUNTn``, and a
       contribution to group 0x11, on the RTL and in sign-off's gate-level
       runs
     - Passes on the RTL (run ``function-1.3``: design 14 of 14, bench 15
       of 15) and in sign-off's gate-level runs of the routed netlist (run
       ``signoff-1.3``, 24 of 24)
   * - E2
     - With an expected count of 2, group G allocates from source 0, a
       release of G discards it, and G's source 1 opens a new instance
       that waits for source 0, which never sends again. The entry is held
       and every flit of another group on the slot leaves as kind 1
     - Medium
     - A release of G must be written only when no contribution of G is
       staged or on its way, as for ``FLUSH`` (Coloane-RED interface,
       section 4.3)
     - Group-table model: deadlock-free under the rule, and variant
       ``late_after_release`` fails with this trace. Bench run
       ``test=config``: the trace in FP32 and FP16, with two flits of
       another group leaving as kind 1 and ``OPEN_GROUPS`` reading 1, on
       the RTL and in sign-off's gate-level runs
     - Passes on the RTL (run ``function-1.3``: design 14 of 14, bench 15
       of 15) and in sign-off's gate-level runs of the routed netlist (run
       ``signoff-1.3``, 24 of 24)

6 Release 1.3 findings
======================

Release 1.3 folds the ``RELEASE`` register into the RTL and places spare
cells, so that release 1.4 can be a metal-only change (Coloane-RED
specification, sections 8.1 and 8.4). The table below gives the findings S1
to S5 on this base, each with its fix and the check or run that covers it.
The status is that of the release run ``signoff-1.3`` at commit
``0ecc476`` and of the spare check on its final database.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A spare flip-flop marked dont_touch stops the flow at the clock tree
       with ODB-0370. The tree builder moves every sink onto a leaf net,
       and the scan restitch after the tree reconnects every scan pin
     - High
     - dont_touch on the spare gates and tie cells only. The spare
       flip-flops are placed firm and left free (Coloane-RED
       specification, section 8.4)
     - Record of the first run through the clock tree with spares
     - Passes. The tree was built and the chains stitched again with the
       132 spare flip-flops free, without ODB-0370, in runs ``spare-place``
       and ``signoff-1.3``, and no spare flip-flop was resized
   * - S2
     - The outline was sized again from each synthesis. For the RTL with
       the ``RELEASE`` register its height rounds one row step lower, to
       218.592 um by 136.620 um (29,864 um2), which fails the locked die
       area of 30,100 to 30,101 um2 and moves every macro and pin that the
       switch top sees
     - High
     - Die and core are fixed inputs of the flow, release 1.1's outline
       with the core 2.16 um inside it (Coloane-RED specification, section
       8.1)
     - Floorplan target script (``scripts/check_floorplan.tcl``, die and
       core lines), the spare check and sign-off's die-area goal
     - Passes (run ``signoff-1.3``: die 219.456 um by 137.160 um, core as
       fixed, 30,100.6 um2)
   * - S3
     - A grid of 45 groups (10 by 6, steps of 21.5 um by 22.1 um) leaves
       row sites 16.66 um from the nearest group, and one of 62 groups
       (11 by 7) 15.95 um, over the 15 um limit
     - Medium
     - A 12 by 7 grid with steps of about 18 to 19 um, 66 groups
       (Coloane-RED specification, sections 8.4 and 12.7)
     - Spare check, worst distance on the final database
     - Passes, 14.886 um at every row site (run ``signoff-1.3``)
   * - S4
     - A spare flip-flop on the nearest clock gate loads only while that
       gate's enable is set, so it can hold only a bit of that gate's
       register group. A new configuration bit in a lane band would sit
       behind an operand gate that a configuration packet never opens
     - Medium
     - Spare flip-flops on the ungated register clock. An ECO builds any
       enable as a hold mux from a spare AO22 (Coloane-RED specification,
       section 8.4)
     - Spare check (clock net), gated share and idle ratio of the release
       run
     - Passes (run ``signoff-1.3``: every spare flip-flop clocked from
       ``clk`` through buffers only, 96.41% gated, idle 9.99%)
   * - S5
     - A metal-only change cannot resize a cell, swap its flavour or add a
       buffer, so a slow spare leaves a setup miss that the fix cannot
       close
     - Medium
     - Spare gates SLVT in x2 drive and the spare buffer x4 (Coloane-RED
       specification, section 8.4)
     - Spare check (masters), and the 15 um path estimate of Coloane-RED
       specification, section 12.7 (+902.9 ps at SS)
     - Passes (run ``signoff-1.3``: every spare gate SLVT x2, the
       buffer x4)

7 Release 1.4 findings
======================

The plan for release 1.4, the ``RELEASE_STATUS`` register as a metal-only
ECO on release 1.3's layout (Coloane-RED specification, section 4.4), was
reviewed and five findings came back, M1 to M5 in the table below. Two
points of the same review were folded into the ECO and the spare check, and
they are listed as M6 and M7. Every check named here runs in ``make
signoff``. The status is that of release 1.4's run ``signoff-1.4`` at
commit ``5950674``, which gives SIGNOFF PASS on release 1.3's and release
1.4's final databases.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - The touched nets were to be routed by the incremental detailed
       router on the patched database. That router moves the wires of
       neighbouring nets and clock trunks whatever their wire type or
       dont_touch, and nothing in the plan kept a clock wire in place or
       counted the nets whose wiring changed. A moved clock wire changes
       the skew of release 1.3's signed-off tree unseen
     - High
     - Only the touched nets are routed, in a scratch session read from
       the DEF in which every clock net and every untouched net is held as
       a special net, and their new wires are spliced back into the
       patched database (``flow/status_route*.py``). In the ECO stage
       ``scripts/compare_wires.py`` compares the wiring of every clock net
       and every untouched net with release 1.3's, and ``make signoff``
       fails on a clock net or an untouched net that differs
       (``check-status-eco``)
     - Wiring comparison of the ECO (``7_status_wires.rpt``),
       ``make check-status-eco``
     - Passes (run ``signoff-1.4``). None of the 1,898 clock nets and none
       of the 59,637 untouched nets differ, and the 34 touched nets were
       routed again (``RESULT compare_wires 0 0 34 PASS``)
   * - M2
     - The plan timed the new paths at the wrong corners. Setup is signed
       off at SS and hold at SS and FF, in both modes, and release 1.3
       keeps only +2.3 ps of hold at FF (run ``signoff-1.3``), so a cut or
       newly loaded pin could lose hold where the plan did not time it
     - High
     - The ECO times setup and hold at SS and FF in func and shift, one
       corner a session (``flow/status_paths.tcl``, eight sessions). Its
       report holds a table of every new path and every path through a cut
       or loaded pin, before and after the change, and fails on a negative
       slack (``7_status_eco.rpt``). Sign-off times the ECO's database
       with ``signoff/coloane_red_status.toml``
     - ECO path table, ``make check-status-eco``, sign-off's timing of the
       ECO's database
     - Passes (run ``signoff-1.4``). The table holds no negative slack at
       SS or FF in either mode. Through a new or cut pin the worst setup is
       +182.1 ps at SS (cut pin ``_59819_/B``) and the worst hold +30.5 ps
       at FF. Over all its entries the worst are +60.4 ps of setup at SS on
       the reset net and +18.3 ps of hold at FF on the scan link out of
       ``spare_g03_sdfh_1``. Sign-off gives +6.879 ps of setup and
       +2.293 ps of hold
   * - M3
     - A tap on a net with little setup slack was to be isolated by a
       spare BUFx4. The buffer stands in a spare group up to 15 um away,
       so the wire to it still loads the net's driver, and a metal-only
       change cannot resize that driver. Such a tap cannot be isolated
     - Medium
     - Before mapping, every tapped or cut net is listed with its setup
       slack at SS in func on release 1.3's extracted database, and the
       ECO fails if one has less than 25 ps (``flow/status_report.py``)
     - Tap table of the ECO report (``7_status_eco.rpt``)
     - Passes (run ``signoff-1.4``). The worst tap has 66.3 ps
       (``net8139``, the reset net), and every other net 207.8 ps or
       more
   * - M4
     - The plan built the address compare and the read path from
       registers alone, a patch of about 45 gates. That is more than the
       two or three groups near the registers hold. The compare from the
       32 ``flit_group`` registers alone maps to 48 gates, which need at
       least 9 groups
     - Medium
     - Existing nets are proved by SAT on release 1.3's netlist
       (``scripts/prove_nets.py``, ``eco/proofs``), run by the ECO stage
       before mapping. No net carries ``read_value[b]``, so the patch
       takes ``READ & ~read_value[b]`` (``_21121_``, ``_21098_``) and cuts
       the one copy-mux pin that each drives. The upper address decode
       ``_21036_`` (``flit_group[31:5]`` and ``flit_group[3]`` low) and
       ``_20893_`` (``flit_group[2:0]`` = 3'b010) cut the compare from 31
       gates to 3. The mapped patch is 18 gates and 2 flip-flops in 3
       groups. ``make check-status-eco`` holds the count
       (``R14_SPARES_USED`` = 20), and the sign-off configuration of
       release 1.4 gives it. The compare stays in the read cycle, and its
       slack in the path table decides whether it needs a stage earlier
     - Net proofs of the ECO stage, spare count in
       ``make check-status-eco``, ECO path table
     - Passes (run ``signoff-1.4``). All six nets proved, 18 gates and
       2 flip-flops used in 3 groups (``spare_g02``, ``spare_g03``,
       ``spare_g15``), and the compare kept in the read cycle with
       +182.1 ps of setup at SS
   * - M5
     - The spare gates, the tie cells and the tie nets are dont_touch, and
       OpenDB refuses to connect or disconnect a pin of a dont_touch
       instance or net (ODB-0370, ODB-0372). A binding that reconnects the
       spares as they stand stops at the first pin
     - High
     - ``flow/status_bind.py`` clears dont_touch on exactly the spares that
       it binds and on their tie nets, reconnects them and sets it again.
       The spare check on release 1.4's database expects dont_touch on
       every spare gate and tie cell, used or not, and on every used
       spare, and holds the connections of each used spare to the ECO's
       list (``7_status_spares.tsv``)
     - Spare check with the ECO's used list, in the own checks of
       ``make signoff``
     - Passes (run ``signoff-1.4``). The spare check passes on release
       1.4's database with the used list, and the 20 used spares are
       dont_touch with their 63 listed pins on the listed nets
   * - M6
     - The spare check held each group to the mix that most groups of the
       report share and each spare to the report's master. A master
       swapped by the spare stage itself, in the report and the database
       alike, would pass
     - Medium
     - The spare check holds the kinds and masters of every group, in the
       report and in the database, to the table of Coloane-RED
       specification, section 8.4
     - Spare check on release 1.3's final database with one master
       swapped, and on release 1.4's database
     - Fails on the swapped master as required (run record Release 1.4
       checks on bad inputs). Passes on release 1.3's and release 1.4's
       databases, each group held to the table (run ``signoff-1.4``)
   * - M7
     - A timing session that reads both corners' Liberty gives mixed-corner
       figures. The threshold-voltage step of release 1.3's ECO, which
       reads both, reported -3.9 ps of hold on 8 endpoints, where sign-off,
       one corner a session, reads +2.3 ps at FF (run ``signoff-1.3``)
     - Medium
     - The ECO's timing reads one corner's Liberty a session, as sign-off
       does (``flow/status_paths.tcl``)
     - ECO path table against sign-off's timing of the same database
     - Passes (run ``signoff-1.4``). The ECO's eight sessions, one corner
       each, find no negative slack in the design, and the worst hold of
       its table at FF is +18.3 ps. Sign-off gives +2.293 ps of hold at FF
       on the same database, as on release 1.3
