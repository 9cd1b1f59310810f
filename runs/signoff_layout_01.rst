.. ----------------------------------------------------------------------
.. signoff_layout_01.rst : sign-off layout checks on the routed database
.. ----------------------------------------------------------------------

==============================================
Run signoff-layout-01: layout checks, route-02
==============================================

1 Setting
=========

The sign-off command's layout group was run on the routed DEF of run
route-02 (the flow of commit d77d002), with ``signoff run
signoff/seim_asr.toml -D layout=build/route/layout --only
placement,macros,grid,routing,antenna``. It took 17.6 minutes on 4 cores,
most of it in the routing check.

2 Result
========

The report's lines follow.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 38 s
           fail pending/*: nothing fails under the pending row seim_asr:antenna: remove the row
           note: the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 94 s
   FAIL  routing      6 of 7 items passed, 1052 s
           fail pending/*: nothing fails under the pending row seim_asr:routing: remove the row
   PASS  macros       15 of 15 items passed, 1053 s
   figures: die_area_um2=77009 core_area_um2=48833 cell_area_um2=16622 wire_length_um=1.0628e+06

Every check of the group passed on the layout itself. The two failures are
pending rows under which nothing failed, so the antenna and routing rows
were removed from the pending list.

3 Not checked
=============

DRC and LVS need a GDS, which the flow does not write yet. Timing, clocks,
parasitics, power and IR drop were not part of this run.
