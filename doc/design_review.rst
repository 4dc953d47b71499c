=======================
Coloane-RED plan review
=======================

1 Plan review
=============

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case, and the specification now
carries its fix. The table below gives the findings R1 to R10. A run named
in the last column is planned until it has landed with a passing result.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Flit P of a slot issues in cycle 1 and its row 0 lands in the bank at
       the end of cycle 8. Flit Q of the same slot issues in cycle 7 and
       reads the bank at the end of cycle 7 and adds onto the stale sum.
       At distance 7 the read meets the write on one edge and returns X
     - High
     - Distances 4 to 7 take the sum from stage D, the write register or a
       two-entry history, distances from 8 use the bank, and a read on the
       edge of its row's write is suppressed (Coloane-RED specification, section 3.3)
     - ``test=forward``, pipeline model in Protocol models
     - Planned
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
     - Planned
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
     - Planned
   * - R4
     - A gate whose enable register clears in the first reset cycle stops
       the clock of its flip-flops, which keep their power-up values. Valid
       bits and ``egr_valid`` can leave reset set
     - High
     - The internal reset is ORed into each gate enable (Coloane-RED specification,
       section 7.1)
     - Gate-level runs, the four-state reset simulation, ``test=reset``
     - Planned
   * - R5
     - The sender pauses inside an FP32 flit, and the flit issues two
       cycles after its header. Row 2 is then taken from a staging entry
       that still holds an older flit
     - High
     - A flit issues only when all of its beats are staged, and a flit cut
       short by the next ``ing_first`` is rejected (Coloane-RED interface, section 6.3).
       Latency is counted from the last beat (Coloane-RED specification, section 3.1)
     - ``test=random`` (gaps inside flits), ``test=errors`` (cut-short
       flits)
     - Planned
   * - R6
     - A write of the expected count or a flush, decoded at ingress, acts
       before a first contribution that waits in staging. The group opens
       with the new count, unlike the arrival-order model
     - Medium
     - Configuration packets take an issue slot and act at their decision
       (Coloane-RED interface, sections 4.1 and 6.4)
     - ``test=config``
     - Planned
   * - R7
     - With the M9 straps as pins, the IR check feeds each strap along its
       length and leaves out the drop along M9. At 1.6 W/mm2 with bumps 50 um
       apart, M9 alone drops 2.7%
     - High
     - Feed points only where M9 straps pass under a bump (16 um pads, a
       40 um grid per rail, rails offset by half a pitch), and M8 and M9
       sized for it (Coloane-RED specification, section 9)
     - The sign-off IR run, with its feed points in the run record
     - Planned. The flow run comes later
   * - R8
     - Scan swapped in after placement adds about 0.073 um2 for each of
       about 9,000 flip-flops, or 3.5 points of utilization. Hold buffers at
       the 1,436 macro inputs add about 7,000 cells later
     - Medium
     - Scan swap right after the floorplan, the outline sized on scan
       cells, and hold-buffer room in the macro channels (Coloane-RED specification,
       sections 12.1 and 12.5)
     - The floorplan target script
     - Planned. The flow run comes later
   * - R9
     - A bank's eight macro clock pins load 200 fF, while the largest ICG is
       rated for 92 fF and gives 104 ps of slew at that load, against 60 ps
       at the registers
     - Medium
     - The bank gate drives one clock buffer for each macro (Coloane-RED specification,
       section 10)
     - The first clock-tree run (slew at macro clock pins), sign-off clock
       checks
     - Planned. The flow run comes later
   * - R10
     - Room in the result buffer is reserved at issue and freed about ten
       cycles later as beats leave. When every flit completes its group, a
       small buffer makes issue wait and the rate falls below one flit every
       four cycles
     - Medium
     - The buffer holds 12 beats in front of the egress output register, so
       issue never waits while ``egr_ready`` is high (Coloane-RED specification,
       section 12.3)
     - ``test=count1``
     - Planned

2 Later changes
===============

Later work changed the architecture in four places, and each change was
reviewed the same way. The table below gives the cases S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - One global expected-contributor register serves all groups. When
       jobs with groups of 8 and of 32 share a port, a group of 8 opened
       under a count of 32 never completes, and a group of 32 opened under a
       count of 8 completes with a partial sum
     - High
     - An expected-count table of eight registers selected by
       ``g[31:29]`` and copied into the entry at allocation (Coloane-RED interface,
       section 4.2)
     - ``test=config``, ``test=random``
     - Planned
   * - S2
     - With eight staging beats and a registered sender, the credit loop is
       9 cycles long. The sender gets 8 beats in 9 cycles, and FP32 traffic
       falls to 4.5 cycles a flit
     - High
     - 12 staging beats and 12 credits, with sender turnarounds of 1 to 3
       cycles supported (Coloane-RED specification, section 12.2)
     - ``test=workload`` (registered sender), ``test=random`` (turnarounds
       1 to 3)
     - Planned
   * - S3
     - An FP16 sum that rounds into the FP16 subnormal range is left
       subnormal, and an FP16 subnormal input widens to a normal FP32 value,
       so it was unclear whether it flushes
     - Medium
     - Subnormals are detected in the flit format before widening, in FP32
       after each add, and in the output format after rounding
       (Coloane-RED specification, section 5)
     - ``test=random`` (operands near the subnormal limits)
     - Planned
   * - S4
     - Sender behaviour while ``ing_link_up`` is low was undefined. A beat
       sent during reset could be taken and credited, or a credit owed
       before the reset could arrive after the rise, leaving the sender
       more credits than free staging beats
     - High
     - Sender rules, every beat ignored while ``ing_link_up`` is low, owed
       credits cancelled by reset, and stray beats dropped with their
       credit returned (Coloane-RED interface, sections 3 and 6.3)
     - ``test=reset``, ``test=errors`` (stray beats)
     - Planned
