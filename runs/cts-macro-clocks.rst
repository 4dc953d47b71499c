Clock tree with the macro clocks on the register tree
=====================================================

The first clock-tree runs (``make cts``, 8 threads) took ``3_place.odb``
through the tree, the macro clock buffers and the repair in
``flow/cts_post.tcl``. The tree is rooted at ``clk``, clock wires are
estimated on M5 and M6 (``flow/set_rc.tcl``), and the SRAM clock pins are
unhooked before the tree (``flow/cts_pre.tcl``) and hung back on their bank
gate through one buffer per macro afterwards. The tree builder then sees the
bank gates as sinks with nothing behind them:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 138 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 308 sinks.
   [WARNING CTS-0041] Net "table_unit.bitmap_table.clk" has 0 sinks. Skipping...
   [WARNING CTS-0041] Net "bank_1.bank_clock" has 0 sinks. Skipping...
   [WARNING CTS-0041] Net "bank_0.bank_clock" has 0 sinks. Skipping...
   [INFO CTS-0036]  inserted 35 delay buffers

Macros clocked late
-------------------

In the first run the bank gates stayed where placement had put them, as
ICGx1, each driving four BUFx6f buffers beside its macros. After the SDC was
read again on the tree, hold failed at 12,457 endpoints, worst at the write
data of the south-east bank:

.. code-block:: text

   worst slack max -171.78
   worst slack min -160.64
   lane[0].adder.write_sum[2]$_DFF_P_/CLK    334.32  (launch)
   bank_1.macro[0].ram.macro/wclk            545.41  (capture)
   bank_1.bank_gate.icg/GCLK                 slew 311.9 ps

The gate of bank 1 sat at x = 82 um, 30 to 100 um west of its macros, and the
ICGx1 drove that wire at 312 ps of slew. The macros were clocked 110 ps after
the mean flip-flop, so every macro input needed about 160 ps of hold delay.
The run was stopped during hold repair. The setup misses all end at clock
gate SE pins, on paths from ``scan_en``, which the flow's SDC leaves free and
sign-off holds constant in each mode.

``flow/cts_pre.tcl`` now moves each macro gate to the middle of its macros'
clock pins before the tree is built and sizes it to ICGx4, and the macro
buffers are BUFx12f. A trial of the tree step alone with the gate moved but
still ICGx1 left 266 ps of slew at its output, so the move alone was not
enough.

The table below gives the tree at the slow corner with placement parasitics,
before repair.

============================== =================== ===================
Item                           Gate as placed,     Gate moved, ICGx4,
                               ICGx1, BUFx6f       BUFx12f
============================== =================== ===================
Bank 1 gate output slew        311.9 ps            73.4 ps
Macro clock pin slew           87.3 ps             50.1 ps
Flip-flop clock arrival        343 to 424 ps       352 to 432 ps
Macro clock arrival            439 to 549 ps       320 to 408 ps
Worst hold slack               -160.6 ps           -71.1 ps
============================== =================== ===================

Second run
----------

With the moved gates the run completed (6 minutes). Repair inserted 3,515
hold buffers (7.4% of area) and ended at +3.6 ps setup and -34.4 ps hold,
both with placement parasitics. Two faults remained, found with
``scripts/clock_slew.tcl`` at the typical corner and the clock report of the
own checks:

.. code-block:: text

   clock_slew: gate    138 pins  slew max  60.6 ps (bank_0.bank_gate.icg/CLK)
   clock_slew: corner TT, 1 clock pins over 60.0 ps
   ingress         304 clock pins  min   282.7  mean   283.3  max   283.6
   all           12110 clock pins  min   222.9  mean   249.2  max   298.3

The gate of bank 0, moved to the north edge, ends a long leaf wire of the
gate tree, and its CLK pin broke the 60 ps limit. The ungated registers,
which include the 304 ingress port registers, were 34 ps later than the mean
at the slow corner and 25 ps at the fast one, so the ingress input hold paths
failed by 34 ps and repair could not mend them. The fix is in the record of
the next run (``cts-tree-trims.rst``).

Not checked here: clock slew and skew on extracted parasitics, which
sign-off measures.
