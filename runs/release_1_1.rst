.. ----------------------------------------------------------------------
.. release_1_1.rst : release run of seim_asr 1.1
.. ----------------------------------------------------------------------

=====================================
Run signoff-7: release 1.1 (336e828)
=====================================

1 Setting
=========

Release 1.1 keeps the RTL, the outline, the constraints and the testbench
of release 1.0 and changes the layout's hold repair, as recorded in *Runs
hold-0 and hold-1*. Commit 336e828 holds the flow and the views of that
layout. It was cloned into an empty folder with an empty build folder, and
``make signoff`` was run once on 8 threads. It synthesized the RTL, built
every layout stage to the GDS (three ECO rounds and the fill included),
built the views, and ran ``signoff run signoff/seim_asr.toml --record`` and
the project's own checks on that build, in 46 minutes. Its figures replaced
those of signoff-6 in runs/signoff.csv. Its final DEF and ECO DEF equal
those of the development build hold-1 byte for byte.

2 Summary
=========

The summary that ``make signoff`` printed is given below.

.. code-block:: text

   == release run of 336e828
   PASS  signoff-run          build/layout/release/signoff-run.log
   PASS  scan-shift-routed    build/layout/release/scan-shift-routed.log
   PASS  scan-chains-routed   build/layout/release/scan-chains-routed.log
   PASS  x-check              build/layout/release/x-check.log
   PASS  audit-netlists       build/layout/release/audit-netlists.log
   PASS  floorplan-check      build/layout/release/floorplan-check.log
   PASS  clock-table-routed   build/layout/release/clock-table-routed.log
   PASS  bumps-check          build/layout/release/bumps-check.log
   PASS  model-check          build/layout/release/model-check.log

The last lines of the sign-off report follow.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1653 s
           note: survivor 20 (all): bit 2 of 'or' stuck at 1, in the logic of u_tracker.buffer_holders (Yosys's $or, pin Y, bit 2 of 4)
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  exceptions   3 of 3 items passed, 2459 s
   PASS  constrained  19 of 19 items passed, 2459 s
   PASS  clocks       16 of 16 items passed, 2460 s
   PASS  sdc          21 of 21 items passed, 2460 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seim_asr: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Figures
=========

The main figures of the two releases are listed below. Those of release
1.0 come from signoff-6, and where it did not report them (slack at TT and
at SS for hold, instances and delay cells) from a rebuild of f394c24 in this
session, whose final DEF equals signoff-6's and which ``signoff run --only
slack`` and the hold census timed.

=======================================  ==================  ==================
Figure                                   Release 1.0         Release 1.1
=======================================  ==================  ==================
Final netlist instances                  126,722             109,220
Standard-cell instances (audit)          126,698             109,196
Hold cells (census)                      25,750              8,231
Delay cells HB1 / HB2 / HB3 / HB4        20,821 / 3,964 /    4,583 / 2,795 /
                                         631 / 60            537 / 146
Hold cells on scan SI nets alone         20,522              6,468
Hold cells on register D nets alone      2,507               1,059
Hold cells on SRAM input nets            429                 256
Hold cells on scan and logic, other      1,842, 450          183, 265
Cell area                                17,163 um2          16,125 um2
Power at TT, workload                    177.83 mW           177.61 mW
Leakage at TT                            3.17 mW             3.17 mW
Setup slack func SS / TT / FF            +39.2 / +162.7 /    +20.9 / +161.2 /
                                         +221.4 ps           +221.3 ps
Hold slack SS / TT / FF                  +25.6 / +23.8 /     +17.5 / +17.9 /
                                         +12.7 ps            +8.5 ps
Scan links on one leaf buffer            7,784 of 25,065     15,924 of 25,065
Estimated chain wire                     34,107 um           34,003 um
Routed wire of scan-link-only nets       10,603 um           3,503 um
Signal wire (sign-off)                   1,046,530 um        1,028,597 um
Router violations                        0                   0
Clock slew, skew, port skew (ps)         33.8, 44.6, 12.8    32.6, 41.0, 12.9
Static drop VDD, VSS                     1.30%, 1.64%        1.30%, 1.64%
die_area_um2 (goal 78,400)               78,397              78,397
Mutants, control mutants (1)             29 of 30, 19 of 20  29 of 30, 20 of 20
=======================================  ==================  ==================

(1) Control mutant 94 was proved equivalent in signoff-7, where its proof
had run out of time in signoff-6. It still survives in CI's mutant run.

The worst hold is now the scan input of ``u_bank2.tc_word_q[116]`` at FF
(+8.5 ps), where release 1.0 had an SRAM write input (+12.7 ps). The worst
setup path is the port path from ``rsp2_ready`` into the output clock gate
of lane 2 (+20.9 ps at SS), the same kind of path as in release 1.0 (lane 3,
+39.2 ps), and paths inside the block keep +55.8 ps. The ECO ended three
rounds at +13.1 ps of hold on the flow's extraction. The own checks of the
same build gave: 17 chains shifted without error on the routed netlist and
in the tree order, no unknown control output after reset, no banned or
barred cell and 3.32% SLVT in the final netlist, 61.53% utilization, the
SRAM clocks at -19.7 ps on average from the register mean (364.7 to
384.8 ps against 392.2 ps), the bumps equal to the outline's, and every
port of the SS, TT and FF models within -0.52 ps of flat timing. The
routed scan wire of release 1.0 was measured on its rebuild in this
session, not in signoff-6.

4 Release bars
==============

``signoff run signoff/seim_asr.toml --release`` was then run on the same
build folder, with its own output folder, from 18:00 to 18:40. It ran every
check, compared the figures with the runs/signoff.csv that signoff-7 had
just written, and ended in SIGNOFF PASS (run release-2). The project's own
rows of signoff/pending (the testbench weaknesses) did not keep it from
passing. Its last lines follow.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2397 s
   PASS  constrained  19 of 19 items passed, 2398 s
   PASS  clocks       16 of 16 items passed, 2398 s
   PASS  sdc          21 of 21 items passed, 2399 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS seim_asr: 30 passed; not applicable: frozen, antenna, levels, faults

Continuous integration (``.ci/run``) on a clean clone of ee342dd, which
holds this record's figures and the flow of 336e828, with an empty HOME,
passed in 13 minutes.

Commit a2d8959 later moved the one option of the place-and-route tool that
the hold repair of the stages used into the tool's make include. A rebuild
from it gave a final DEF and an ECO DEF equal byte for byte to those of
336e828.

5 Not checked
=============

- The SRAM views are typical only, so every SRAM path is an estimate, and
  the macro power is the stated one.
- DRC judged 165 of 825 windows in this run, and 165 more each in runs
  drc11-s2 and drc11-s3 on the same build (``--only drc --seed 2``
  and ``--seed 3``, each with its own output folder), which passed with no
  judged marker (180,371 and 178,064 stock markers). Which windows the
  draws share was not counted for release 1.1.
- 73 of 78,602 compare points of the RTL check rest on random simulation.
- The setup loss at the port path of lane 2 was not traced beyond its
  reference register.
