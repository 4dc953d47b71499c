=============================
Coloane-RED integration notes
=============================

1 Block
=======

Coloane-RED is delivered as one hard macro, ``coloane_red``, for each of the
32 ports of the switch. It is a flat block on ASAP7 with one clock at
900 MHz, an L-shaped outline and ten SRAM macros inside. The multicast
replicator of the same port is placed in the notch of the L, next to the
egress pins. The ports, link protocols and registers are specified in
Coloane-RED interface, and the design in Coloane-RED specification.

2 Hand-off views
================

``make handoff`` builds all views from the routed database into
``build/handoff/``, after the full flow has run. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - Routed layout with the standard cells and the SRAM macros merged
   * - LEF
     - Abstract with the bounding box as its size, the L as its overlap
       shape, the signal pins, the M9 supply straps as pins, and
       obstructions over the L only
   * - Liberty
     - Timing model of the block's ports at SS, TT and FF, from the routed
       design and its parasitics
   * - Netlist
     - Verilog of the routed design, with scan stitched and hold buffers in
       place
   * - SPEF
     - Extracted parasitics of the routed design
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes, as
       signed off

The SRAM macros have a typical view only and carry a 10% derate. The
Liberty timing of paths through a macro and all macro power figures are
estimates.

3 Outline and notch
===================

The bounding box is W by H with W = 1.6 H, and the north-east quarter is
removed for the replicator. The first estimate is 200 um by 125 um, and the
figure is fixed at RTL freeze from the first synthesis. The table below gives
the shape.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Bounding box
     - 219.456 um x 137.160 um (run ``place-first-rtl``)
   * - Notch
     - W/2 x H/2 at the north-east corner
   * - Inner corner
     - (W/2, H/2) from the south-west corner

The die is the bounding box, with a full placement and routing blockage over
the notch on all layers, unless all tools of the switch flow accept a
polygon. The block has no cell, wire or power strap over the notch, and the
switch top owns the notch entirely. The LEF declares the L as its overlap
shape, so that a placer that honours it lets the replicator overlap the
bounding box. Where a tool does not honour it, the top must place the
replicator in the notch by hand.

4 Pins
======

Pins sit on three edges only, as the table below gives. The full port list is
in Coloane-RED interface, section 1.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Edge
     - Layer
     - Connects to
   * - West
     - M4
     - Ingress link and credit return from the crossbar
   * - Notch, inner vertical edge
     - M4, M6
     - Egress link to the replicator, pin for pin across the edge
   * - South
     - M5
     - Clock, reset and scan from the switch top

Because the crossbar is across the die, the ingress inputs carry 500 ps and
the credit return 555 ps of the cycle outside the block. The egress outputs
carry 445 ps and ``egr_ready`` 500 ps, and the replicator must drive
``egr_ready`` from a flip-flop.

5 Supplies
==========

The block's supply pins are its M9 straps, VDD and VSS. They run north to
south and alternate between the rails at a 20 um pitch, so that each rail
has a strap every 40 um. The switch feeds the block from its bumps, each rail
on 16 um pads in a 40 um square grid with the rails offset by half a pitch.
The block is placed so that its straps lie on the bump columns, with a VDD
bump centre at (20 um, 20 um) from the block's south-west corner, modulo
40 um. Each bump over the L then feeds one strap of its rail.

The block's static IR drop is held within 3% per rail, judged with feed
points only under those bumps. The drop in the bumps and the top's via stack
down to M9 adds to it. The switch top must therefore hold its part of the
drop within its share of the chip's budget. The sign-off IR run assumes the bump position
above, and it must be run again if the top places the block at another
offset.

6 Link bring-up
===============

The links come up in the order below after power-up or after a reset of the
block:

1. With the clock running, ``rst_n`` is held low for at least 8 cycles.
2. ``rst_n`` is released. ``ing_link_up`` and ``egr_link_up`` rise together
   at the third or fourth clock edge.
3. The replicator may hold ``egr_ready`` low, and no egress beat appears
   until traffic arrives.
4. The sender loads 12 credits when ``ing_link_up`` rises and may send in the
   first cycle in which it is high, starting with an ``ing_first`` beat.
5. Before the first contribution of a job, the sender writes
   ``EXPECT_COUNT0`` to ``EXPECT_COUNT7`` for the job's group sizes. The
   writes travel in-band and act in arrival order, and no wait is needed
   before the contributions that follow.
6. Contributions follow. A read of any register returns on egress in order.
   A flit that leaves as kind 1 is sent again later by its source, whose
   other flits keep flowing meanwhile (Coloane-RED interface, section 3.2).

A write of ``FLUSH`` discards all open groups. It is meant for recovery and
may be sent only when no contribution of an open group is still on its way
(Coloane-RED interface, section 6.4).

7 Reset
=======

``rst_n`` is an asynchronous request, active low, and it is synchronized
inside the block. The block can be reset alone at any time. The sender and
the replicator follow the rules of Coloane-RED interface, sections 3.2 and
6.7, and they need no reset of their own. Everything in flight inside the
block is discarded, and the configuration registers return to their reset
values. The sender must write them again after a reset.

8 Clock
=======

``clk`` enters on the south edge below the inner corner of the L. The switch
top drives it at 1111 ps in function mode and at 10000 ps in scan shift. The
block's clock insertion delay, which the top needs to balance its tree, is
(to be filled from the first clock-tree run).

9 Scan
======

The block has 16 scan chains with their ports on the south edge. The table
below gives the ports and figures for the switch top's scan controller.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - ``scan_en``
     - 1 in shift, 0 in function mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - One pair for each chain
   * - Shift clock
     - 100 MHz on ``clk``
   * - Port budgets in shift
     - 3000 ps in and out
   * - Chain length
     - 756 or 757 cells (run ``place-first-rtl``)

All clock gates are open while ``scan_en`` is high.

10 Power figures
================

The power figures are delivered at TT from the routed design with the
testbench's activity. Idle is ``test=idle``, partial load is ``test=load25``
(25% offered load with mixed formats) and full load is ``test=workload``. The
limits apply to standard-cell power. The table below is filled from those
runs.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Macros (estimate)
     - Total
     - Standard cells against full load
     - Limit
   * - Idle
     - (to be filled)
     - (to be filled)
     - (to be filled)
     - (to be filled)
     - 15% at most
   * - 25%, mixed formats
     - (to be filled)
     - (to be filled)
     - (to be filled)
     - (to be filled)
     - 40% at most
   * - Full
     - (to be filled)
     - (to be filled)
     - (to be filled)
     - 100%
     -

For the IR analysis the macros are estimated at 3.0 mW for each 128x64 macro
and 1.5 mW for each 64x64 macro, 27 mW in all.
