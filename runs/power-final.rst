Power ratios on the routed design
=================================

``make check-power`` ran ``scripts/power_ratio`` on ``6_final.odb`` with its
extracted SPEF. The routed netlist was simulated with the bench's
``test=workload``, ``test=idle`` and ``test=load25`` runs, and OpenSTA
reported standard-cell power at TT over each run's steady window from the
dumped activity (250,666 pins annotated).

.. code-block:: text

   RESULT power_cells_workload_mw 27.995 - PASS
   RESULT power_cells_idle_mw 2.074 - PASS
   RESULT power_cells_load25_mw 9.991 - PASS
   RESULT power_ratio_idle 7.41 15 PASS
   RESULT power_ratio_load25 35.69 40 PASS

The table below compares the clock-tree database with estimated wires and
the routed database.

=============== ================= =================
Figure          4_cts, estimated  6_final, SPEF
=============== ================= =================
Full load       25.794 mW         27.995 mW
Idle            1.828 mW, 7.09%   2.074 mW, 7.41%
25% load        9.160 mW, 35.51%  9.991 mW, 35.69%
=============== ================= =================

The partial-load ratio keeps 4.3 points to its limit. Most of the idle power
is the clock tree above the gates and the 308 ungated flip-flops (ingress
port registers, link-up and reset synchronizer). Macro power (49.8 mW at
full load) is left out of the ratios, as the specification asks, and rests on
the macros' typical-only Liberty. The simulation has no delays, so glitches
are not counted.
