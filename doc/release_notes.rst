=========================
Coloane-RED release notes
=========================

Coloane-RED is released as one flat block, ``coloane_red``, on ASAP7 at
900 MHz. A release is declared on one release run, ``make signoff
SIGNOFF_ARGS=--record`` from an empty ``build/`` in a clean clone of one
commit, which must give SIGNOFF PASS. ``signoff run
signoff/coloane_red.toml --release`` on the same database, with the locked
limits compared, must give SIGNOFF PASS again. ``make signoff`` at the same
commit rebuilds the release. Release 1.0 predates the rule of one commit,
and its database was built from two (section 1).

The table below lists the releases with their release runs, the commit that
rebuilds each and the commit that declared it.

.. list-table::
   :header-rows: 1
   :widths: 10 42 18 15 15

   * - Release
     - Content
     - Run
     - Rebuilt at
     - Declared at
   * - 1.0
     - The first signed-off block
     - ``signoff-eco2``
     - ``1d294b5``
     - ``1d294b5``
   * - 1.1
     - Clock tree power recovered, four review findings closed
     - ``signoff-1.1b``
     - ``1758113``
     - ``4593488``
   * - 1.2
     - ``RELEASE`` register as an ECO on release 1.1's database
     - ``signoff-1.2``
     - ``65b5604``
     - ``57672b6``
   * - 1.3
     - ``RELEASE`` in the RTL, spare cells, fixed outline
     - ``signoff-1.3``
     - ``0ecc476``
     - ``ace17ec``
   * - 1.4
     - ``RELEASE_STATUS`` as a metal-only ECO on release 1.3's layout
     - ``signoff-1.4``
     - ``5950674``
     - ``8b8f13b``

The table below gives the main figures of each release run, with sign-off's
own extraction. Power is that of the standard cells at TT with the locked
bench's activity (``make check-power``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Item
     - ``signoff-eco2``
     - ``signoff-1.1b``
     - ``signoff-1.2``
     - ``signoff-1.3``
   * - Setup WNS func at SS
     - +5.1 ps
     - +8.4 ps
     - +6.1 ps
     - +6.8 ps
   * - Hold WNS at FF
     - +4.3 ps
     - +4.0 ps
     - +2.7 ps
     - +2.3 ps
   * - Standard cells at full load
     - 26.808 mW
     - 23.220 mW
     - 23.280 mW
     - 23.569 mW
   * - Idle and 25% load ratios
     - 8.22% / 36.26%
     - 8.35% / 36.26%
     - 8.34% / 36.24%
     - 9.99% / 37.38%
   * - Clock skew at SS (own report)
     - 60.6 ps
     - 61.1 ps
     - 61.2 ps
     - 50.4 ps
   * - Cells after routing
     - 61,723
     - 60,536
     - 60,930
     - 61,374

1 Release 1.0
=============

Release 1.0 is the first signed-off ``coloane_red``, declared on run
``signoff-eco2`` at commit ``1d294b5``. Its figures come from an ECO
database built from commits ``86b8397`` (stages up to the final database)
and ``ae540cf`` (the ECO), and signed off at commit ``dc10213``. ``make
signoff`` at ``1d294b5`` builds it again. ``signoff run
signoff/coloane_red.toml --release`` on that database, with the locked
limits compared, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.1 Sign-off runs
-----------------

The table below lists the sign-off runs that led to the release, from the
run table (``runs/README.rst``). Setup is at the slow corner and hold at the
fast corner.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 12 42

   * - Run
     - Stage
     - Setup WNS
     - Hold WNS
     - Result
   * - ``signoff-first``
     - sign-off
     - +9.9 ps
     - +10.1 ps
     - Full sign-off run, SIGNOFF FAIL on crossings, routing, electrical
   * - ``eco-closure``
     - sign-off ECO
     - +9.7 ps
     - +9.9 ps
     - ``scan_en`` tree rerouted, ``scan_out`` buffers; 10 slew pins left
   * - ``signoff-clean``
     - sign-off
     - -22.5 ps
     - +0.2 ps
     - Clean ``make signoff``, database before the ECO; 2,283 hold buffers
   * - ``signoff-clean``
     - sign-off ECO
     - +8.3 ps
     - +1.9 ps
     - SIGNOFF FAIL on gatesim, GDS wires (DRC, LVS), one M4 marker
   * - ``signoff-eco2``
     - sign-off ECO
     - +5.1 ps
     - +4.3 ps
     - SIGNOFF PASS; DEF before extraction, M5 kept off the notch edge

Run ``signoff-clean`` failed sign-off on four checks, each with its cause
in the ECO stage or in the macro model (``runs/signoff-eco2.rst``). The
fixes went into commit ``ae540cf``, and ``signoff-eco2`` ran the ECO, its
GDS, the full ``signoff run``, the own checks and ``make views`` again on
the stages of ``86b8397``:

- GDS of the ECO variant. The ECO wrote its DEF after extraction, which
  rewrites every net's wire as one path, so the streamed GDS lost 68,983
  wires, vias and patches. The DEF is now written right after the database.
- Router marker at the notch. ``egr_data[57]`` dropped from the last M5
  track, 72 nm from the notch obstruction, to M4, and the via's M4
  enclosure broke the spacing. The ECO now places an M5 obstruction 108 nm
  wide along that edge while it routes and removes it afterwards.
- Gate-level collision. From the random start ``seed3`` the routed netlist
  wrote and read row 50 of ``bank_1.macro[0]`` at the third clock edge
  (2.778 ns), with both enables set by power-up state and the internal
  reset still in its synchronizer. The model's collision check now starts
  at the fourth edge of its write clock.
- Hold margin. Routing the block again in the first ECO took 0.8 ps of its
  2 ps hold margin, which left +1.9 ps at FF. The ECO now repairs hold to
  4 ps.

In run ``signoff-eco2`` those checks failed only on their own pending rows,
and commit ``dc10213`` removed the rows. The full run at that commit gave
SIGNOFF PASS (27 passed).

1.2 Figures
-----------

The table below compares sign-off's figures on the ECO databases of runs
``signoff-clean`` and ``signoff-eco2`` (``runs/signoff-eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``signoff-clean``
     - ``signoff-eco2``
   * - Setup WNS func, SS / TT / FF
     - +8.3 / +151.9 / +231.7 ps
     - +5.1 / +147.1 / +226.4 ps
   * - Setup WNS shift, SS
     - +6,397 ps
     - +6,394 ps
   * - Hold WNS, SS / TT / FF
     - +21.7 / +9.7 / +1.9 ps
     - +21.7 / +11.9 / +4.3 ps
   * - Clock skew / port skew
     - 61 / 19 ps
     - 61 / 19 ps
   * - Clock slew
     - 42.9 ps
     - 42.7 ps
   * - Worst data slew, SS / FF
     - -
     - 288.9 / 294.9 ps
   * - IR drop, VDD / VSS
     - 2.42 / 2.00%
     - 2.42 / 2.00%
   * - Power (sign-off, TT)
     - 100.6 mW
     - 100.6 mW
   * - Placed cells
     - 61,705
     - 61,723
   * - Hold buffers
     - 2,289
     - 2,307
   * - Router markers (sign-off)
     - 1
     - 0
   * - GDS wires missing
     - 68,983
     - 0
   * - DRC markers judged
     - 16,627
     - 0
   * - Gate-level runs passed
     - 12 of 24
     - 24 of 24

The own checks of run ``signoff-eco2`` give scan shift through 16 of 16
chains, 0 unknown cycles after reset, a gated share of 97.46%, an SLVT
share of 4.07%, clock skew of 60.6 ps at SS, and standard-cell power of
26.808 mW at full load, 2.205 mW idle (8.22%) and 9.720 mW at 25% load
(36.26%). Its hold buffers are 1,547 at ports, 291 on scan links, 397
register to register and 72 at macro inputs.

1.3 Open at release
-------------------

Run ``signoff-eco2`` left the items below open:

- The ECO's detailed routing stopped with DRT-1231 on
  ``lane[1].adder.stage_b_large[2]$_DFF_P_/D``, as in the first ECO, and
  the retry cost about 35 minutes of the stage.
- The ECO router's last report listed 1,564 markers (842 of them on clock
  nets and 170 shorts) that sign-off's routing check and LVS did not find.
- Sign-off's DRC deck ran on 62 of the die's 308 windows. Two more draws
  (``--seed 2`` and ``--seed 3``) passed with 0 judged markers, and their
  overlap was not counted.

The review of release 1.0 for hand-off returned four findings, F1 to F4,
and release 1.1 closed them (Coloane-RED plan review, section 4).

2 Release 1.1
=============

Release 1.1 recovers standard-cell power that went to the clock tree, at
the same limits and on the same bench activity, and closes the four
findings of the release 1.0 review: the ECO router report's unexplained
markers, the hold-margin claim that no run supported, ``scan_en`` never
timed, and the ECO's DRT-1231 stop. The clock tree is built from BUFx12f
alone, without dummy loads, where release 1.0's tree builder had taken
BUFx24 for every level. The ECO ends with a step that swaps cells on the
extracted database to a faster threshold-voltage flavour of the same
footprint (``flow/eco_vt.tcl``).

Release 1.1 is run ``signoff-1.1b``, ``make signoff SIGNOFF_ARGS=--record``
from an empty ``build/`` in a clean clone of commit ``1758113``, with every
stage, the ECO, the full ``signoff run``, the own checks and ``make views``
in that one run of 141.5 minutes (``runs/signoff-1.1b.rst``). It gives
SIGNOFF PASS (27 passed), and every own check passes. ``signoff run
signoff/coloane_red.toml --release`` at commit ``97e3529``, which adds the
run's ``runs/signoff.csv``, gives:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2.1 Clock tree power
--------------------

Run ``power-breakdown`` split release 1.0's standard-cell power by group
before any change (``runs/power-breakdown.rst``). The clock network took
13.8 of 26.8 mW at full load, 8.2 mW of it below the clock gates, where
the tree builder had taken ``BUFx24_ASAP7_75t_L`` for the root, the sinks
and every level between.

Clock trees were then tried on release 1.0's placed database
(``3_place.odb`` of ``signoff-clean``), each with
``-sink_clustering_enable -repair_clock_nets``. The table below gives four
of the trials of run ``power-breakdown``, with insertion and skew over all
registers at SS. Clock cells are the buffers, inverters and dummy loads of
the clock network.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 15 9 9

   * - Tree
     - Clock cells
     - Clock
     - Total
     - Insertion at SS
     - Skew
     - Hold buffers
   * - Release 1.0 (BUFx24, dummy loads)
     - 2,647
     - 9.08 mW
     - 25.36 mW
     - 370.1 to 404.6 ps
     - 34.4 ps
     - 1,953
   * - x4 x8 x12f, root x12f
     - 2,520
     - 5.64 mW
     - 21.85 mW
     - 345.0 to 396.5 ps
     - 51.5 ps
     - 1,581
   * - x4 x8 x12f, root x12f, HB cells free
     - 2,520
     - 5.64 mW
     - 21.66 mW
     - 345.0 to 396.5 ps
     - 51.5 ps
     - 639
   * - x12f alone, HB cells free
     - 1,774
     - 5.58 mW
     - 21.62 mW
     - 347.4 to 385.7 ps
     - 38.3 ps
     - 710

The BUFx12f tree alone has 746 fewer clock buffers than the tree with BUFx4
and BUFx8 in its list, and 13 ps less skew at the same power. The first
start of the release run with the BUFx4/BUFx8/BUFx12f list (commit
``8de90df``) was stopped for it in detailed routing. The HB cells, freed
for hold repair in the trials, were barred again after the first release
run (section 2.2).

2.2 Sign-off runs
-----------------

The table below lists the runs that led to the release (``runs/README.rst``
and the record of each run).

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Run
     - Commit
     - Result
   * - ``release-1.1-first``
     - ``3034978``
     - SIGNOFF FAIL on routing, slew, port buffer and crossings. Setup
       +8.9 ps at SS, hold +4.5 ps at FF
   * - ``signoff-1.1``
     - ``8dfd220``
     - SIGNOFF FAIL on one setup endpoint, ``egr_ready`` to
       ``egress.egr_data[206]`` at -3.5 ps at SS. Hold +4.0 ps at FF
   * - ``eco-vt-trial``
     - ``a3394f4``
     - Threshold-voltage step on the ECO result of ``signoff-1.1``: five
       OA211x2 cells to SL, setup +8.4 ps at SS. Not a release, because
       its stages come from two commits
   * - ``signoff-1.1b``
     - ``1758113``
     - SIGNOFF PASS, release 1.1

In run ``release-1.1-first`` (``runs/release-1.1-first.rst``) an HB1xp67
that ``repair_design`` had used as a wire repeater drove 105 um at 375 ps
of slew, so the HB cells went back on the dont-use list (commit
``8dfd220``). The ECO now buffers every input port that meets logic
directly, after ``scan_in[9]`` had none, and the synchronizer entry for
``rst_n`` covers the shift mode too. A router marker 13 nm from the notch
obstruction on M2 led the ECO's temporary keepout along the notch edge to
cover M3 as well as M5 (commit ``a2bb83b``). A run at ``a2bb83b``, stopped
once the three other failures were known, gave no figures beyond global
routing.

In run ``signoff-1.1`` (``runs/signoff-1.1.rst``) the ECO's repair upsized
two cells and swapped one pin on the failing path and read +14.0 ps,
because the resizer times the nets that it changes on wire-load models
beside the read SPEF (EST-0027). After routing and extraction the path was
at -3.5 ps. Run ``eco-vt-trial`` (``runs/eco-vt-trial.rst``) swapped five
OA211x2 cells from the R to the SL flavour, which shares outline and pin
shapes, so every extracted parasitic stays valid. Run ``signoff-1.1b``
repeated ``signoff-1.1`` line for line up to the same five swaps, and its
tightest functional setup path at SS is ``egr_ready`` into
``egress.egr_data[73]`` at +8.4 ps.

2.3 Against release 1.0
-----------------------

The table below compares release 1.1 with release 1.0. Power is that of
the standard cells at TT with the locked bench's activity and its SPEF
(``make check-power``, ``scripts/power_groups.tcl``), in mW. The power
check's own total (``scripts/power_ratio``) reads 23.221 / 1.940 /
8.420 mW for run ``signoff-1.1b``.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Release 1.0 (``signoff-eco2``)
     - Release 1.1 (``signoff-1.1b``)
   * - Standard cells, full load / idle / 25% load
     - 26.808 / 2.205 / 9.720
     - 23.220 / 1.940 / 8.419
   * - Idle / 25% load ratio (limits 15% / 40%)
     - 8.22% / 36.26%
     - 8.35% / 36.26%
   * - Clock above the gates
     - 1.707 / 1.707 / 1.707
     - 1.457 / 1.457 / 1.457
   * - Clock gates
     - 0.217 / 0.042 / 0.112
     - 0.216 / 0.042 / 0.112
   * - Clock below the gates
     - 8.150 / 0.000 / 2.540
     - 4.891 / 0.000 / 1.523
   * - Register clock pins
     - 3.763 / 0.282 / 1.349
     - 3.767 / 0.282 / 1.351
   * - Register data
     - 4.249 / 0.066 / 1.369
     - 4.245 / 0.066 / 1.368
   * - Hold and repair buffers
     - 0.588 / 0.000 / 0.174
     - 0.565 / 0.000 / 0.168
   * - Combinational logic
     - 8.049 / 0.000 / 2.378
     - 8.005 / 0.000 / 2.365
   * - Leakage
     - 0.085 / 0.107 / 0.089
     - 0.073 / 0.092 / 0.076
   * - Clock buffers / dummy loads
     - 1,666 / 981 (BUFx24, BUFx2 balance)
     - 1,774 / 0 (BUFx12f, BUFx2 balance)
   * - Clock insertion at SS, all registers
     - 365 to 425 ps
     - 341.0 to 402.1 ps
   * - Clock skew at SS / FF (own report)
     - 60.6 / 55.4 ps
     - 61.1 / 49.4 ps
   * - Hold buffers: ports / scan / register / macro / all
     - 1,547 / 291 / 397 / 72 / 2,307
     - 1,416 / 217 / 291 / 92 / 2,016
   * - Placed cells after routing
     - 61,723
     - 60,536
   * - Setup WNS func, SS / TT / FF
     - +5.1 / +147.1 / +226.4 ps
     - +8.4 / +145.9 / +223.4 ps
   * - Setup WNS shift, SS
     - +6,394 ps (``scan_en`` held at 1)
     - +6,378.5 ps (``scan_en`` timed)
   * - Hold WNS, SS / TT / FF
     - +21.7 / +11.9 / +4.3 ps
     - +19.7 / +10.4 / +4.0 ps
   * - IR drop, VDD / VSS (estimate)
     - 2.42% / 2.00%
     - 2.42% / 1.64%
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, also with ``--release``

Closed: every sign-off check, setup and hold not negative in every mode
and corner, the power target of at most 24.13 mW at full load
(23.220 mW), lower insertion at SS, fewer hold buffers, and the four review
findings (F1 to F4 in Coloane-RED plan review, section 4). Missed targets
of the release are the clock buffers (108 more than release 1.0's 1,666,
though 873 fewer clock cells once its 981 dummy loads are counted) and the
skew at SS (61.1 ps against 60.6 ps). The power target was met at the
first attempt, so no further attempt was run.

2.4 Stage times
---------------

The table below gives the stages of run ``signoff-1.1b`` on a machine with
15 cores and 47 GB: synthesis to placement on 4 threads, the clock tree,
routing and the ECO on 12, one detailed route at a time. Wall time is
taken between each stage's key and its result in ``build/flow/keys``, and
the rest from the run log.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 1.2 min
     - 0.8 GB
   * - Floorplan, macros, taps and grid
     - 1.3 min
     - 1.1 GB
   * - Global placement and scan stitching
     - 4.9 min
     - 1.6 GB
   * - Resizing and detailed placement
     - 2.8 min
     - 1.4 GB
   * - Clock tree, balance and repair
     - 2.9 min
     - 1.8 GB
   * - Global routing and repair
     - 5.3 min
     - 2.7 GB
   * - Detailed routing
     - 46.3 min
     - 26.8 GB
   * - Final database, SPEF and GDS
     - 2.9 min
     - 2.7 GB
   * - Sign-off ECO (its detailed routing 49.1 min)
     - 54.4 min
     - 29.3 GB
   * - Threshold-voltage step and GDS merge
     - 1.2 min
     - \-
   * - ``signoff run``
     - 5.4 min
     - \-
   * - Own checks
     - 8.2 min
     - \-
   * - ``make views``
     - 4.6 min
     - \-

3 Release 1.2
=============

Release 1.2 added one register, ``RELEASE`` at 0x11, which discards one
open group by its ID, as an ECO on release 1.1's signed-off database. Its
RTL and bench changes were patches applied to a copy, and the ECO stage
(``flow/release_eco.tcl``) added 357 patch cells, 14 scan flip-flops and 23
buffers to release 1.1's layout. Release 1.3 carries the same function as
ordinary RTL, so the patches, the copy's make rules, the ECO stage and its
sign-off configuration (``signoff/coloane_red_release.toml``) are no longer
at the head of main. ``make signoff`` at commit ``65b5604``, where they
stand, rebuilds release 1.2.

3.1 Register
------------

The table below gives the register as release 1.2 added it. Its outcomes
against other traffic are listed in Coloane-RED interface, section 6.4,
and its effect on the group table in Coloane-RED specification,
section 4.3.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x11
     - ``RELEASE``
     - WO
     - A write of a group ID in ``ing_data[31:0]`` discards that group if it
       is open on its slot: no egress beat, no counter moves,
       ``OPEN_GROUPS`` falls by one. Otherwise nothing changes. Reads
       return 0. Write it for a group only when no contribution of that
       group is staged or on its way

3.2 Release run
---------------

Run ``signoff-1.2`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` in a clean clone of commit ``65b5604``, 207 minutes on one
machine (``runs/signoff-1.2.rst``). It built and signed off release 1.1
again, line for line as ``signoff-1.1b``, then ran the ECO, its sign-off,
the own checks and ``make views`` on the ECO database. Both configurations
give SIGNOFF PASS, and every own check passes on both databases:

.. code-block:: text

   SIGNOFF PASS coloane_red: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coloane_red_release: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check-release-eco: ECO wall time 31.5 min, target 60 min
   views: 340 s

``signoff run signoff/coloane_red_release.toml --release --out
build/release/coloane_red_release`` at commit ``3efc682``, which adds the
run's ``runs/signoff.csv``, gives:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       5 of 5 items passed, 145 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red_release: 30 passed; not applicable: antenna, rebuilt, levels, faults

3.3 The ECO
-----------

The ECO's targets were set in ``signoff/coloane_red_release.toml`` as its
first trial started. The table below gives them with the results of run
``signoff-1.2``, from sign-off and ``make check-release-eco``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ECO target
     - Limit
     - ``signoff-1.2``
   * - Cells added
     - 400 at most
     - 394 (357 patch, 14 flip-flops, 4 buffers, 19 scan-link buffers)
   * - Cells removed, resized, moved
     - none
     - 0, 0, 0
   * - Nets rerouted
     - 5,000 at most
     - 3,480
   * - ECO wall time
     - 60 min at most
     - 31.5 min
   * - Equivalence with the patched synthesis
     - proved
     - ``equiv`` PASS
   * - ``[frozen]`` ports, pins, pin order, outline, placement
     - unchanged
     - PASS

.. image:: ../runs/img/release-eco.png
   :alt: Cells added by the release 1.2 ECO

The picture shows the cells that the ECO of run ``signoff-1.2`` added (red)
and its 14 flip-flops (blue) over release 1.1's cells, in the south-west
quarter between the ingress strip and the group-table macros.

The ECO was developed in six trials on the database of run
``signoff-1.1b`` (``runs/release-eco-trials.rst``). The table below gives
the cells added, the nets rerouted and the result of each. Nets are
sign-off's count where it ran, and otherwise the ECO's own.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 64

   * - Trial
     - Cells
     - Nets
     - Result
   * - 1
     - 368
     - 4,227
     - Sign-off stopped after 17 checks: equivalence failed on 14
       registers, setup -180.6 ps at SS, hold -3.8 ps at FF
   * - 2
     - 427
     - 6,063
     - Setup -37.1 ps (flow's extraction), hold +2.9 ps
   * - 3
     - \-
     - \-
     - Stopped after placement
   * - 4
     - 403
     - 3,663
     - Every check passed but ``goals`` (403 cells, at most 400) and
       ``record``. Setup +4.6 ps, hold +4.0 ps
   * - 5
     - 387
     - 3,386
     - Every check passed but ``record``. Setup +5.6 ps at SS, hold +3.3 ps
       at FF
   * - 6
     - 394
     - 3,728
     - Stopped before routing, with the settings of the release run

Trial 1's equivalence failure came from a release decided ahead of the
type check, so the RTL now decides ``RELEASE`` inside the write branch.
From trial 5 on, nets on paths within 50 ps of failing setup keep their
wires, and from trial 6 a new scan link is buffered below 20 ps of hold on
placement estimates.

3.4 Against release 1.1
-----------------------

The table below compares the two configurations of run ``signoff-1.2``.
Release 1.1's figures equal those of ``signoff-1.1b``. Timing is
sign-off's, with its own extraction. Power is that of the standard cells at
TT with the locked bench's activity and the flow's SPEF (``make
check-power``), in mW.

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
   * - Standard cells, full load / idle / 25% load
     - 23.220 / 1.940 / 8.419
     - 23.280 / 1.942 / 8.437
   * - Idle / 25% load ratio (limits 15% / 40%)
     - 8.35% / 36.26%
     - 8.34% / 36.24%
   * - Placed cells after routing
     - 60,536
     - 60,930
   * - Flip-flops
     - 12,110
     - 12,124
   * - Hold buffers: ports / scan / register / macro
     - 1,416 / 217 / 291 / 92
     - 1,416 / 217 / 291 / 92, and 19 scan-link buffers of the ECO
   * - Clock skew at SS / FF (own report)
     - 61.1 / 49.4 ps
     - 61.2 / 49.4 ps
   * - IR drop, VDD / VSS (estimate)
     - 2.42% / 1.64%
     - 2.42% / 1.64%
   * - Scan chains
     - 756 (2), 757 (14)
     - 757 (4), 758 (12)

Setup at SS and hold at FF fall below release 1.1's, each with a recorded
cause. Setup is release 1.1's ``egr_ready`` path into
``egress.egr_data[73]``. Its input delay counts from the register nearest
the mean clock arrival, which the 14 new flip-flops move by about 1 ps, and
its kept net ``place5891`` is slower beside rerouted neighbours. Hold is a
new scan link, ``ingress.entry[0].release_flag`` to
``egress.entry[6].beat[133]/SI``, 50.8 um long, at +2.7 ps. Its placement
estimate read over the 20 ps under which the ECO buffers a link, and the
estimates on such long links were off by about 18 ps.

3.5 Open at release
-------------------

The block had no spare cells, so the ECO added cells on the base layers and
was not metal-only. Release 1.3 places spare cells for that reason. A hold
check on the ECO's extracted result, with a buffer and one more incremental
route where needed, would have closed the +2.7 ps link of run
``signoff-1.2`` and was not run. The ECO moved the D pins of the flit
queue's group registers to its key select, which left 28 inverters of
release 1.1 that fed them with no load. They stayed, because the ECO
removes no cell, and they count in the power figures of run
``signoff-1.2``.

4 Release 1.3
=============

Release 1.3 is a new base on every layer. Release 1.2's ``RELEASE``
register is folded into the RTL (RTL freeze at commit ``d4e80f6``), and 66
groups of spare cells are placed by the flow, so that the next functional
change can be made on the metal and via layers alone. The die and core are
fixed inputs of the flow since this release: 219.456 um by 137.160 um with
the north-east quarter of 109.728 um by 68.580 um removed, a bounding box
of 30,100.6 um2 and an L of 22,575.4 um2 (Coloane-RED specification,
section 8.1).

4.1 Release run
---------------

Run ``signoff-1.3`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` in a clean clone of commit ``0ecc476``, on a machine with 15
cores and 47 GB (``runs/signoff-1.3.rst``). It took 122 minutes and ended
with exit status 0:

.. code-block:: text

   SIGNOFF PASS coloane_red: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   RESULT reset_x_unknown_cycles 0 0 PASS
   RESULT gated_share 96.41 90.0 PASS
   RESULT vt_share 4.67 32.0 PASS
   RESULT scan_shift_chains 16 16 PASS
   RESULT power_ratio_idle 9.99 15 PASS
   RESULT power_ratio_load25 37.38 40 PASS
   views: 292 s

The spare check landed with commit ``4c2f4fe``, after ``0ecc476``, so
``make check-spares`` ran on the run's final database at commit
``087acc1``, which adds only the run's ``runs/signoff.csv`` and documents
and scripts that no stage reads:

.. code-block:: text

   ok    990 spares of the report in the database
   ok    spares with the report's masters, places and orientations
   ok    spare gates and tie cells LOCKED (FIXED in DEF) and dont_touch, spare flip-flops FIRM
   ok    spare flip-flops with D tied, CLK ungated, SE on scan_en, SI and QN in the chains
   ok    worst distance from a row site to a group centre 14.886 um at (71.361, 115.965), limit 15.0 um
   RESULT spare_cells 14.886 15.0 PASS

``signoff run signoff/coloane_red.toml --release`` on the same database at
the same commit, with the locked limits compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first start of the same command at commit ``79cf273`` was stopped during
its floorplan, when the trial placement showed the spare gates without
supply. Nothing of it was kept.

The extracted routed database read a worst functional setup slack of
-25.1 ps at SS on 27 endpoints of the ``egr_ready`` paths into
``egress.egr_data``, against -2.3 ps in release 1.1's run. The ECO's 15 pin
swaps and buffers closed them after rerouting, and the threshold-voltage
step had nothing to swap. None of the 132 spare flip-flops was resized, and
every spare gate and tie cell kept its master and site.

4.2 Spare cells
---------------

The spare stage (``flow/spare_cells.tcl``) runs after global placement and
before the scan chains are stitched. It puts one group on each point of a
12 by 7 grid over the core's bounding box (17.928 um by 18.977 um steps),
less the points in the notch, and places each row of a group whole in the
free stretch of a row nearest the point. The gates and tie cells are locked
and dont_touch. The flip-flops are firm, on the ungated register clock,
with SE on ``scan_en`` and D tied low, and the chains take each pair
between the two flip-flops nearest to it. Coloane-RED specification gives
the mix and its reasons (section 8.4) and derives the grid (section 12.7).

The table below gives the spares of run ``signoff-1.3`` (``make
check-spares``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Groups
     - 66
   * - Cells a group
     - 2 SDFHx1 (LVT), 2 NAND2x2, 2 NOR2x2, 1 XNOR2x2, 2 INVx2, 1 BUFx4,
       1 AND2x2, 1 OR2x2, 1 AO22x2, 1 OA21x2 (SLVT), 1 TIELOx1
   * - Cells in all
     - 990: 132 flip-flops, 792 gates, 66 tie cells
   * - Worst distance from a row site to its nearest group
     - 14.886 um at (71.361, 115.965), limit 15 um
   * - Spare flip-flops resized, spare cells moved
     - 0, 0

.. image:: ../runs/img/spares.png
   :alt: Spare cell groups of release 1.3

The picture shows the 66 groups (framed, drawn at least 10 pixels wide)
over the final placement of run ``signoff-1.3``, gates in red and
flip-flops in blue. Groups whose grid point falls on a macro or its halo
sit beside it, and the worst site is east of bank 0's fourth macro.

The stage was judged at placement and global routing first, in three
attempts of run ``spare-place`` (``runs/spare-place.rst``, with
``runs/img/spares-place.png``). The first stopped in the stage, because
timing-driven placement had buffered ``scan_en`` onto 351 leaf nets. The
second placed 66 groups and 990 cells but showed four faults, fixed before
the third:

- The 858 spare gates and tie cells had no supply, because
  ``global_connect`` skips a dont_touch instance. The stage now connects
  their VDD and VSS pins itself (commit ``0ecc476``).
- Two spare flip-flops were upsized in placement repair and one more after
  global routing, on links of 25 to 55 um at the ends of the ungated
  branch's serpentine. The chains now take each pair between its two
  nearest flip-flops.
- Two groups were split across the fourth macro of bank 0. Each row of a
  group is now placed whole in one free stretch.
- odb has no FIXED status for the gates, so gates and tie cells are LOCKED,
  which DEF writes as FIXED.

The third attempt, at commit ``0ecc476``, is the stage of the release, and
run ``signoff-1.3`` repeats its first stages exactly. The table below sets
it beside release 1.1's base, with placed timing on ``3_place.odb`` with
placement parasitics and ideal clocks, before hold repair.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 base
     - Spare base
   * - Placed setup WNS, func at SS
     - +56.51 ps
     - +56.50 ps
   * - Placed hold WNS, func, worst corner (FF)
     - -10.31 ps
     - -11.17 ps
   * - Placed hold TNS, func
     - -343.1 ps
     - -401.5 ps
   * - Clock balance buffers, mean arrivals at SS
     - 231, 387.3 to 409.0 ps
     - 213, 360.8 to 383.9 ps
   * - Global route wire length, overflow, extra iterations
     - 628,329 um, 0, 10
     - 627,294 um, 0, 10
   * - Spare flip-flops resized after the clock tree
     - \-
     - 0

The spare check (``scripts/check_spares.py``) was seen to fail, with exit
status 1, on a copy of the third attempt's database with the 15 cells of
group ``spare_g10`` deleted, where the worst distance read 21.858 um
(``runs/check-spares-bad-input.rst``).

4.3 Against release 1.2
-----------------------

The table below compares run ``signoff-1.3`` with release 1.2's run
``signoff-1.2``. Timing is sign-off's, with its own extraction. Power is
that of the standard cells at TT with the locked bench's activity and the
flow's SPEF (``make check-power``), in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2 (``signoff-1.2``)
     - Release 1.3 (``signoff-1.3``)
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
   * - Standard cells, full load / idle / 25% load
     - 23.280 / 1.942 / 8.437
     - 23.569 / 2.355 / 8.811
   * - Idle / 25% load ratio (limits 15% / 40%)
     - 8.34% / 36.24%
     - 9.99% / 37.38%
   * - Full load against release 1.2 (target at most +2%)
     - \-
     - +1.24%
   * - Cells after routing, with / without spares
     - 60,930
     - 61,374 / 60,384
   * - Flip-flops, design / spare
     - 12,124 / 0
     - 12,124 / 132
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
   * - Gated flip-flops / SLVT share
     - 97.46% / 3.67%
     - 96.41% / 4.67%

Every target of the release is met. The spare flip-flops' clock takes most
of the power rise. The tree above the gates now reaches all 132 of them
(1.714 mW, 1.457 in release 1.2), and their clock pins add 0.12 mW in every
load. The power groups of run ``signoff-1.3``, in mW:

.. code-block:: text

   POWER workload clock_above 1.714 clock_gates 0.217 clock_below 4.881 reg_clock 3.890 reg_data 4.281 repair 0.546 logic 7.955 leakage 0.085 total 23.569
   POWER idle clock_above 1.714 clock_gates 0.042 clock_below 0.000 reg_clock 0.403 reg_data 0.094 repair 0.000 logic 0.000 leakage 0.102 total 2.355
   POWER load25 clock_above 1.714 clock_gates 0.112 clock_below 1.520 reg_clock 1.472 reg_data 1.399 repair 0.162 logic 2.344 leakage 0.087 total 8.811

Hold at FF is 0.4 ps lower than release 1.2's and 1.7 ps lower than
release 1.1's. The scan hold buffers rose by 150, on the short links into
and out of the spare pairs. Clock insertion at SS fell by 26 to 36 ps and
the skew by 10.8 ps, while the ingress registers' own skew at SS rose from
16.5 to 32.0 ps.

4.4 Stage times
---------------

The table below gives the wall time of each part of run ``signoff-1.3``,
from the stage keys in ``build/flow/keys`` and the run log.

.. list-table::
   :header-rows: 1
   :widths: 70 30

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

The run did not cover the spare check (run afterwards on its database, as
above), a flat timing of the block inside the switch top, or the DRC deck
on the 246 windows of the die that the draw left out.

5 Release 1.4
=============

Release 1.4 adds the ``RELEASE_STATUS`` register at 0x12 (Coloane-RED
specification, section 4.4) as a metal-only ECO on release 1.3's final
database. The two status bits sit on spare flip-flops, and 18 spare gates
of three groups hold their logic. No cell was added, removed, resized or
moved, and only 34 nets were routed again.

5.1 Release run
---------------

Run ``signoff-1.4`` is ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` in a clean clone of commit ``5950674`` (141 minutes, exit status
0). It rebuilt release 1.3 with SIGNOFF PASS (27 passed) and the figures of
run ``signoff-1.3``, applied the ECO in 8.5 minutes and signed release 1.4
off with SIGNOFF PASS (28 passed) on ``signoff/coloane_red_status.toml``.
The record is ``runs/signoff-1.4.rst``, and the ECO's trial on run
``signoff-1.3``'s database is ``runs/status-eco-trial.rst``.

``signoff run --release`` on both configurations at commit ``a169b6b``,
which adds the run's ``runs/signoff.csv``, on the run's databases:

.. code-block:: text

   SIGNOFF PASS coloane_red: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 151 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coloane_red_status: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 is declared on this run.

5.2 The ECO
-----------

The patch was mapped by ABC onto the spare kinds of the specification,
section 8.4. From the 32 ``flit_group`` registers alone the address compare
came to 48 gates over at least 9 groups. Six nets of release 1.3's netlist
were proved by SAT to carry the upper address decode, the low address bits,
``write_strobe``, the inverted internal reset and the READ-qualified read
value bits, and with them the patch is 18 gates and the two flip-flops in
groups ``spare_g02``, ``spare_g03`` and ``spare_g15``. Every net that the
patch taps or cuts had at least 66.3 ps of setup slack at SS. The touched
nets were routed in scratch sessions with every other net held as a special
net, in three passes, and no clock net or untouched net changed its wiring.

The table below gives release 1.4's targets and results in run
``signoff-1.4``.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Target
     - Bar
     - Result
   * - Locked limits and sign-off checks
     - ``--release`` passing on both configurations
     - 29 and 30 passed with ``--release`` at ``a169b6b``
   * - Cells added, removed, resized and moved
     - 0
     - 0, 0, 0 and 0
   * - Spare cells used
     - the first mapped patch's count, 20
     - 20 (18 gates, 2 flip-flops)
   * - Nets rerouted
     - at most 250
     - 34
   * - Clock nets whose wiring differs
     - 0
     - 0 (and 0 untouched nets)
   * - Layers that differ from release 1.3's GDS
     - metal and via layers only
     - M1 to M7 and V1 to V6
   * - LEF abstract
     - release 1.3's
     - no difference (``compare_lef.py``)
   * - Standard-cell power at TT, full load
     - at most 0.5% above 23.569 mW
     - 23.571 mW, +0.01% (``make check-power`` on the ECO's extraction, after the run)
   * - Idle and 25% load ratios
     - 15% and 40%
     - 9.99% and 37.38% (the same check)
   * - Throughput and latency on the patched bench
     - 4.00 cycles and 11 cycles
     - 4.00 and 11
   * - ECO wall time
     - at most 30 minutes
     - 8.5 minutes

5.3 Against release 1.3
-----------------------

The table below compares the two releases of run ``signoff-1.4``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup WNS func SS / TT / FF (ps)
     - +6.795 / +142.754 / +209.289
     - +6.879 / +142.508 / +209.245
   * - Hold WNS func and shift SS / TT / FF (ps)
     - +11.276 / +8.772 / +2.293
     - +11.276 / +8.772 / +2.293
   * - Port skew (ps)
     - 27.566
     - 27.560
   * - Wire length (um) / vias
     - 509,828.7 / 731,697
     - 510,126.7 / 732,152
   * - Power in sign-off, TT workload, cells and macros (mW)
     - 97.485
     - 97.486
   * - Worst path through a cut pin, setup at SS (ps)
     - +207.8
     - +182.1
   * - Worst hold into a status flip-flop at FF (ps)
     - ``-``
     - +30.5

5.4 Open at release
-------------------

The mask set is thirteen layers, since the scratch route may use every
layer up to M7. The power check inside the run read placement parasitics
for release 1.4 (22.131 mW) and is judged on the ECO's extraction instead
(``runs/signoff-1.4.rst``). The distance from a row site to a group with an
unused AND2 or OA21 is now 29.440 um, above the 15 um that the grid was
built for. The open items of release 1.3 in the README stand.
