====
Runs
====

Each row below is one run of the flow that decided something. Slack is at
the slow corner for setup and the fast corner for hold, in the ``func`` mode,
with the parasitics that the stage reached gives (placement estimates before
routing). The record named in the last column holds the tool's lines, the
cause and the fix.

=============== ========= ====== ====== ======= ========= === ============ ===================
Run             Stage     WNS ps TNS ps Hold ps Overflow  DRC Area um2     Record
=============== ========= ====== ====== ======= ========= === ============ ===================
first-synthesis synthesis -      -      -       -         -   10,390       first-synthesis.rst
place-first-rtl placement +59.1  0      -10.7   0 (probe) -   21,054 core  place-first-rtl.rst
=============== ========= ====== ====== ======= ========= === ============ ===================

Further records: ``scan-swap.rst`` (the SDFH swap after the floorplan),
``grid-m7.rst`` (M7 straps to join M6 and M8), ``supply-connect.rst``
(supply pins of cells added during placement) and
``check-floorplan-bad-input.rst`` (the floorplan target script failing on
bad inputs).
