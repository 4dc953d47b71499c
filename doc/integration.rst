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

Release 1.3 made the ``RELEASE`` register (0x11, section 7) part of the
RTL and placed 66 groups of spare cells (section 9). Release 1.4 adds the
``RELEASE_STATUS`` register (0x12, Coloane-RED specification, section 4.4)
on release 1.3's layout as a change of the metal and via layers only. Its
logic is made of 20 of the spare cells, and every cell of release 1.3 keeps
its master and its place. The figures of this datasheet come from release
1.4's release run ``signoff-1.4``.

Run ``signoff-1.4`` was built from an empty ``build/`` at commit
``5950674`` by ``make signoff SIGNOFF_ARGS=--record``. It rebuilds release
1.3 to GDS with its sign-off ECO and signs it off, applies release 1.4's ECO
to release 1.3's final database, signs off the result with
``signoff/coloane_red_status.toml``, runs the own checks on both databases
and builds the views of both. Release 1.3's final database is
``build/flow/results/asap7/coloane_red/eco/6_final.odb``, whose DEF and
netlist are identical to those of run ``signoff-1.3``. Release 1.4's final
database is ``build/flow/results/asap7/coloane_red/status/6_final.odb``
(SHA-256 ``54789efe``). ``make views`` built release 1.4's views into
``build/views/`` and release 1.3's into ``build/views_1_3/``. Sign-off gives
SIGNOFF PASS on both databases (section 11). Unless a table names another
database or run, the figures of this datasheet come from release 1.4's
database and views.

2 Hand-off views
================

``make views`` builds the views below from the final database and reads
each one back with the tool that consumes it. A view that cannot be built
or read stops the target with a non-zero status. The target takes about
6 minutes when every view is built anew (235 s on release 1.4's database),
one tool session at a time on four threads. ``VIEWS_DB``, ``VIEWS_GDS``
and ``VIEWS_OUT`` select the database, its GDS and the output folder. The
database and GDS default to the final database of the sign-off ECO in the
``eco`` results folder, and ``VIEWS_RESULTS`` selects another results
folder. Release 1.4's views are built from the ``status`` results folder.

The table below lists the views with what the read-back found on release
1.4's database (run ``signoff-1.4``).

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
8.2 ohm for V6 and V7, and 6.3 ohm for V8. The 818 drivers whose nets
nothing reads carry no parasitics. Of these, 774 are the open outputs of
the unused spare gates (section 9), and 44 are unused read-data outputs of
the two group-table macros (``table_unit``). Release 1.3 had 836, before
18 spare gates were put to use.

The project's constraints source a helper that sets every port delay from
the register nearest the mean clock arrival. The hand-off SDC is those
constraints read in OpenROAD on the final database with the SPEF of all
three corners, and written again. No ``source`` and no helper command is
left, and the target fails if one is. Every port delay names the clock pin
of ``ingress.slot[1].beat[79]$_DFF_P_`` as its reference pin, the register
nearest the mean at SS, TT and FF at once. Sign-off picks one register for
each corner, so its figures can differ slightly from the hand-off SDC's. On
release 1.4's database sign-off gives a setup WNS of +6.9 ps at SS and
the hand-off SDC +6.7 ps, and both give a hold WNS of +2.3 ps at FF. The
file states its units (ps, fF), and its driving cells and loads are the
block's assumptions about the top.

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

The views of release 1.4 differ from those of release 1.3 as the table
below gives, by the comparisons of run ``signoff-1.4``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Against release 1.3
   * - GDS
     - M1 to M7 and V1 to V6 differ, 13 layers. Every other layer is
       identical, the pin and label layers included (``compare_gds.py``,
       XOR of the flat top cell)
   * - LEF
     - Identical: header, class, size, the 652 pins with their port shapes
       and the 60 obstruction shapes on 15 layers (``compare_lef.py``, no
       difference)
   * - Netlist
     - The same 61,384 instances (140,507 with the physical cells), with 18
       spare gates and 2 spare flip-flops connected and 34 nets touched
   * - SPEF
     - Extracted again. Only the 34 touched nets have new wiring, and no
       clock net differs
   * - SDC
     - The same commands and values, with the same reference pin
   * - Liberty
     - Every value within 0.7 ps of release 1.3's, and the worst of each
       port group within 0.2 ps (section 5.3)

The mask set of release 1.4 is therefore the 13 masks of M1, V1, M2, V2,
M3, V3, M4, V4, M5, V5, M6, V6 and M7. No base layer changes, so V0 and
every layer below it keep release 1.3's masks, and so do V7, M8, V8 and M9.
The comparison was made against release 1.3 as rebuilt in the same run,
whose DEF is identical to that of run ``signoff-1.3``.

3 Outline and notch
===================

The bounding box is W by H with W = 1.6 H, and the north-east quarter is
removed for the replicator. The table below gives the shape, from the
abstract and the database of release 1.4 (run ``signoff-1.4``), which are
release 1.3's.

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
``build/views/pins.rst`` (run ``signoff-1.4``). Every pin is that of
release 1.3.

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
from the project's clock report on release 1.3's final database with its
SPEF, in the own checks of run ``signoff-1.4``. The ECO leaves the wiring of
every clock net as it was (section 2). On release 1.4's database the
hand-off SDC session of ``make views`` finds the same mean at every corner,
and the table takes its TT figure from there. The distance of the farthest
port register from the mean comes from sign-off's clock check of release
1.4. The run's clock report on release 1.4's database read parasitics
estimated from placement, because the ECO's results hold no SPEF, so its
figures are not used here.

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
(run ``signoff-1.4``).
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
     - -178.0
     - 231.7
     - -141.2
     - 176.9
     - -119.2
     - 147.5
   * - ``ing_first``
     - -175.2
     - 224.3
     - -139.6
     - 169.7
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
     - -159.4
     - none

Figures are in ps. The models hold only the late clock-to-output, so a hold
check at the top on an output of the model is optimistic, and the budget
above applies instead. The table below gives the late clock-to-output of
each output group with 5 fF, the worst over its bits, for the top's setup
(run ``signoff-1.4``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outputs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ing_credit``
     - 535.7
     - 387.9
     - 307.9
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
at ``clk`` in both. The table below gives the result (run ``signoff-1.4``).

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

The internal reset asserts at the second or third clock edge after ``rst_n``
falls. ``ing_link_up``, ``egr_link_up``, ``ing_credit`` and ``egr_valid`` are
registers and are 0 from the next edge. While the internal reset is asserted,
ingress beats are ignored, everything in flight inside the block is
discarded, and the configuration registers return to their reset values, so
the sender must write them again after a reset. SRAM contents are not
cleared, because the valid bits that guard them are flip-flops.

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
lengths come from the project's scan shift simulation on release 1.4's
final database (run ``signoff-1.4``).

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
scan flip-flop. Two of them hold the bits of ``RELEASE_STATUS`` in release
1.4 and keep their places in the chains.

All clock gates are open while ``scan_en`` is high. Each scan flip-flop
(SDFH) drives the chain from its inverting output, so the data is inverted
on chains of odd length.

The shift mode times ``scan_en`` as an input with the shift budgets, to all
12,394 SE pins (12,256 scan flip-flops and 138 clock gates). In sign-off its
worst setup slack is +6365.1 ps at SS, to
``lane[7].adder.stage_a_sum_larger$_DFF_P_/SE``, and every hold check of
the shift mode passes (run ``signoff-1.4``). On release 1.3's hand-off
views its worst hold slack is +32.4 ps at SS and +17.6 ps at FF (run
``signoff-1.3``), and the ECO left the wiring of ``scan_en`` and of every
SE pin as it was. ``scan_en`` may therefore change while
``clk`` runs at the shift clock, within the 3000 ps budgets. The function
mode holds ``scan_en`` at 0, so no change of ``scan_en`` is timed against
the 1111 ps clock, and a capture at speed is outside what was timed.

9 Spare cells
=============

The block holds 990 spare cells in 66 groups, so that a later fix can be
made as a change of the metal and via layers only. The flow places them
after global placement, and they keep their places through the rest of the
flow. Coloane-RED specification gives their rules in section 8.4 and
derives their grid in section 12.7. Release 1.4 is the first such fix, and
section 9.4 gives the spares that it uses.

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
example ``spare_g17_nand2_1``. Every input of an unused spare gate is tied
low by the tie cell of its group, on the net ``spare_gNN_tielo``, and every
output of an unused gate is left open. The gates and tie cells are fixed in
place and marked dont_touch, so that no repair step of the flow resizes,
moves or removes them.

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
table below gives the worst site in run ``signoff-1.4``. The spare check
(Coloane-RED specification, section 13.2) is one of the own checks, and
the run applied it to release 1.3's and release 1.4's final databases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measured by
     - Worst distance
     - Worst site (um)
   * - Spare stage of the flow, every fifth site
     - 14.80 um
     - (71.47, 115.97)
   * - Spare check on both final databases, all 1,215,442 sites
     - 14.89 um
     - (71.36, 115.97)

The worst site lies just east of the fourth macro of bank 0. On both
databases the spare check finds all 990 spares at the places, masters and
orientations of the spare stage, and every group holds the cells of
section 9.1. On release 1.3's database every spare has the ties and
connections of section 9.1. On release 1.4's database so do all but the 20
spares of section 9.4, which carry exactly the connections of the ECO's
list.

9.3 What the top sees
---------------------

The spare cells add no port and no pin. They lie inside the outline of
section 3, and the abstract does not show them.

Release 1.4 adds no port, pin, clock or mode. It connects spare cells on
the metal and via layers and keeps every cell with its master, place and
orientation. Its LEF abstract and every pin are those of release 1.3, as
``compare_lef.py`` finds no difference between the two abstracts (section
2), so the outline, the signal pins of section 4 and the supply pins of
section 10.1 stay as they were in releases 1.2 and 1.3. Sign-off's frozen
check of release 1.4 likewise finds release 1.3's ports, pins, pin order,
outline, base layers and clock tree kept. The top's floorplan and its pin
access therefore stay as they are. The netlist, the SPEF, the Liberty models
and the GDS change with the wiring, and the top must read those of release
1.4 again. The new masks are those of M1 to M7 and V1 to V6 (section 2).

9.4 Spares used and left
------------------------

Release 1.4 uses 20 spares of the groups ``spare_g02``, ``spare_g03`` and
``spare_g15``, 18 gates and the flip-flops ``spare_g03_sdfh_1`` and
``spare_g15_sdfh_1``, which hold the two status bits. The used spares keep
their places and dont_touch. The other 970 stay as section 9.1 gives them.

A later change finds the spares below. The table gives, for each kind, the
spares used and left and the worst distance from a row site of the L to a
group that still holds an unused cell of that kind, from the spare check on
release 1.4's database (run ``signoff-1.4``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 14 16 22

   * - Kind
     - Used (groups)
     - Left
     - Groups with one unused
     - Worst distance
     - Worst site (um)
   * - Scan flip-flop
     - 2 (g03, g15)
     - 130
     - 66
     - 14.886 um
     - (71.361, 115.965)
   * - NAND2
     - 5 (g02, g03, g15)
     - 127
     - 64
     - 20.266 um
     - (64.935, 2.295)
   * - NOR2
     - 3 (g02, g15)
     - 129
     - 65
     - 21.956 um
     - (45.117, 2.295)
   * - XNOR2
     - 0
     - 66
     - 66
     - 14.886 um
     - (71.361, 115.965)
   * - Inverter
     - 3 (g03, g15)
     - 129
     - 65
     - 17.946 um
     - (64.935, 31.455)
   * - Buffer
     - 0
     - 66
     - 66
     - 14.886 um
     - (71.361, 115.965)
   * - AND2
     - 3 (g02, g03, g15)
     - 63
     - 63
     - 29.440 um
     - (54.945, 2.295)
   * - OR2
     - 2 (g02, g15)
     - 64
     - 64
     - 21.956 um
     - (45.117, 2.295)
   * - AO22
     - 0
     - 66
     - 66
     - 14.886 um
     - (71.361, 115.965)
   * - OA21
     - 2 (g02, g03)
     - 64
     - 64
     - 29.440 um
     - (54.945, 2.295)
   * - Tie low
     - 0
     - 66
     - 66
     - 14.886 um
     - (71.361, 115.965)
   * - All
     - 20
     - 970
     -
     -
     -

Kinds that every group still holds keep the 14.886 um of section 9.2. Where
a group has used up a kind, the sites around it are served by the next
group, so the worst sites of NAND2, NOR2, AND2, OR2 and OA21 lie on the
south edge near ``spare_g02`` and ``spare_g03``, and that of the inverter
beside ``spare_g15``. For AND2 and OA21 the distance, 29.440 um, is about
twice the 15 um on which the spare path estimate of Coloane-RED
specification, section 12.7 rests, so a later change there must time its
paths with the longer wires.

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
table below gives sign-off's figures on release 1.4's final database (run
``signoff-1.4``), which equal release 1.3's.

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
testbench's activity, by the project's power check on release 1.4's final
database with the ECO's extraction (``build/release_1_4/eco/status.spef``).
The check inside run ``signoff-1.4`` read parasitics estimated from
placement for release 1.4, because the ECO's results hold no SPEF, so it
was run again on the same database after the run. Idle is ``test=idle``,
partial load is ``test=load25`` (25% offered load with mixed formats) and
full load is ``test=workload``. The limits apply to standard-cell power.
The table below gives the figures.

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
     - 23.571 mW
     - 49.753 mW
     - 73.324 mW
     - 100%
     -

Release 1.3's database gives the same idle and 25% figures and 23.569 mW at
full load in the run's own power check. Sign-off puts the full load of
cells and macros at 97.486 mW for release 1.4 and 97.485 mW for release 1.3.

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

Sign-off of run ``signoff-1.4`` passes every check on release 1.4's
database (28 passed) and on release 1.3's (27 passed). On release 1.4 the
tightest setup path of the function mode at SS, +6.9 ps, runs from
``egr_ready`` into the egress output registers
(``egress.egr_data[25]$_DFFE_PP_/D``), as on release 1.3 (+6.8 ps). Its
input delay counts from the register nearest the mean clock arrival. Setup
WNS is +142.5 ps at TT and +209.2 ps at FF. Release 1.3's sign-off ECO,
rebuilt in the run, found no endpoint below the 5 ps margin of its
threshold-voltage step and swapped no cell.

The paths of release 1.4's new logic keep a wide margin. Through every new
or cut pin the setup slack at SS is at least +182.1 ps and the hold slack at
FF at least +30.5 ps, in both modes (ECO report, ``7_status_eco.rpt``).
The tightest entries of that report are paths that the ECO loaded, +60.4 ps
of setup at SS on the internal reset net and +18.3 ps of hold at FF on the
scan link out of ``spare_g03_sdfh_1``.

Release 1.3 was built anew on every layer, so its masks below the first
metal replaced those of release 1.2. Release 1.4 keeps them and changes only
the 13 masks of section 2.

The open items below do not stop sign-off. They are weaknesses that the
block keeps:

- Hold margin. Hold WNS at FF is +2.3 ps in sign-off, on the scan link
  from the spare flip-flop ``spare_g62_sdfh_2`` to
  ``egress.entry[6].beat[231]$_DFF_P_/SI``. The flow repairs hold to a
  6 ps margin after global routing and reached +6.0 ps. Release 1.3's
  sign-off ECO, whose session holds both corners at once, read -2.6 ps on
  the extracted routed database. It repairs hold on the extracted database
  to a 4 ps margin and added 22 hold buffers. Its own timing of the rerouted
  database then read -3.9 ps at 8 SI pins of scan links, most of them in
  the ingress (the worst at ``ingress.queue_write[0]$_SDFFE_PP0P_/SI``).
  Timed again after the run at FF alone, on the same database and SPEF, it
  reads +2.3 ps with no violation, as sign-off and the read-back of the
  hand-off views do, one corner a session. Release 1.4's ECO times one
  corner a session and finds no negative slack, and sign-off gives +2.3 ps
  at FF on the same path. No margin beyond +2.3 ps is held for the top.
- Port hold buffers. The ports hold 1,396 of the 2,125 hold buffers (the
  others are 367 on scan inputs, 271 between registers and 91 at macro
  inputs). All of them are BUFx2 cells. The input budgets count from the
  register nearest the mean clock arrival, and the balanced tree puts the
  ungated port registers at that mean.
- Macro layout. The fakeregfile macros have no layout in the GDS (section 2).
- DRC coverage. Sign-off's DRC deck runs on 62 of the die's 308 windows.
- Verification. Four mutant survivors (gate enables and an idle-lane write
  mask) remain in sign-off's mutation check of run ``signoff-1.4``, on
  release 1.3's sources and on release 1.4's patched copy alike, as listed
  in Coloane-RED specification, section 13.3. The bench observes the
  block at its ports only, so internal assertions cannot catch them. The
  bench does not resend kind-1 flits by itself, and retries are replayed
  as new flits in the stimulus.
