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

Release 1.2 adds the ``RELEASE`` register (section 7) by an ECO on release
1.1's signed-off database. The ECO added 14 scan flip-flops and 380 other
cells (357 patch cells, 4 repair buffers and 19 buffers on new scan links),
and no cell of release 1.1 was removed, resized or moved. The figures of
this datasheet come from release 1.2's release run ``signoff-1.2``.

Run ``signoff-1.2`` was built from an empty ``build/`` at commit
``65b5604``. It builds and signs off release 1.1's database again, then
runs the ECO on it. The ECO's final database is
``build/flow/results/asap7/coloane_red/release/6_final.odb`` (SHA-256
``cb5f9c86``), and ``make views`` built the views from it into
``build/views/``. Sign-off gives SIGNOFF PASS on this database, and on it
again with ``--release`` and the locked limits compared (section 10).
Unless a table names another run, the figures of this datasheet come from
that database and those views.

2 Hand-off views
================

``make views`` builds the views below from the final database and reads
each one back with the tool that consumes it. A view that cannot be built
or read stops the target with a non-zero status. The target takes about
6 minutes when every view is built anew (340 s on the database above), one
tool session at a time on four threads. ``VIEWS_DB``, ``VIEWS_GDS`` and
``VIEWS_OUT`` select the database, its GDS and the output folder. The
database and GDS default to the ``release`` results folder, so a new
database there is taken as it is, and ``VIEWS_RESULTS`` set to the ``eco``
results folder gives release 1.1's views.

The table below lists the views with what the read-back found on the
database above.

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
     - Verilog without (60,940 instances) and with (141,137 instances)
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
8.2 ohm for V6 and V7, and 6.3 ohm for V8. The 72 drivers whose nets
nothing reads carry no parasitics. Of these, 44 are unused read-data
outputs of the two group-table macros (``table_unit``), and 28 are
inverters on ``ingress.port_group`` whose loads release 1.2's ECO moved to
its own nets.

The project's constraints source a helper that sets every port delay from
the register nearest the mean clock arrival. The hand-off SDC is those
constraints read in OpenROAD on the final database with the SPEF of all
three corners, and written again. No ``source`` and no helper command is
left, and the target fails if one is. Every port delay names the clock pin
of ``rounding.out_row[118]$_DFF_P_`` as its reference pin, the register
nearest the mean at SS, TT and FF at once. Sign-off picks one register for
each corner, so its figures can differ slightly from the hand-off SDC's. On
this database both give a setup WNS of +6.1 ps at SS and a hold WNS of
+2.7 ps at FF. The file states its units (ps, fF), and its driving cells
and loads are the block's assumptions about the top.

The kit's clock gates make the fall arc from CLK to GCLK conditional on
``(ENA) + (!ENA * SE)``. With the library files as shipped, OpenSTA passes
the clock through every gate while ``scan_en`` is free or held at 0, and
through none of them once ``scan_en`` is held at 1, when only the 308
ungated registers get a clock arrival. The hand-off SDC holds ``scan_en``
at 0 in ``func`` and leaves it free in ``shift``, so it times both modes
with the stock libraries. Every session of ``make views`` still reads the
kit's sequential libraries without that condition, and a top that holds
``scan_en`` at 1 in shift needs the same change.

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
abstract and the database.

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
``build/views/pins.rst``.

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

The supply pins are given in section 9.1.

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
own checks of run ``signoff-1.2``. The mean at TT comes from the hand-off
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
   * - All 12,124, mean
     - 363.5
     - 265.2
     - 211.7
   * - All 12,124, lowest to highest
     - 340.9 to 402.1
     - not measured
     - 195.0 to 244.4
   * - Ingress port registers (304), mean and spread
     - 354.5, 16.5
     - not measured
     - 217.7, 17.0
   * - Egress port registers (306), mean and spread
     - 376.5, 21.5
     - not measured
     - 220.9, 17.8
   * - Credit and link-up registers (2), mean and spread
     - 347.9, 6.8
     - not measured
     - 206.4, 12.7
   * - All port registers, lowest to highest
     - 344.5 to 386.1
     - not measured
     - 200.1 to 229.4
   * - Port registers, farthest from the mean (sign-off)
     - 22.6
     - 19.4
     - 17.7
   * - SRAM macro clock pins (20), mean
     - 313.5
     - not measured
     - 179.9

In shift every register counts as a port register, since ``scan_en``
reaches its SE pin, and the farthest lies 38.6 ps from the mean at SS in
sign-off. The top balances its clock tree against the mean of all
registers, since every budget counts from it. The Liberty models carry the insertion delay
as clock tree paths without derates, over both edges and all clock pins,
from 226.1 to 390.3 ps at SS, 170.4 to 299.8 ps at TT and 137.5 to 249.2 ps
at FF.

5.3 Hold at the ports
---------------------

By the budgets above, an input may change no earlier than the block's mean
clock arrival after the edge at ``clk`` (363.5 ps at SS, 265.2 ps at TT,
211.7 ps at FF), and the block's 8 ps hold uncertainty comes on top. Each
output likewise holds its value until at least that time, which sign-off
checks against the ``-min 0`` budget at every corner. The top must meet
these figures at the pins, net of its own clock skew to the block.

The Liberty models give what the registers need in fact. The table below
gives the setup and hold of each input group against the edge at ``clk``,
the worst over its bits and both edges, from the models of ``make views``.
Every hold lies below the mean arrival of its corner, by 52.9 ps at the
least (``scan_in`` at FF), so an input that keeps to the budget meets it.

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
     - -133.2
     - 188.2
     - -118.1
     - 155.6
     - -108.4
     - 138.5
   * - ``ing_first``
     - -145.1
     - 188.2
     - -125.7
     - 154.2
     - -113.3
     - 139.0
   * - ``ing_type``
     - -164.5
     - 206.2
     - -139.5
     - 168.7
     - -123.0
     - 149.4
   * - ``ing_format``
     - -158.7
     - 206.8
     - -134.7
     - 169.1
     - -119.2
     - 149.4
   * - ``ing_count``
     - -123.9
     - 199.1
     - -113.6
     - 163.5
     - -104.8
     - 146.3
   * - ``ing_source``
     - -124.2
     - 184.3
     - -114.2
     - 155.8
     - -105.9
     - 140.9
   * - ``ing_group``
     - -131.3
     - 205.0
     - -120.0
     - 168.5
     - -109.8
     - 148.5
   * - ``ing_data``
     - -90.1
     - 202.8
     - -93.3
     - 170.7
     - -92.1
     - 153.1
   * - ``egr_ready``
     - 161.2
     - 214.0
     - 129.0
     - 170.5
     - 110.3
     - 145.5
   * - ``scan_in``
     - -134.0
     - 270.1
     - -121.3
     - 196.7
     - -110.5
     - 158.8
   * - ``rst_n``
     - -250.1
     - none
     - -196.5
     - none
     - -165.3
     - none

Figures are in ps. The models hold only the late clock-to-output, so a hold
check at the top on an output of the model is optimistic, and the budget
above applies instead. The table below gives the late clock-to-output of
each output group with 5 fF, the worst over its bits, for the top's setup.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outputs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ing_credit``
     - 568.0
     - 412.1
     - 326.6
   * - ``ing_link_up``
     - 752.4
     - 539.4
     - 414.8
   * - ``egr_valid``
     - 576.2
     - 415.1
     - 324.7
   * - ``egr_first``, ``egr_last``
     - 648.1
     - 458.5
     - 349.7
   * - ``egr_kind``, ``egr_format``, ``egr_count``, ``egr_source``,
       ``egr_group``
     - 551.5
     - 398.9
     - 314.4
   * - ``egr_data``
     - 601.2
     - 427.8
     - 332.3
   * - ``egr_link_up``
     - 692.7
     - 492.7
     - 375.7
   * - ``scan_out``
     - 717.1
     - 525.7
     - 417.0

5.4 Model against the netlist
-----------------------------

``make views`` times one port path on the Liberty model at SS and in full
STA of the netlist with its SPEF, under the clock, uncertainty, case
analysis and 500 ps input delay of the hand-off SDC, counted from the edge
at ``clk`` in both. The table below gives the result.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Timing of ``egr_ready`` at SS
     - Setup slack (ps)
     - Endpoint
   * - Liberty model
     - 414.828
     - ``egr_ready`` of the block
   * - Netlist with SPEF
     - 414.828
     - ``egress.egr_data[73]$_DFFE_PP_/D``
   * - Difference
     - 0.000
     -
   * - Netlist with the hand-off SDC
     - 6.081
     - ``egress.egr_data[73]$_DFFE_PP_/D``

Under the hand-off SDC the input delay counts from the reference register,
whose clock arrives 393.3 ps after the edge with the late derate, and the
5% derates and the driving cell take the other 15.4 ps. This port is the
tightest input of the block at SS (section 10). The model carries no derate, so the
top's own derates must cover the block's paths too.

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

From release 1.2 a write of ``RELEASE`` (0x11) with a group ID in
``ing_data[31:0]`` discards that one group if it is open, and changes
nothing otherwise. It produces no egress beat, and a hit lowers
``OPEN_GROUPS`` by one. The rule of ``FLUSH`` applies to the released group:
no contribution of it may be staged or on its way (Coloane-RED interface,
section 4.3). Release 1.1 ignores the write.

8 Scan
======

Scan is full, with 16 chains whose ports sit on the south edge. The table
below gives the figures for the switch top's scan controller. The chain
lengths come from the project's scan shift simulation on the final database
(run ``signoff-1.2``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Scan flip-flops
     - 12,124, all in chains
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - One pair for each chain
   * - Chain length
     - 757 cells on chains 0, 8, 14 and 15, 758 on the other 12
   * - Data at ``scan_out``
     - Inverted on chains 0, 8, 14 and 15, as shifted in on the other 12
   * - Shift clock
     - 100 MHz on ``clk`` (10000 ps)
   * - Full load
     - 758 cycles, 7.58 us
   * - Port budgets in shift
     - 3000 ps in and out, from the mean clock arrival
   * - ``scan_en``
     - 1 in shift, 0 in function mode

Release 1.2's ECO added one scan flip-flop to each of 14 chains, all but
chains 14 and 15.

All clock gates are open while ``scan_en`` is high. Each scan flip-flop
(SDFH) drives the chain from its inverting output, so the data is inverted
on chains of odd length.

The shift mode times ``scan_en`` as an input with the shift budgets, to all
12,262 SE pins (12,124 scan flip-flops and 138 clock gates). In sign-off its
worst setup slack is +6372.9 ps at SS, to ``rounding.row_gate.icg/SE``, and
every hold check of the shift mode passes. On the hand-off views its worst
hold slack is +26.7 ps at SS and +12.4 ps at FF. ``scan_en`` may therefore
change while ``clk`` runs at the shift clock, within the 3000 ps budgets.
The function mode holds ``scan_en`` at 0, so no change of ``scan_en`` is
timed against the 1111 ps clock, and a capture at speed is outside what was
timed.

9 Power
=======

9.1 Supply pins and bumps
-------------------------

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

9.2 IR drop
-----------

The static IR drop is held within 3% per rail at TT (0.7 V), with the
workload's power of 97.2 mW, of which 75.0 mW is the macro estimate. The
table below gives sign-off's figures on the final database (run
``signoff-1.2``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst point
   * - VDD
     - 2.42%, 16.9 mV
     - 80%
     - ``bank_0.macro[0].ram.macro`` (6.34, 118.32)
   * - VSS
     - 1.64%, 11.5 mV
     - 55%
     - ``bank_1.macro[2].ram.macro`` (149.98, 18.72)

The drop in the bumps and in the top's via stack down to M9 adds to these,
so the switch top must hold its own part within its share of the chip's
budget. Coloane-RED specification, section 9, estimates the macros at
3.0 mW for each 128x64 macro and 1.5 mW for each 64x64 macro, 27 mW in all.

9.3 Power figures
-----------------

The power figures are given at TT from the routed design with the
testbench's activity, by the project's power check on the final database
with its SPEF (run ``signoff-1.2``). Idle is ``test=idle``, partial load
is ``test=load25`` (25% offered load with mixed formats) and full load is
``test=workload``. The limits apply to standard-cell power. The table below gives the figures.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Macros (estimate)
     - Total
     - Standard cells against full load
     - Limit
   * - Idle
     - 1.942 mW
     - 1.289 mW
     - 3.231 mW
     - 8.34%
     - 15% at most
   * - 25%, mixed formats
     - 8.437 mW
     - 18.214 mW
     - 26.651 mW
     - 36.24%
     - 40% at most
   * - Full
     - 23.280 mW
     - 49.753 mW
     - 73.033 mW
     - 100%
     -

10 Estimates and open items
===========================

The figures below rest on estimates and must be read as such:

- Macro timing. The fakeregfile macros have a typical view only, which
  stands in at SS and FF. The constraints derate it by 10% either way, but
  the Liberty models carry no derate.
- Macro power. It comes from the macros' typical Liberty, in the power
  figures and in the IR analysis alike.
- IR drop. It rests on the macro power and on the assumed bump origin of
  section 9.1.

Sign-off of run ``signoff-1.2`` passes every check. The tightest setup
path of the function mode at SS, +6.1 ps, runs from ``egr_ready`` into the
egress output registers (``egress.egr_data[73]$_DFFE_PP_/D``), as in
release 1.1, where it read +8.4 ps. Its input delay counts from the
register nearest the mean clock arrival, which the 14 new flip-flops move by
about 1 ps, and its kept net ``place5891`` is slower beside the nets that
the ECO rerouted (run record of the release 1.2 ECO trials). Five of
those paths went through OA211x2 cells of the R flavour, which the ECO's
threshold-voltage step swapped to SL on the extracted database; before it
``egress.egr_data[206]`` missed by 3.5 ps (run ``signoff-1.1``). Setup WNS
is +143.9 ps at TT and +221.2 ps at FF.

Release 1.2's ECO is not metal-only. The block has no spare cells, so its
new cells take base layers, and the masks below the first metal of release
1.1 do not survive. A metal-only change of this kind would need spare cells
placed with release 1.1, inputs tied, beside ingress, the group table and
the configuration registers: at least 14 scan flip-flops and about 360
gates of the kinds that the ECO's patch maps to. Its ``[frozen]`` sign-off
would then also keep ``base_layers``.

The open items below do not stop sign-off. They are weaknesses that the
block keeps:

- Hold margin. Hold WNS at FF is +2.7 ps in sign-off, on a scan link that
  release 1.2's ECO added from ``ingress.entry[0].release_flag`` to
  ``egress.entry[6].beat[133]$_DFF_P_/SI``, 50.8 um apart. The ECO buffers
  a new link whose hold reads less than 20 ps on placement estimates, and
  this one read more, so it has no buffer (run record of the release 1.2
  ECO trials). On release 1.1's part of the run, the flow repairs hold to
  a 6 ps margin after global routing and reached +6.0 ps. The extracted
  routed database read -0.7 ps, so extraction took 6.7 ps from this block,
  more than that margin. Release 1.1's ECO repairs hold on the extracted
  database to a 4 ps margin and reached +3.2 ps in its own timing, and
  sign-off read +4.0 ps on release 1.1. No margin beyond +2.7 ps is held
  for the top.
- Port hold buffers. The ports hold 1,416 of the 2,016 hold buffers (the
  others are 217 on scan inputs, 291 between registers and 92 at macro
  inputs). Release 1.2's ECO added 19 more on new scan links. All of them
  are BUFx2 cells. The input budgets count from the register nearest the
  mean clock arrival, and the balanced tree puts the ungated port registers
  at that mean.
- Macro layout. The fakeregfile macros have no layout in the GDS (section 2).
- DRC coverage. Sign-off's DRC deck runs on 62 of the die's 308 windows.
- Verification. Four mutant survivors (gate enables and an idle-lane write
  mask) remain, as listed in Coloane-RED specification, section 13.3. The
  bench observes the block at its ports only, so internal assertions cannot
  catch them. The bench does not resend kind-1 flits by itself, and retries
  are replayed as new flits in the stimulus.
