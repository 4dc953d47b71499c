=============================
Coloane-RED integration notes
=============================

1 Block
=======

Coloane-RED is delivered as one hard macro, ``coloane_red``, for each of the
32 ports of the switch. It is a flat block on ASAP7 with one clock at
900 MHz, an L-shaped outline and ten SRAM macros inside (eight
``fakeregfile_128x64`` and two ``fakeregfile_64x64``). The multicast
replicator of the same port is placed in the notch of the L, next to the
egress pins. The ports, link protocols and registers are specified in
Coloane-RED interface, and the design in Coloane-RED specification.

Release 1.3 is a new base for the block. The ``RELEASE`` register (0x11,
section 7) is part of the RTL, and the flow places 66 groups of spare cells
(section 9), so that release 1.4 can be a functional change of the metal
layers only. The figures of this datasheet come from release 1.3's release
run ``signoff-1.3``.

Run ``signoff-1.3`` was built from an empty ``build/`` at commit
``0ecc476`` by ``make signoff SIGNOFF_ARGS=--record``. It runs every stage
to GDS and the sign-off ECO, sign-off, the own checks and ``make views``.
The final database is
``build/flow/results/asap7/coloane_red/eco/6_final.odb`` (SHA-256
``7fadb4ba``), and ``make views`` built the views from it into
``build/views/``. Sign-off gives SIGNOFF PASS on this database
(section 11), and every own check of the run passes. Unless a table names
another run, the figures of this datasheet come from that database and
those views.

2 Hand-off views
================

``make views`` builds the views below from the final database and reads
each one back with the tool that consumes it. A view that cannot be built
or read stops the target with a non-zero status. The target takes about
6 minutes when every view is built anew (292 s on the database above), one
tool session at a time on four threads. ``VIEWS_DB``, ``VIEWS_GDS`` and
``VIEWS_OUT`` select the database, its GDS and the output folder. The
database and GDS default to the final database of the sign-off ECO in the
``eco`` results folder, and ``VIEWS_RESULTS`` selects another results
folder.

The table below lists the views with what the read-back found on the
database above (run ``signoff-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 10 24 34 32

   * - View
     - Files
     - Content
     - Read back
   * - GDS
     - ``coloane_red.gds``
     - The flow's stream of the final database, standard cells merged
     - KLayout: one top cell, the die as its box, the two macro masters
       empty, no shape inside the notch
   * - LEF
     - ``coloane_red.lef``
     - Abstract from ``write_abstract_lef`` (sections 3 and 4)
     - OpenROAD against the database: class BLOCK, size, 652 pins with
       the database's shapes, obstructions on M1 to M9
   * - Liberty
     - ``coloane_red_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the function mode from ``write_timing_model``, one
       corner a session
     - OpenSTA: linked in a top that holds the block alone, 650 port bits,
       323 setup, 322 hold and 325 clock-to-output arcs, clock tree paths
   * - Netlist
     - ``coloane_red.v``, ``coloane_red_physical.v``
     - Verilog without (61,384 instances) and with (140,507 instances)
       the fillers, decaps and taps
     - OpenSTA for the first, OpenROAD with the kit's LEF for the second,
       instances and ports against the database
   * - SPEF
     - ``coloane_red_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenRCX extraction of the final database
     - OpenSTA against ``coloane_red.v``: every loaded net annotated
   * - SDC
     - ``coloane_red_func.sdc``, ``coloane_red_shift.sdc``
     - Constraints of both modes with every value expanded
     - OpenSTA against ``coloane_red.v``: all commands read back (1,964
       of ``func`` at SS and FF, 1,963 of ``shift`` at TT)

The kit has no layout for the fakeregfile macros, so ``fakeregfile_128x64``
(8 instances) and ``fakeregfile_64x64`` (2 instances) are empty cells in the
GDS. The top must merge the layout of these two masters before DRC, LVS and
tape-out. The stream also holds the die boundary on layer 235/0 and the
notch's placement blockage as one box on layer 31/0, which the kit's layer
map does not name. The top can delete that box.

The kit's extraction rules hold one process model, so the three SPEF files
are one extraction under three names, and RC does not change with the
corner. Only the cell libraries differ between corners. The technology LEF
gives the cut layers no resistance, so the extraction takes the kit's
per-cut figures instead: 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5,
8.2 ohm for V6 and V7, and 6.3 ohm for V8. The 836 drivers whose nets
nothing reads carry no parasitics. Of these, 792 are the open outputs of
the spare gates (section 9), and 44 are unused read-data outputs of the two
group-table macros (``table_unit``).

The project's constraints source a helper that sets every port delay from
the register nearest the mean clock arrival. The hand-off SDC is those
constraints read in OpenROAD on the final database with the SPEF of all
three corners, and written again. No ``source`` and no helper command is
left, and the target fails if one is. Every port delay names the clock pin
of ``ingress.slot[1].beat[79]$_DFF_P_`` as its reference pin, the register
nearest the mean at SS, TT and FF at once. Sign-off picks one register for
each corner, so its figures can differ slightly from the hand-off SDC's. On
this database sign-off gives a setup WNS of +6.8 ps at SS and the hand-off
SDC +6.7 ps, and both give a hold WNS of +2.3 ps at FF. The file states its
units (ps, fF), and its driving cells and loads are the block's assumptions
about the top.

The kit's clock gates make the fall arc from CLK to GCLK conditional on
``(ENA) + (!ENA * SE)``. With the library files as shipped, OpenSTA passes
the clock through every gate while ``scan_en`` is free or held at 0, and
through none of them once ``scan_en`` is held at 1, when only the 440
ungated registers get a clock arrival (308 of the design and the 132 spare
flip-flops). The hand-off SDC holds ``scan_en`` at 0 in ``func`` and leaves
it free in ``shift``, so it times both modes with the stock libraries.
Every session of ``make views`` still reads the kit's sequential libraries
without that condition, and a top that holds ``scan_en`` at 1 in shift
needs the same change.

The Liberty models are written from ``coloane_red.v``, the SPEF of the
corner and the ``func`` hand-off SDC less its ``set_driving_cell`` lines,
because the model writer would count the clock port's driving cell into
every arc. Each input has scalar setup and hold checks against ``clk``,
each output a clock-to-output table over its load, and ``clk`` carries
minimum and maximum clock tree paths. The models hold late delays only,
carry no derate, no power and no supply pins, and must be timed with a
propagated clock. The macros have a typical view only, which stands in at
every corner.

3 Outline and notch
===================

The bounding box is W by H with W = 1.6 H, and the north-east quarter is
removed for the replicator. The table below gives the shape, from the
abstract and the database of run ``signoff-1.3``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Bounding box
     - 219.456 um x 137.160 um, 30,100.6 um2
   * - Notch
     - 109.728 um x 68.580 um, from (109.728, 68.580) to the north-east
       corner
   * - L
     - 22,575.4 um2

The abstract's size is the bounding box. ``write_abstract_lef`` writes no
overlap shape and no polygon, and it obstructs every occupied layer over the
whole bounding box: M1 to M7, and the implant layers. On M8 and M9 the
abstract keeps the exact grid shapes that ``write_abstract_lef`` writes
without bloat, so that the top can route between the straps. On M8 these
are the straps, and on M9 the 1 um ends of the straps that stop at the
notch, beyond their pins (26 and 21 rectangles with the notch). The block's
own notch obstructions on M1 to M9 are written too.

The abstract therefore offers the notch on no layer, and a top flow that
reads it as it is will neither place nor route there. The layout itself has
nothing in the notch, where the GDS read-back finds only the boundary and
the blockage box. To use the notch, the top must place the replicator
there by hand, accept the overlap with the block's bounding box, and take
the notch rectangle out of the block's obstructions in its own copy of the
abstract.

4 Pins
======

The signal pins sit on three edges, as the table below gives. Each pin is
0.192 um deep from its edge, as wide as its layer's default wire and on a
routing track. Positions are pin centres in um from the south-west corner,
y on the west and notch edges and x on the south edge. On the notch edge
the egress pins alternate between M4 and M6. The table is written by
``scripts/views/check_lef.tcl`` from the abstract and the database, as
``build/views/pins.rst`` (run ``signoff-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 12 15 15

   * - Port
     - Direction
     - Edge
     - Layer
     - Bit 0 (um)
     - Last bit (um)
   * - ``ing_valid``
     - input
     - West
     - M4
     - 32.268
     -
   * - ``ing_first``
     - input
     - West
     - M4
     - 32.508
     -
   * - ``ing_type[1:0]``
     - input
     - West
     - M4
     - 32.700
     - 32.940
   * - ``ing_format[1:0]``
     - input
     - West
     - M4
     - 33.132
     - 33.372
   * - ``ing_count[5:0]``
     - input
     - West
     - M4
     - 33.564
     - 34.668
   * - ``ing_source[4:0]``
     - input
     - West
     - M4
     - 34.908
     - 35.772
   * - ``ing_group[31:0]``
     - input
     - West
     - M4
     - 36.012
     - 42.780
   * - ``ing_data[255:0]``
     - input
     - West
     - M4
     - 43.020
     - 98.844
   * - ``ing_credit``
     - output
     - West
     - M4
     - 99.084
     -
   * - ``ing_link_up``
     - output
     - West
     - M4
     - 99.276
     -
   * - ``egr_link_up``
     - output
     - Notch, inner vertical edge
     - M4
     - 70.668
     -
   * - ``egr_valid``
     - output
     - Notch, inner vertical edge
     - M6
     - 70.864
     -
   * - ``egr_ready``
     - input
     - Notch, inner vertical edge
     - M4
     - 71.100
     -
   * - ``egr_first``
     - output
     - Notch, inner vertical edge
     - M6
     - 71.312
     -
   * - ``egr_last``
     - output
     - Notch, inner vertical edge
     - M4
     - 71.532
     -
   * - ``egr_kind[1:0]``
     - output
     - Notch, inner vertical edge
     - M4, M6
     - 71.760
     - 71.964
   * - ``egr_format[1:0]``
     - output
     - Notch, inner vertical edge
     - M4, M6
     - 72.144
     - 72.348
   * - ``egr_count[5:0]``
     - output
     - Notch, inner vertical edge
     - M4, M6
     - 72.592
     - 73.644
   * - ``egr_source[4:0]``
     - output
     - Notch, inner vertical edge
     - M4, M6
     - 73.808
     - 74.640
   * - ``egr_group[31:0]``
     - output
     - Notch, inner vertical edge
     - M4, M6
     - 74.892
     - 81.360
   * - ``egr_data[255:0]``
     - output
     - Notch, inner vertical edge
     - M4, M6
     - 81.564
     - 135.056
   * - ``scan_in[15:0]``
     - input
     - South
     - M5
     - 86.028
     - 94.572
   * - ``rst_n``
     - input
     - South
     - M5
     - 95.148
     -
   * - ``clk``
     - input
     - South
     - M5
     - 95.724
     -
   * - ``scan_en``
     - input
     - South
     - M5
     - 96.300
     -
   * - ``scan_out[15:0]``
     - output
     - South
     - M5
     - 96.876
     - 105.420

The supply pins are given in section 10.1.

5 Port timing
=============

5.1 Budgets
-----------

``clk`` runs at 1111 ps in function mode and at 10000 ps in scan shift, with
35 ps of setup and 8 ps of hold uncertainty in both. Every input is timed
as driven by a BUFx4_ASAP7_75t_R, and every output drives 5 fF. The table
below gives the external delays of each mode, as the constraints of the two
modes set them and the sign-off limits bound them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - ``func`` max (ps)
     - ``func`` min (ps)
     - ``shift`` max (ps)
     - ``shift`` min (ps)
   * - Ingress inputs ``ing_valid``, ``ing_first``, ``ing_data``,
       ``ing_group``, ``ing_source``, ``ing_format``, ``ing_count``,
       ``ing_type``
     - 500 in
     - 0 in
     - 3000 in
     - 0 in
   * - ``egr_ready``
     - 500 in
     - 0 in
     - 3000 in
     - 0 in
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 500 in
     - 0 in
     - 3000 in
     - 0 in
   * - ``ing_credit``
     - 555 out
     - 0 out
     - 3000 out
     - 0 out
   * - ``ing_link_up``
     - 445 out
     - 0 out
     - 3000 out
     - 0 out
   * - Egress outputs ``egr_valid``, ``egr_first``, ``egr_last``,
       ``egr_data``, ``egr_group``, ``egr_source``, ``egr_format``,
       ``egr_count``, ``egr_kind``, ``egr_link_up``
     - 445 out
     - 0 out
     - 3000 out
     - 0 out
   * - ``scan_out``
     - 445 out
     - 0 out
     - 3000 out
     - 0 out

Every budget counts from the mean clock arrival at the block's registers,
not from the edge at ``clk``. An input delay of 500 ps means that the data
reaches the pin 500 ps after the clock reaches the registers on average. In
the hand-off SDC this is the reference pin of every port delay.

``rst_n`` is asynchronous. Its wire is bounded to one period (1111 ps, and
10000 ps in shift) without clock latency, and it has no hold check.
``scan_en`` is held at 0 by case analysis in ``func``, so its input delay
there times no path. In ``shift`` it is timed like the other inputs, to
the SE pins of every scan flip-flop and clock gate (section 8).

5.2 Clock insertion delay
-------------------------

``clk`` enters on the south edge below the inner corner of the L. The clock
tree is built of BUFx12f buffers alone and carries no dummy loads. The table
below gives the clock arrival at the registers from the edge at ``clk``,
each arrival midway between the early and the late path. SS and FF come
from the project's clock report on the final database with its SPEF, in the
own checks of run ``signoff-1.3``. The mean at TT comes from the hand-off
SDC session of ``make views`` on the same database, and the distance of the
farthest port register from the mean from sign-off's clock check of that
run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - All 12,256, mean
     - 338.1
     - 247.5
     - 198.1
   * - All 12,256, lowest to highest
     - 315.2 to 365.7
     - not measured
     - 181.2 to 222.8
   * - Ingress port registers (304), mean and spread
     - 342.8, 32.0
     - not measured
     - 210.9, 33.3
   * - Egress port registers (306), mean and spread
     - 337.4, 16.3
     - not measured
     - 196.4, 13.3
   * - Credit and link-up registers (2), mean and spread
     - 325.9, 13.7
     - not measured
     - 190.4, 9.5
   * - All port registers, lowest to highest
     - 318.1 to 350.1
     - not measured
     - 185.7 to 219.1
   * - Port registers, farthest from the mean (sign-off)
     - 20.0
     - 17.7
     - 20.9
   * - SRAM macro clock pins (20), mean
     - 303.7
     - not measured
     - 176.3

In shift every register counts as a port register, since ``scan_en``
reaches its SE pin, and the farthest lies 27.6 ps from the mean at SS in
sign-off. The top balances its clock tree against the mean of all
registers, since every budget counts from it. The Liberty models carry the
insertion delay as clock tree paths without derates, over both edges and
all clock pins, from 240.9 to 351.8 ps at SS, 183.3 to 272.2 ps at TT and
149.2 to 227.9 ps at FF.

5.3 Hold at the ports
---------------------

By the budgets above, an input may change no earlier than the block's mean
clock arrival after the edge at ``clk`` (338.1 ps at SS, 247.5 ps at TT,
198.1 ps at FF), and the block's 8 ps hold uncertainty comes on top. Each
output likewise holds its value until at least that time, which sign-off
checks against the ``-min 0`` budget at every corner. The top must meet
these figures at the pins, net of its own clock skew to the block.

The Liberty models give what the registers need in fact. The table below
gives the setup and hold of each input group against the edge at ``clk``,
the worst over its bits and both edges, from the models of ``make views``
(run ``signoff-1.3``).
Every hold lies below the mean arrival of its corner, by 43.2 ps at the
least (``egr_ready`` at FF), so an input that keeps to the budget meets it.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Inputs
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - ``ing_valid``
     - -178.1
     - 231.7
     - -141.2
     - 177.0
     - -119.2
     - 147.5
   * - ``ing_first``
     - -175.2
     - 224.3
     - -139.7
     - 169.8
     - -118.3
     - 143.1
   * - ``ing_type``
     - -118.6
     - 170.1
     - -114.7
     - 149.5
     - -109.0
     - 138.2
   * - ``ing_format``
     - -119.9
     - 174.2
     - -116.6
     - 151.4
     - -111.4
     - 141.3
   * - ``ing_count``
     - -120.3
     - 179.9
     - -116.7
     - 155.8
     - -111.0
     - 143.2
   * - ``ing_source``
     - -119.6
     - 179.1
     - -116.1
     - 155.4
     - -110.6
     - 143.1
   * - ``ing_group``
     - -100.0
     - 183.1
     - -102.0
     - 158.1
     - -100.0
     - 145.5
   * - ``ing_data``
     - -90.2
     - 197.6
     - -94.6
     - 165.4
     - -95.1
     - 147.5
   * - ``egr_ready``
     - 160.8
     - 242.8
     - 133.9
     - 186.6
     - 127.3
     - 154.9
   * - ``scan_in``
     - -2.6
     - 251.6
     - -28.8
     - 185.3
     - -42.1
     - 151.9
   * - ``rst_n``
     - -247.0
     - none
     - -191.6
     - none
     - -159.3
     - none

Figures are in ps. The models hold only the late clock-to-output, so a hold
check at the top on an output of the model is optimistic, and the budget
above applies instead. The table below gives the late clock-to-output of
each output group with 5 fF, the worst over its bits, for the top's setup
(run ``signoff-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outputs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ing_credit``
     - 535.5
     - 387.8
     - 307.8
   * - ``ing_link_up``
     - 755.6
     - 535.1
     - 405.6
   * - ``egr_valid``
     - 580.7
     - 416.9
     - 325.1
   * - ``egr_first``, ``egr_last``
     - 508.0
     - 364.2
     - 284.2
   * - ``egr_kind``, ``egr_format``, ``egr_count``, ``egr_source``,
       ``egr_group``
     - 532.3
     - 379.5
     - 295.1
   * - ``egr_data``
     - 600.2
     - 418.1
     - 320.7
   * - ``egr_link_up``
     - 684.0
     - 479.0
     - 359.7
   * - ``scan_out``
     - 699.2
     - 506.3
     - 397.6

5.4 Model against the netlist
-----------------------------

``make views`` times one port path on the Liberty model at SS and in full
STA of the netlist with its SPEF, under the clock, uncertainty, case
analysis and 500 ps input delay of the hand-off SDC, counted from the edge
at ``clk`` in both. The table below gives the result (run ``signoff-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Timing of ``egr_ready`` at SS
     - Setup slack (ps)
     - Endpoint
   * - Liberty model
     - 415.230
     - ``egr_ready`` of the block
   * - Netlist with SPEF
     - 415.230
     - ``egress.egr_data[26]$_DFFE_PP_/D``
   * - Difference
     - 0.000
     -
   * - Netlist with the hand-off SDC
     - 6.728
     - ``egress.egr_data[25]$_DFFE_PP_/D``

Under the hand-off SDC the input delay counts from the reference register,
whose clock arrives 367.5 ps after the edge with the late derate. The 5%
derates, the driving cells of ``egr_ready`` and ``clk`` and the move to the
neighbouring endpoint ``egress.egr_data[25]`` take the other 41.0 ps. This
port is the tightest input of the block at SS (section 11). The model
carries no derate, so the top's own derates must cover the block's paths
too.

6 Reset
=======

``rst_n`` is an asynchronous request, active low, and it is synchronized
inside the block by two flip-flops. It must be held low for at least 8
cycles of a running clock (Coloane-RED specification, section 6.3), and it
may be asserted at any time. Its release is not timed against ``clk``. The
sender and the replicator follow the rules of Coloane-RED interface,
sections 3.2 and 6.7, and they need no reset of their own.

While the internal reset is asserted, ``ing_link_up``, ``egr_link_up``,
``ing_credit`` and ``egr_valid`` are 0 and ingress beats are ignored.
Everything in flight inside the block is discarded, and the configuration
registers return to their reset values, so the sender must write them again
after a reset. SRAM contents are not cleared, because the valid bits that
guard them are flip-flops.

7 Link bring-up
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
   other flits keep flowing meanwhile.

The sender keeps to the credit rules below (Coloane-RED interface, sections
3.1 and 3.2):

- it sends a beat only when it holds a credit, and spends one credit a beat,
- the block returns one ``ing_credit`` pulse for each beat it accepts, at
  most one a cycle, so a pulse may come several cycles after its beat,
- a pulse in cycle ``t`` may be used from cycle ``t + 1`` to ``t + 3``, the
  supported sender turnaround,
- when ``ing_link_up`` falls the sender stops, clears its credits and
  abandons a partial flit, and both sides count from 12 again after the
  rise,
- beats sent while ``ing_link_up`` is low are ignored and return no credit.

On egress a beat moves at a rising edge at which ``egr_valid`` and
``egr_ready`` are both high. ``egr_valid`` never depends on ``egr_ready``
through logic, and the replicator must drive ``egr_ready`` from a
flip-flop.

A write of ``FLUSH`` discards all open groups. It is meant for recovery and
may be sent only when no contribution of an open group is still on its way
(Coloane-RED interface, section 6.4).

A write of ``RELEASE`` (0x11) with a group ID in ``ing_data[31:0]``
discards that one group if it is open, and changes nothing otherwise. It
produces no egress beat, and a hit lowers ``OPEN_GROUPS`` by one. The rule
of ``FLUSH`` applies to the released group. No contribution of it may be
staged or on its way (Coloane-RED interface, section 4.3).

8 Scan
======

Scan is full, with 16 chains whose ports sit on the south edge. The table
below gives the figures for the switch top's scan controller. The chain
lengths come from the project's scan shift simulation on the final database
(run ``signoff-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Scan flip-flops
     - 12,256, all in chains, the 132 spare flip-flops included
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - One pair for each chain
   * - Chain length
     - 766 cells on each of the 16 chains
   * - Data at ``scan_out``
     - As shifted in, on every chain
   * - Shift clock
     - 100 MHz on ``clk`` (10000 ps)
   * - Full load
     - 766 cycles, 7.66 us
   * - Port budgets in shift
     - 3000 ps in and out, from the mean clock arrival
   * - ``scan_en``
     - 1 in shift, 0 in function mode

The 132 spare flip-flops of section 9 are in the chains like every other
scan flip-flop.

All clock gates are open while ``scan_en`` is high. Each scan flip-flop
(SDFH) drives the chain from its inverting output, so the data is inverted
on chains of odd length.

The shift mode times ``scan_en`` as an input with the shift budgets, to all
12,394 SE pins (12,256 scan flip-flops and 138 clock gates). In sign-off its
worst setup slack is +6365.1 ps at SS, to
``lane[7].adder.stage_a_sum_larger$_DFF_P_/SE``, and every hold check of
the shift mode passes. On the hand-off views its worst hold slack is
+32.4 ps at SS and +17.6 ps at FF. ``scan_en`` may therefore change while
``clk`` runs at the shift clock, within the 3000 ps budgets. The function
mode holds ``scan_en`` at 0, so no change of ``scan_en`` is timed against
the 1111 ps clock, and a capture at speed is outside what was timed.

9 Spare cells
=============

The block holds 990 spare cells in 66 groups, so that a later fix can be
made as a change of the metal and via layers only. The flow places them
after global placement, and they keep their places through the rest of the
flow. Coloane-RED specification gives their rules in section 8.4 and
derives their grid in section 12.7.

9.1 Cells
---------

Every group holds the same cells. The table below gives them for one group
and for the block.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Kind
     - Master
     - In a group
     - In the block
   * - Scan flip-flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - 132
   * - NAND2
     - NAND2x2_ASAP7_75t_SL
     - 2
     - 132
   * - NOR2
     - NOR2x2_ASAP7_75t_SL
     - 2
     - 132
   * - XNOR2
     - XNOR2x2_ASAP7_75t_SL
     - 1
     - 66
   * - Inverter
     - INVx2_ASAP7_75t_SL
     - 2
     - 132
   * - Buffer
     - BUFx4_ASAP7_75t_SL
     - 1
     - 66
   * - AND2
     - AND2x2_ASAP7_75t_SL
     - 1
     - 66
   * - OR2
     - OR2x2_ASAP7_75t_SL
     - 1
     - 66
   * - AO22
     - AO22x2_ASAP7_75t_SL
     - 1
     - 66
   * - OA21
     - OA21x2_ASAP7_75t_SL
     - 1
     - 66
   * - Tie low
     - TIELOx1_ASAP7_75t_SL
     - 1
     - 66
   * - All
     -
     - 15
     - 990

A spare is named ``spare_gNN_<kind>_<n>`` after its group and kind, for
example ``spare_g17_nand2_1``. Every input of a spare gate is tied low by
the tie cell of its group, on the net ``spare_gNN_tielo``, and every gate
output is left open. The gates and tie cells are fixed in place and marked
dont_touch, so that no repair step of the flow resizes, moves or removes
them.

The spare flip-flops are clocked from the ungated register clock, which
reaches its registers through no clock gate, so that a later fix can give a
new register bit any enable through a spare AO22. Each has its SE pin on
``scan_en`` and its D pin tied low, and each is stitched into the scan
chains between the two flip-flops of a chain nearest to it, never at the
end of a chain. The chains therefore hold 766 cells each (section 8),
against 757 and 758 in release 1.2 (run ``signoff-1.2``).

9.2 Placement
-------------

The groups stand on a regular grid over the core's bounding box, with 12 by
7 grid cells of 17.928 um by 18.977 um and a group at the centre of each
cell. The 18 grid points inside the notch have no group, so 66 of the 84
points hold one. A group whose point falls on a macro or its halo stands at
the nearest free sites. The flip-flops of a group sit in the row of its
grid point, the NAND, NOR and XNOR gates in the row above and the other
cells in the row below.

Every row site of the L lies within 15 um of the centre of a group. The
table below gives the worst site in run ``signoff-1.3``. The spare check
(Coloane-RED specification, section 13.2) is not among the own checks at
commit ``0ecc476``, and it was run on the final database of the run after
the run had ended.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measured by
     - Worst distance
     - Worst site (um)
   * - Spare stage of the flow, every fifth site
     - 14.80 um
     - (71.47, 115.97)
   * - Spare check on the final database, all 1,215,442 sites
     - 14.89 um
     - (71.36, 115.97)

The worst site lies just east of the fourth macro of bank 0. On the final
database the spare check finds all 990 spares at the places, masters and
orientations of the spare stage, with the ties and connections of
section 9.1.

9.3 What the top sees
---------------------

The spare cells add no port and no pin. They lie inside the outline of
section 3, and the abstract does not show them. The outline, the signal
pins of section 4 and the supply pins of section 10.1 are those of
release 1.2 (run ``signoff-1.2``), as a comparison of the two abstracts
shows.

A later metal-only change, release 1.4, is made by connecting spare cells
on the metal and via layers. It keeps every cell and its place, the LEF
abstract, and every pin and its place. The top's floorplan and its pin
access therefore stay as they are for release 1.4. The netlist, the SPEF,
the Liberty models and the GDS change with the wiring, and the top must
read those of release 1.4 again.

10 Power
========

10.1 Supply pins and bumps
--------------------------

The block's supply pins are its M9 straps, 20 for VDD and 20 for VSS. They
run north to south, 1.6 um wide, on a 10.8 um pitch for each rail, with
each VSS strap 5.4 um west of a VDD strap. Ten straps of each rail span the
west half from y = 2.151 um to 135.009 um, and the ten over the south-east
arm stop at the notch, at y = 67.580 um. Strap centres lie at
x = 9.56 + 10.8 k um for VDD and x = 4.16 + 10.8 k um for VSS, k = 0 to 19.

The switch feeds the block from its bumps, each rail on 16 um pads in a
40 um square grid with the rails offset by half a pitch. The IR analysis
assumes VDD pad centres at (20 + 40 i, 20 + 40 j) um and VSS pad centres at
(40 i, 40 j) um from the block's south-west corner, and feeds each rail only
where one of its straps passes under one of its pads, at points 4 um apart
on the strap's centre line. The table below lists the feed points, which
are the power sources of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Rail
     - Points
     - Strap centres fed (x, um)
   * - VDD
     - 93
     - 20.36, 52.76, 63.56, 95.96, 106.76, 139.16, 171.56, 182.36, 214.76
   * - VSS
     - 77
     - 4.16, 36.56, 47.36, 79.76, 112.16, 122.96, 155.36, 166.16, 198.56

The top must place the block so that a VDD pad centre falls at (20 um,
20 um) from its south-west corner, modulo 40 um. At another offset the IR
analysis must be run again with feed points under the real pads.

10.2 IR drop
------------

The static IR drop is held within 3% per rail at TT (0.7 V), with the
workload's power of 97.5 mW, of which 75.0 mW is the macro estimate. The
table below gives sign-off's figures on the final database (run
``signoff-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst point
   * - VDD
     - 2.42%, 16.9 mV
     - 81%
     - ``bank_0.macro[0].ram.macro`` (6.34, 118.32)
   * - VSS
     - 1.64%, 11.5 mV
     - 55%
     - ``bank_1.macro[2].ram.macro`` (149.98, 18.72)

The drop in the bumps and in the top's via stack down to M9 adds to these,
so the switch top must hold its own part within its share of the chip's
budget. Coloane-RED specification, section 9, estimates the macros at
3.0 mW for each 128x64 macro and 1.5 mW for each 64x64 macro, 27 mW in all.

10.3 Power figures
------------------

The power figures are given at TT from the routed design with the
testbench's activity, by the project's power check on the final database
with its SPEF (run ``signoff-1.3``). Idle is ``test=idle``, partial load
is ``test=load25`` (25% offered load with mixed formats) and full load is
``test=workload``. The limits apply to standard-cell power. The table
below gives the figures.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Macros (estimate)
     - Total
     - Standard cells against full load
     - Limit
   * - Idle
     - 2.355 mW
     - 1.289 mW
     - 3.644 mW
     - 9.99%
     - 15% at most
   * - 25%, mixed formats
     - 8.811 mW
     - 18.214 mW
     - 27.025 mW
     - 37.38%
     - 40% at most
   * - Full
     - 23.569 mW
     - 49.753 mW
     - 73.322 mW
     - 100%
     -

11 Estimates and open items
===========================

The figures below rest on estimates and must be read as such:

- Macro timing. The fakeregfile macros have a typical view only, which
  stands in at SS and FF. The constraints derate it by 10% either way, but
  the Liberty models carry no derate.
- Macro power. It comes from the macros' typical Liberty, in the power
  figures and in the IR analysis alike.
- IR drop. It rests on the macro power and on the assumed bump origin of
  section 10.1.

Sign-off of run ``signoff-1.3`` passes every check. The tightest setup
path of the function mode at SS, +6.8 ps, runs from ``egr_ready`` into the
egress output registers (``egress.egr_data[25]$_DFFE_PP_/D``). Its input
delay counts from the register nearest the mean clock arrival. The sign-off
ECO's threshold-voltage step found no endpoint below its 5 ps margin and
swapped no cell. Setup WNS is +142.8 ps at TT and +209.3 ps at FF.

Release 1.3 is built anew on every layer, so its masks below the first
metal replace those of release 1.2. A later fix is meant to be made on the
spare cells of section 9 and to keep these masks.

The open items below do not stop sign-off. They are weaknesses that the
block keeps:

- Hold margin. Hold WNS at FF is +2.3 ps in sign-off, on the scan link
  from the spare flip-flop ``spare_g62_sdfh_2`` to
  ``egress.entry[6].beat[231]$_DFF_P_/SI``. The flow repairs hold to a
  6 ps margin after global routing and reached +6.0 ps. The ECO's session,
  which holds both corners at once, read -2.6 ps on the extracted routed
  database. The sign-off ECO repairs hold on the extracted database to a
  4 ps margin and added 22 hold buffers. Its own timing of the rerouted
  database then read -3.9 ps at 8 SI pins of scan links, most of them in
  the ingress (the worst at ``ingress.queue_write[0]$_SDFFE_PP0P_/SI``).
  Timed again after the run at FF alone, on the same database and SPEF, it
  reads +2.3 ps with no violation, as sign-off and the read-back of the
  hand-off views do, one corner a session. No margin beyond +2.3 ps is held
  for the top.
- Port hold buffers. The ports hold 1,396 of the 2,125 hold buffers (the
  others are 367 on scan inputs, 271 between registers and 91 at macro
  inputs). All of them are BUFx2 cells. The input budgets count from the
  register nearest the mean clock arrival, and the balanced tree puts the
  ungated port registers at that mean.
- Macro layout. The fakeregfile macros have no layout in the GDS (section 2).
- DRC coverage. Sign-off's DRC deck runs on 62 of the die's 308 windows.
- Verification. Four mutant survivors (gate enables and an idle-lane write
  mask) remain in sign-off's mutation check of run ``signoff-1.3``, as
  listed in Coloane-RED specification, section 13.3. The bench observes the
  block at its ports only, so internal assertions cannot catch them. The
  bench does not resend kind-1 flits by itself, and retries are replayed
  as new flits in the stimulus.
