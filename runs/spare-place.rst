Spare cells, first placements
=============================

The spare stage (``flow/spare_cells.tcl``) was first run on the folded RTL
of commit ``d4e80f6`` from an empty ``build/``, through placement, the clock
tree and global routing (``make place``, then ``make cts grt``), with the
stage and the chain script edited between attempts as described below. The
fixed outline gave 53.69% utilization of the L for the folded RTL
(``outline.tcl``).

Attempts
--------

The first attempt stopped in the stage. Timing-driven global placement had
buffered ``scan_en``, so the SE pins were on 351 leaf nets rather than one::

   Error: global_place.tcl, 78 spare_cells: the scan flip-flops' SE pins are
   not on one net: net8154 29 net8156 28 ...

Each spare flip-flop now takes the SE net of the scan flip-flop nearest to
it, and the stage checks that every such net reaches ``scan_en`` through
buffers only.

The second attempt placed 66 groups and 990 cells and ran through global
routing with no overflow (635,219 um of wire after 28 extra iterations). Its databases showed four faults:

- The 858 spare gates and tie cells had no supply. ``global_connect`` skips
  a dont_touch instance (``[WARNING ODB-0383] spare_g06_nor2_1 is marked do
  not touch and will be skipped in global connections``), and the stage had
  set dont_touch before the hook's ``global_connect``. The stage now
  connects their VDD and VSS pins itself (commit ``0ecc476``).
- Two spare flip-flops were upsized in placement repair
  (``spare_g23_sdfh_2`` to SDFHx2_ASAP7_75t_R, ``spare_g35_sdfh_2`` to
  SDFHx2_ASAP7_75t_L) and one more after global routing. The spare pairs had
  been stitched in the ungated branch's serpentine, whose bands cross the
  whole block, and the pairs at a band's end drove links of 25 to 55 um, for
  example ``spare_g35_sdfh_2/QN`` to a wire buffer 55 um away. The chains
  now take each pair between the two flip-flops nearest to it, never at a
  chain's tail (``scan_chains::insert_spares``).
- Two groups were split across the fourth macro of bank 0, their XNOR,
  OA21 and tie cells 12 um from the rest, because each cell took the
  nearest free site on its own. Each row of a group is now placed whole in
  one free stretch.
- The flip-flops were set FIRM as planned, but odb has no FIXED status for
  the gates (``ValueError Unknown placement status``). Gates and tie cells
  are LOCKED, which DEF writes as FIXED.

The third attempt, at commit ``0ecc476``, is the stage of the release. Its
figures below are from ``build/flow`` of that attempt and agree with the
first stages of run ``signoff-1.3``, which repeats them exactly.

Results
-------

The stage's report gives a grid of 17.928 um by 18.977 um with 66 groups of
15 cells and a worst distance from a row site to a group of 14.80 um
(every fifth site sampled), east of bank 0's fourth macro::

   spare_cells: ungated register clock clk, 308 flip-flops
   spare_cells: 351 scan enable nets
   spare_cells: grid 17.928 x 18.977 um, 66 points
   spare_cells: 66 groups, 990 cells; worst distance from a row site to a group 14.80 um at (71.47, 115.97)
   scan_chains: 12124 flip-flops in 136 branches
   scan_chains: 66 spare pairs joined, longest link to or from a pair 21.5 um
   scan_chains: 12256 flip-flops in 16 chains, lengths 766

The table below sets the third attempt beside release 1.1's base, as run
``signoff-1.2`` rebuilt it line for line as ``signoff-1.1b``. Placed timing is ``scripts/report_timing.tcl``
on ``3_place.odb`` with placement parasitics and ideal clocks, before hold
repair.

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
     - -
     - 0

The clock tree was built with the 132 spare flip-flops free of dont_touch
and stitched again after it without an error (finding S1): every sink,
spares included, moved onto the tree's leaf nets, and the restitch
reconnected every scan pin. Placement repair and the tree resized none of
the spare flip-flops in the third attempt.

Not checked here: detailed routing, extraction and sign-off, which run
``signoff-1.3`` covers.
