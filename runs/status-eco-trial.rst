Release 1.4 ECO trial on release 1.3's database
===============================================

The metal-only ECO was run by ``flow/status_eco.sh`` on the final database
of run ``signoff-1.3`` (commit 0ecc476), with the scripts of commit 5950674
but for the report fix below, and release 1.4's configuration was then
signed off on its result. The trial decided the patch's inputs, the spare
count in the configuration and the routing method.

1 Patch
-------

The address compare with 0x12 was first mapped from the 32 ``flit_group``
registers alone. ABC, with the mapping areas set from the spare mix, gave 48
gates that need at least 9 groups, because a group holds only two NAND2 and
two NOR2 gates. ``scripts/prove_nets.py`` then proved six nets of release
1.3's netlist by SAT, and the patch takes them in place of its own logic.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Net
     - Driver
     - Proved function
   * - ``_21036_``
     - ``_59730_/Y`` AND2
     - ``flit_group[31:5]`` and ``flit_group[3]`` all low
   * - ``_20893_``
     - ``_59575_/Y`` AND3
     - ``flit_group[2:0]`` equal to 3'b010
   * - ``net6415``
     - ``place6417/Y`` BUF
     - ``write_strobe``, a decided WRITE
   * - ``net8139``
     - ``place8141/Y`` BUF
     - the internal reset, inverted
   * - ``_21121_``
     - ``_59818_/Y`` OA211
     - READ and ``read_value[0]`` low
   * - ``_21098_``
     - ``_59794_/Y`` AND3
     - READ and ``read_value[1]`` low

No net of the netlist carries ``read_value[b]`` itself. Each of the two READ
nets drives one pin of the egress copy mux, and that pin is the one cut. The
mapped patch is 18 gates, and with the two status flip-flops it uses 20
spares in groups ``spare_g02``, ``spare_g03`` and ``spare_g15``. The compare
stays in the read cycle.

2 Taps and routing
------------------

Every tapped or cut net had at least 66.3 ps of setup slack at SS on the
extracted start (``net8139``, the reset net); the others had 207.8 ps or
more. 34 nets were touched: 18 new nets, 13 tapped or cut nets and the three
groups' tie nets.

The scratch router, with every other net held as a special net, reported no
marker, but the check of the spliced database found corner-spacing markers
beside held wires. Those places became keep-outs for the next pass.

.. code-block:: text

   status_route: pass1 check: 10 markers on touched nets
   status_route: pass2 check: 2 markers on touched nets
   status_route: pass3 check: 0 markers on touched nets
   status_route: 34 nets routed, 0 with a single terminal, 12 keep-outs, 573 s
   RESULT compare_wires 0 0 34 PASS

3 Timing and checks
-------------------

The path table read setup and hold at SS and FF in both modes, one corner a
session. The worst new entries were +182.1 ps of setup at SS on the cut pin
``_59819_/B`` (207.8 ps before) and +30.5 ps of hold at FF into
``spare_g03_sdfh_1/D``. The whole ECO, with its GDS, took 12.6 minutes.

The table below gives the sign-off and own checks on the trial's result.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``signoff run signoff/coloane_red_status.toml``
     - 29 passed, ``record`` failed (no row for ``coloane_red_status`` yet);
       frozen, equiv, drc, routing, slack pass; setup +6.879 ps, hold +2.293 ps
   * - ``check_spares.py --used``
     - PASS, 20 used spares, 63 listed pins; worst distance 14.886 um, and
       29.440 um to a group with an unused AND2 or OA21
   * - ``reset_x_sim --db --known``
     - PASS, 0 unknown cycles, both status flip-flops known after reset
   * - ``scan_shift_sim``
     - PASS, 16 chains of 766
   * - ``compare_gds.py``
     - PASS, layers M1 to M7 and V1 to V6 differ
   * - ``compare_lef.py``
     - PASS, abstract the same as release 1.3's
   * - ``power_ratio`` (placement parasitics)
     - cells 22.131 mW at full load, idle 8.99%, 25% load 36.71%

4 Failures
----------

The first trial stopped at the route step, whose wrapper was not yet in
place. The second ran to the end, but its report could not find the slack of
``ingress.flit_group[4]``'s tap, because Tcl drops the escapes of bus
brackets when it reads a name. ``status_report.py`` now compares names
without escapes, and the report above was written again from the trial's
tables.

The mask set of thirteen layers is wide for a metal-only change, since the
scratch route may use every layer up to M7. A top layer for the touched nets
was not tried.
