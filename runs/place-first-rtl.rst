First placement of the RTL
==========================

These runs took the RTL through synthesis, the L floorplan, the scan swap,
global placement with scan stitching, and detailed placement (``.ci/flow.sh``
to global placement, then ``make place``; 4 threads, 11.5 and 3.3 minutes).
They set the outline and show where timing stands before the clock tree. The
figures are those of the last run. An earlier run of the same flow on an
older RTL gave a die of 218.592 by 136.620 um and 134 ps of setup slack, on the
same worst path.

Outline
-------

``flow/outline.tcl`` sized the L from the synthesized netlist, with every
flip-flop counted as its SDFH twin:

.. code-block:: text

   outline: 12110 flip-flops counted as scan cells
   outline: cells 8612.3 um2, macros 2715.3 um2
   outline: die 219.456 x 137.160 um, L core 21053.5 um2, utilization 53.80%

The first size estimate was 200 by 125 um. The die is 219.456 by 137.160 um
(W = 1.6 H), the notch is the north-east quarter from (109.728, 68.580), and
the core margin is 2.16 um all round, the notch edges included. The height
steps by two rows (0.54 um), so 53.80% is the nearest to 54% on that grid.

Placement
---------

The picture below shows the placed design, supply nets hidden. Bank 0 sits on
the north edge of the north-west arm, bank 1 on the south edge of the
south-east arm, the two table macros in the south-west corner, each with its
pins facing its channel.

.. image:: img/place-first-rtl.png
   :width: 100%

The table below gives the figures of the placed database (3_place.odb).

================================= ==============================================
Item                              Value
================================= ==============================================
Standard cells (taps aside)       56,680 placed, 58,375 synthesized
Flip-flops                        12,110, all SDFH, 16 chains of 756 or 757
Utilization of the L              53.80% synthesized scan netlist,
                                  53.84% after floorplan repair, 53.68% placed
Threshold voltage share           RVT 67.6%, LVT 28.6%, SLVT 3.9%
Global placement                  final overflow 0.099, weighted congestion 1.15
Detailed placement                average displacement 0.2 um, largest 35.0 um
Global route probe (not kept)     0 overflow, M2 41%, M3 40%, M4 30% used
================================= ==============================================

The lanes spread along the south arm between the inner corner and bank 1:
the median of lane 0 lies at x = 108 um, that of lane 6 at x = 180 um, next to
the bank 1 column that holds its words. Ingress sits by the west pins, egress
by the notch edge, the group table logic by its macros.

Timing
------

Timing was read with ``scripts/report_timing.tcl`` on the functional SDC
(scan_en at 0, 5% derates, 10% on the macros, 35 ps setup uncertainty),
placement parasitics and ideal clocks, at both corners:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   wns min -10.67
   tns min -297.70
   setup violations: 0

The table below lists the worst setup path of each pair of units at SS.

======== ==================================== ===================================== ========================================================================================================
Slack ps Start                                End                                   Logic at the slow corner
======== ==================================== ===================================== ========================================================================================================
59.1     ``egr_ready`` (500 ps in)            ``egress.egr_data[144]``              6 stages: input buffer, NOR2, AO221 enable at fanout 16 (165 ps slew), buffers at fanout 31 and 17, AO21
207.8    ``ingress.sequence_step[1]``         ``ingress.row_beat[214]``             staging read select
209.1    ``lane[1].adder.stage_a_sum_larger`` ``lane[1].adder.stage_b_addend[3]``   stage A compare into the stage B operand select
221.1    ``ingress.read_half``                ``lane[4].adder.operand_element[17]`` element select and widening into the operand register
248.2    ``ingress.flit_short``               ``lane[3].adder.operand_element[17]`` element select and widening into the operand register
251.5    ``ingress.ing_credit``               ``ing_credit`` (555 ps out)           register to port
======== ==================================== ===================================== ========================================================================================================

Setup is met by 59 ps at SS, inside the target of -55 ps, and every other
pair of units has more than 200 ps. The worst path starts at the ``egr_ready``
port: with 500 ps of port delay, the ready signal feeds the load enable of
all 300 or so egress output registers in the same cycle, through an AO221 that
drives 16 loads and two buffer levels. Registering ready, or a skid stage in
``egress_packer`` so that ``egr_ready`` only steers a small select, would take
the port off the wide enable. It is also the path that the clock tree's skew
will move first. The hold misses are at FF with ideal clocks, before any hold
repair.

In the shift mode no path fails, but OpenSTA leaves registers behind a clock
gate whose SE is held at 1 untimed, so that figure covers only the ungated
registers.

Not run or not checked
----------------------

Clock tree, hold repair, routing and every sign-off check beyond ``--early``
(which passed: lock, placement taps, constrained, exceptions, sdc). The
crossing entries for ``rst_n`` are not yet judged. The macros have a typical
view only, so every figure on a macro path is an estimate.
