Clock tree trims after the tree
===============================

This run repeated the clock tree step of ``cts-macro-clocks.rst`` with two
trims in ``flow/cts_post.tcl``, ahead of timing repair:

- A clock gate of a macro bank whose CLK pin has more than 50 ps of slew at
  the slow corner gets a BUFx12f halfway along its leaf wire. Only the gate of
  bank 0 qualified (68 ps).
- The tree builder's chain of delay buffers ahead of the ungated register
  tree loses its last buffer.

.. code-block:: text

   cts_post: bank_0.bank_gate.icg/CLK fed through a buffer at (56.31, 102.45)
   cts_post: delaybuf_28_core_clk taken out ahead of clkbuf_regs_0_core_clk
   [INFO RSZ-0032] Inserted 3857 hold buffers.
   worst slack max 2.00
   worst slack min -21.96

The table below compares the two runs. Arrivals come from the clock report
of the own checks (placement parasitics, midway between early and late),
slew from ``scripts/clock_slew.tcl``.

=================================== ============== ==============
Item                                Second run     This run
=================================== ============== ==============
Ingress registers minus mean, SS    +34.1 ps       +11.1 ps
Ingress registers minus mean, FF    +24.9 ps       +10.9 ps
Egress registers minus mean, SS     -14.0 ps       -13.5 ps
Egress registers minus mean, FF     -8.7 ps        -8.4 ps
Flip-flop skew, SS / FF             75.4 / 46.3 ps 75.4 / 46.3 ps
Clock pin slew max, TT              60.6 ps        36.6 ps
Clock pin slew max, SS              68.0 ps        50.9 ps
Hold buffers                        3,515          3,857
Setup WNS after repair              +3.6 ps        +2.0 ps
Hold WNS after repair               -34.4 ps       -22.0 ps
=================================== ============== ==============

Most hold buffers sit on the scan paths: every SI pin is one flip-flop away
from the one before it, and the 20 ps hold margin covers the 5% derates on
about 250 ps of insertion at the fast corner.

Macro clock pins
----------------

The table below gives each macro's clock pin slew and arrival at the typical
corner (TT, placement parasitics). The limit for clock pins is 60 ps.

=================================== =========== ============
Macro                               Slew (ps)   Arrival (ps)
=================================== =========== ============
``bank_0.macro[0]`` rclk, wclk      34.7, 34.8  244.4
``bank_0.macro[1]`` rclk, wclk      33.9, 34.0  243.5
``bank_0.macro[2]`` rclk, wclk      34.8, 34.8  241.6
``bank_0.macro[3]`` rclk, wclk      33.9, 34.0  241.6
``bank_1.macro[0]`` rclk, wclk      35.6, 35.7  298.2
``bank_1.macro[1]`` rclk, wclk      34.1, 34.2  296.9
``bank_1.macro[2]`` rclk, wclk      36.5, 36.6  297.7
``bank_1.macro[3]`` rclk, wclk      34.1, 34.2  297.3
``table_unit.bitmap_table`` r, w    35.9, 36.0  281.7
``table_unit.tag_table`` r, w       34.4, 34.5  281.4
=================================== =========== ============

At the same corner the flip-flops are clocked between 263.5 and 320.9 ps,
with at most 33.5 ps of slew, and the clock gates at most 24.0 ps. At the
slow corner the macro pins reach 50.9 ps.

The macros have a typical view only, so every macro figure is an estimate.
The remaining hold misses are left to repair at global route.
