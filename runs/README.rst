Runs
====

The table below lists the runs that decided something, in the order they
were made. Setup figures are at the slow corner and hold at the fast corner,
each with the parasitics of the stage reached: placement estimates up to the
clock tree, global routes at global routing, extracted parasitics from
detailed routing on. Area is the design area of standard cells and macros as
the flow reports it.

========================= ============ ========== ========== =========== ========== ====== ============ ===================================================
Run                       Stage        WNS (ps)   TNS (ps)   Hold (ps)   Overflow   DRC    Area (um2)   Description
========================= ============ ========== ========== =========== ========== ====== ============ ===================================================
``first-synthesis``       synthesis    -          -          -           -          -      10,390       58,375 cells, 12,110 flip-flops, LANES = 8
``place-first-rtl``       placement    +59.1      0          -10.7       0 (probe)  -      11,402       First placement of the RTL, ideal clock
``cts-macro-clocks``      clock tree   -171.8     -3,179     -160.6      -          -      -            Macro gates as placed, ICGx1; stopped in hold repair
``cts-macro-clocks``      clock tree   +3.6       0          -34.4       -          -      -            Gates moved to their macros, ICGx4, BUFx12f
``cts-tree-trims``        clock tree   +2.0       0          -22.0       -          -      13,097       Bank 0 gate split, one delay buffer out
``grt-first``             global route +0.6       0          +10.2       0          -      14,009       Global routing and repair, 25,005 hold buffers
``route-first``           detail route -          -          -           -          1      14,009       M2 to M7, one M4 marker at the notch edge
``signoff-first``         sign-off     +9.9       0          +10.1       -          0      14,009       Full sign-off run, SIGNOFF FAIL on crossings, routing, electrical
``eco-closure``           sign-off ECO +9.7       0          +9.9        -          0      14,013       scan_en tree rerouted, scan_out buffers; 10 slew pins left
``cts-branch-balance``    clock tree   +2.9       0          -7.8        -          -      12,177       Branches balanced, chains by branch, 2,055 hold buffers
``signoff-clean``         sign-off     -22.5      -169       +0.2        0          0      12,363       Clean make signoff, database before the ECO; 2,283 hold buffers
``signoff-clean``         sign-off ECO +8.3       0          +1.9        -          16,627 -            SIGNOFF FAIL on gatesim, GDS wires (DRC, LVS), one M4 marker
``signoff-eco2``          sign-off ECO +5.1       0          +4.3        -          0      12,367       SIGNOFF PASS; DEF before extraction, M5 kept off the notch edge
``power-breakdown``       clock tree   +5.7       0          +4.5        -          -      -            Power of 1.0 by group; tree trials on its placement
``release-1.1-first``     sign-off ECO +8.9       0          +4.5        -          0      11,939       SIGNOFF FAIL on routing, slew, port buffer, crossings
``signoff-1.1``           sign-off ECO -3.5       -3.5       +4.0        -          0      11,982       One clean run at 8dfd220; SIGNOFF FAIL on one setup endpoint
``eco-vt-trial``          sign-off ECO +8.4       0          +4.0        -          0      11,982       Vt step on signoff-1.1's ECO result; five OA211x2 to SL
``signoff-1.1b``          sign-off ECO +8.4       0          +4.0        -          0      11,982       One clean run at 1758113 with the Vt step; SIGNOFF PASS, release 1.1
``release-eco-trials`` 1  release ECO  -180.6     -383       -3.8        -          0      -            RELEASE patch on signoff-1.1b; equivalence fails on 14 registers
``release-eco-trials`` 2  release ECO  -37.1      -          +2.9        -          0      -            Slot selected after the hash; flow's extraction, no sign-off
``release-eco-trials`` 4  release ECO  +4.6       0          +4.0        -          0      -            SIGNOFF FAIL on goals (403 cells added) and record
``release-eco-trials`` 5  release ECO  +5.6       0          +3.3        -          0      -            Every check but record passes; 387 cells, 3,386 nets rerouted
``signoff-1.2``           release ECO  +6.1       0          +2.7        -          0      -            One clean run at 65b5604; SIGNOFF PASS on both configurations, release 1.2
``function-1.3``          RTL          -          -          -           -          -      -            Folded RELEASE register: lock, design, bench, coverage, mutants pass
``spare-place`` 2         global route -          -          -           0          -      -            Spare gates without supply, two spare flip-flops upsized, split groups
``spare-place`` 3         placement    +56.5      0          -11.2       0          -      -            Spare stage of the release, ideal clock; 14.80 um worst distance
``signoff-1.3``           sign-off ECO +6.8       0          +2.3        -          0      12,012       One clean run at 0ecc476; SIGNOFF PASS, release 1.3, 990 spares
``status-eco-trial``      status ECO   +6.9       0          +2.3        -          0      -            Metal-only ECO on signoff-1.3's database; 20 spares, 34 nets
``signoff-1.4``           status ECO   +6.9       0          +2.3        -          0      12,012       One clean run at 5950674; SIGNOFF PASS on both, release 1.4
========================= ============ ========== ========== =========== ========== ====== ============ ===================================================
