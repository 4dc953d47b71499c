Spare check on a bad input
==========================

``scripts/check_spares.py`` holds a database to the spare stage's report
(``spare_cells.rpt``) and exits with 1 on any miss, or with 2 when it cannot
run. It was run on the global-route database of the third placement with
spares (``runs/spare-place.rst``, commit ``0ecc476``) and on a copy of that
database from which the 15 cells of group ``spare_g10`` were deleted with
odb.

The untouched database passes, 2 s:

.. code-block:: text

   ok    990 spares of the report in the database
   ok    spares with the report's masters, places and orientations
   ok    spare gates and tie cells LOCKED (FIXED in DEF) and dont_touch, spare flip-flops FIRM
   ok    spare flip-flops with D tied, CLK ungated, SE on scan_en, SI and QN in the chains
   ok    worst distance from a row site to a group centre 14.886 um at (71.361, 115.965), limit 15.0 um
   RESULT spare_cells 14.886 15.0 PASS

The copy without group 10 fails on the missing cells, on the chain that
they broke and on the distance, with exit status 1:

.. code-block:: text

   FAIL  990 spares of the report in the database (15 problems)
           spare_g10_sdfh_1 is not in the database
   FAIL  spare flip-flops with D tied, CLK ungated, SE on scan_en, SI and QN in the chains (4 problems)
           spare_g09_sdfh_2: SI: net spare_g10_sdfh_2_scan_qn has 0 drivers
   FAIL  worst distance from a row site to a group centre 21.858 um at (188.595, 2.295), limit 15.0 um
   RESULT spare_cells 21.858 15.0 FAIL

The script was also run on the databases of the second attempt, which
failed it on two flip-flops that placement repair had upsized
(``spare_g23_sdfh_2`` to SDFHx2_ASAP7_75t_R), and on copies with single
faults planted: a gate output or input on another net, a shared tie net, a
gate without dont_touch or not locked, a flip-flop not FIRM, a gate moved by
one site, an extra spare, a flip-flop clocked behind a clock gate, SE on
``scan_in[0]``, SI from the tie cell, QN driving a gate, and a die 220 um
wide. Each was reported as a FAIL. A missing, corrupt or unparsable database
or report gives ``RESULT spare_cells - 15.0 FAIL`` and exit status 2.
