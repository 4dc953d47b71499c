Supplies of cells added by placement
====================================

ORFS runs ``global_connect`` at the power grid and again only for its final
report. Every cell that placement adds in between (port buffers, timing
buffers of global placement, repair buffers of the resize step) has its VDD
and VSS pins open until then, and the databases that CI and the early
sign-off read are those in between.

Global placement without the supply hook, on the RTL's floorplan (flow variant
``nohook``), and ``scripts/check_flow.tcl`` on its database:

.. code-block:: text

   FAIL  supply pin place8497/VDD not on a POWER net
   FAIL  supply pin place8497/VSS not on a GROUND net
   FAIL  6642 supply pins unconnected
   check_flow: 6 failures

The 6,642 pins belong to the 3,321 cells that global placement added: 308
input and 309 output port buffers and 2,704 timing buffers. The resize step
adds more (30 open pins in 3_4_place_resized.odb of the base run).

``flow/global_place_post.tcl`` (POST_GLOBAL_PLACE_TCL) now runs
``global_connect`` after stitching the scan chains, and
``flow/detail_place_post.tcl`` (POST_DETAIL_PLACE_TCL) runs it again after
legalization. The rules come from ``flow/pdn.tcl`` and are kept in the
database.

The table below gives the open supply pins at each stage.

=========================== ============ ==========
Database                    Without hook With hooks
=========================== ============ ==========
3_3_place_gp.odb            6,642        0
3_4_place_resized.odb       not run      30
3_5_place_dp.odb            not run      0
=========================== ============ ==========

The check that found it, ``make check-flow``, is part of ``.ci/flow.sh``. The
grid itself passed ``check_power_grid -floorplanning`` in both runs, since it
judges only the fixed instances.
