Scan swap after the floorplan
=============================

The first floorplan runs stopped in the POST_FLOORPLAN hook, which was to give
every DFFHQN flip-flop its SDFH scan twin with ``swapMaster``. The same call on
the RTL's synthesized netlist (``1_synth.odb``) repeats it:

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L _100103_
   swapMaster returned 0

``swapMaster`` only takes a master with the same pins, and SDFHx1 has SE and SI
beyond the D, CLK and QN of DFFHQNx1. The hook then went on with a NULL
instance and stopped the stage.

``flow/scan_swap.tcl`` now rebuilds each flip-flop under its own name: it keeps
the nets of D, CLK and QN, destroys the instance, creates the SDFH twin of the
same drive and threshold voltage, reconnects the three nets and ties SE to
``scan_en``. SI stays open until ``flow/scan_stitch.tcl`` builds the chains
after global placement. The hook fails the stage if any flip-flop or latch is
left without scan.

The table below gives the floorplan stage before and after the change.

========================= ================ ==========================
Item                      swapMaster       rebuild under the same name
========================= ================ ==========================
Floorplan stage           stops            completes
Flip-flops swapped        0                12,110
Flip-flops left plain     all              0
========================= ================ ==========================

Functional equivalence of the swapped netlist holds because SDFH with SE at 0
is DFFHQN (``next_state`` of SDFH reduces to ``!D``). It is proved only by the
sign-off equivalence check, which has not run yet.
