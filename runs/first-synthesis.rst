First synthesis and lane count
==============================

The first synthesis of the complete RTL (``make synth``, Yosys with the flow's
slow-corner settings, LVT, RVT and SLVT allowed) sets the size. Its statistics
(``synth_stat.txt``) read:

.. code-block:: text

   58375 1.04E+04 cells
   12110 3.53E+03   DFFHQNx1_ASAP7_75t_L
     138   36.217   ICGx1_ASAP7_75t_R
       8  2.2E+03   fakeregfile_128x64
       2  458.648   fakeregfile_64x64
   Chip area for module '\coloane_red': 10389.622360

Of the 58,375 cells, 5,267 (9.0%) are SLVT at synthesis. Placement then
brought the count to 56,680 standard cells, 3.9% of them SLVT
(``runs/place-first-rtl.rst``).

Lane count
----------

The plan sized the block at about 48,000 cells with eight lanes, and the count
came out 22% higher, mostly from flip-flops (12,110 against about 9,000
planned: the 12-beat staging buffer, the 12-beat result buffer and the lanes'
history registers). ``LANES`` may be 4 to 8 by the requirements, but a flit
takes 32/``LANES`` cycles. Four lanes would remove about 9,700 cells (one
adder lane maps to about 2,400 cells) and come nearest 48,000, but a flit
would then take 8 cycles, twice the throughput target of one flit every four
cycles. Counts of 5 to 7 lanes do not divide the 32 elements of a flit into
whole rows. ``LANES`` therefore stays at 8, and the throughput figure is the
bench's 4.00 cycles per flit. The cell ceiling of the limits (96,000) holds.

The table below compares the size with the plan.

=================== ========= ==========
Item                Plan      Synthesis
=================== ========= ==========
Cells               48,000    58,375
Flip-flops          9,000     12,110
Clock gates         -         138
Macros              10        10
Lanes               8         8
=================== ========= ==========
