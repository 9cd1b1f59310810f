.. ----------------------------------------------------------------------
.. release_1_0.rst : release run of seim_asr 1.0
.. ----------------------------------------------------------------------

=====================================
Run signoff-6: release 1.0 (f394c24)
=====================================

1 Setting
=========

Commit f394c24 was cloned into an empty folder with an empty build folder,
and ``make signoff`` was run once on 8 threads. It synthesized the RTL,
built every layout stage to the GDS (the two ECO rounds and the fill
included), built the views, and ran ``signoff run signoff/seim_asr.toml
--record`` and the project's own checks on that build. The run started at
02:54 and ended at 04:48. Its figures replaced those of signoff-5 in
runs/signoff.csv. The final DEF equals, line for line apart from its date,
those of the builds sram-7 and build/layout made from the same files, and
continuous integration on a clean clone of the same commit passed in
23 minutes.

2 Summary
=========

The summary that ``make signoff`` printed is given below.

.. code-block:: text

   == release run of f394c24
   PASS  signoff-run          build/layout/release/signoff-run.log
   PASS  scan-shift-routed    build/layout/release/scan-shift-routed.log
   PASS  x-check              build/layout/release/x-check.log
   PASS  audit-netlists       build/layout/release/audit-netlists.log
   PASS  floorplan-check      build/layout/release/floorplan-check.log
   PASS  clock-table-routed   build/layout/release/clock-table-routed.log
   PASS  bumps-check          build/layout/release/bumps-check.log
   PASS  model-check          build/layout/release/model-check.log
   SIGNOFF PASS seim_asr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The last lines of the sign-off report follow.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3640 s
   PASS  drc          3 of 3 items passed, 3702 s
   PASS  exceptions   3 of 3 items passed, 6291 s
   PASS  clocks       16 of 16 items passed, 6291 s
   PASS  constrained  19 of 19 items passed, 6291 s
   PASS  sdc          21 of 21 items passed, 6292 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seim_asr: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Figures
=========

The main figures are listed below against signoff-5, the last whole run
before the changes of records closure_01 and the views.

=================================  ===================  ===================
Figure                             signoff-5 (f94a2cf)  signoff-6 (f394c24)
=================================  ===================  ===================
Setup slack, func SS               +26.3 ps             +39.2 ps
Hold slack, FF                     +3.1 ps              +12.7 ps
Clock slew, TT                     31.7 ps              33.8 ps
Clock skew                         45.4 ps              44.6 ps
Port skew, core_clk SS             24.5 ps              12.8 ps
Insertion delay, SS                0.356 ns             0.366 ns
Power, TT workload                 177.5 mW             177.8 mW
Static drop, VDD and VSS           1.30%, 1.65%         1.30%, 1.64%
Synthesized cells                  91,131               89,432
Final netlist instances            125,734              126,698
Cell area                          17,059 um2           17,163 um2
die_area_um2 (goal 78,400)         78,397               78,397
Mutants, control mutants           26 of 30, 19 of 20   29 of 30, 19 of 20
DRC judged markers                 0 (165 windows)      0 (165 windows)
=================================  ===================  ===================

The worst hold endpoint is write-data bit 73 of ``u_bank3.u_way3`` at FF
(+12.7 ps), and the worst setup path runs from ``rsp3_ready`` into the
output clock gate of lane 3 (+39.2 ps at SS). The own checks of the same
build gave: 17 scan chains shifted without error on the routed netlist, no
unknown control output after reset, no banned or barred cell and 2.87% SLVT
in the final netlist, 61.53% utilization, the SRAM clocks at -21.1 ps on
average from the register mean (366.7 to 389.3 ps against 395.5 ps), the
bumps equal to the outline's, and every port of the SS and FF models within
-0.73 ps of flat timing.

4 DRC on more windows
=====================

The deck samples 165 of the die's 825 windows. It was run twice more on
the same layout (a build from the same files) with ``--only drc --seed 2``
and ``--seed 3``, each with its own output folder, on 3 threads beside the
release run. Both passed with no judged marker (180,699 and 178,014 stock
markers in the 16 rules that sign-off does not judge). The window of each
clipped GDS, binned to the 33 by 25 grid of the die by the box of its
shapes, gives about 257 distinct windows over the three draws, or 31% of
the die; the draws share about 100 windows pairwise. This count is the
project's own estimate, since the report names no window.

5 Release bars
==============

``signoff run signoff/seim_asr.toml --release`` was then run on the same
build folder, with its own output folder, from 04:48 to 06:21. It ran every
check, compared the figures with the runs/signoff.csv that signoff-6 had
just written, and ended in SIGNOFF PASS. The project's own rows of
signoff/pending (the testbench weaknesses) did not keep it from passing.
Its last lines follow.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5536 s
   PASS  constrained  19 of 19 items passed, 5537 s
   PASS  clocks       16 of 16 items passed, 5537 s
   PASS  sdc          21 of 21 items passed, 5538 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS seim_asr: 30 passed; not applicable: frozen, antenna, levels, faults

6 Not checked
=============

- The SRAM views are typical only, so every SRAM path is an estimate, and
  the macro power is the stated one.
- DRC judged about 257 of 825 windows over three draws, not the whole die.
- 72 of 78,602 compare points of the RTL check rest on random simulation.
- The timing models were compared with flat timing at SS and FF, not TT.
