.. ----------------------------------------------------------------------
.. release_1_3.rst : runs of the 1.2 GHz grade and release 1.3
.. ----------------------------------------------------------------------

=============================================
Run record: release 1.3 and the 1.2 GHz grade
=============================================

1 Setting
=========

Release 1.3 adds a second speed grade of the block, core_clk at 1.2 GHz
(0.833 ns), built from the same RTL (frozen at d001f05), outline, pins and
interfaces by ``make ... GRADE=1200`` into build/grade_1200
(*seim_asr Specification*, section 21). The 1.05 GHz part is built as in
release 1.2: every flow change of the grade is held by a setting of
flow/settings_1200.tcl or a make variable of the grade, and the default
build gave release 1.2's final DEF byte for byte after each step (builds
default-1 to default-4, compared with the final DEF rebuilt from 2997e9a).
After the changes of 89e2c09 (the clock constraints' setup uncertainties
written as values again) and 1f8c20d (the port gates' subtree buffers and
the leakage recovery's port paths, both grade settings), the part was
rebuilt from synthesis on and gave the same final DEF (build default-5),
and the grade's build at 89e2c09 gave bad3019's final DEF.

The grade was brought to closure in the builds g1 to g13 below, each a
whole layout from synthesis to fill on 8 threads (about 8 minutes).
Figures are the flow's own, at SS on the routed extraction after the ECO,
unless marked as sign-off's (``signoff run --only slack`` on a copy of the
build).

2 Builds of the grade
=====================

=====  ==============================================  ===========  ==========  =========  =====================
Build  Change against the build before                 Global rte   ECO setup   ECO hold   Worst end after ECO
=====  ==============================================  ===========  ==========  =========  =====================
g1     the 1.05 GHz flow at 0.833 ns                   -72.9        -57.8       +7.1       lane 0 output gate
                                                                                           enable
g2     SLVT port gates before the tree, repair prices  -48.8        not routed  n/a        lane 3 output word
       10% area per 1% period, pin swaps allowed
g3     fixed trees of test_mode and core_rst_n         -83.0        -63.6       +1.8       tracker m1[99]
g4     ECO may resize routed cells                     -83.0        -6.7        +1.8       test_mode bound
g5     hold pads keep 20 ps, trunk to the nearest      not read     -10.4       +12.0      fill gate enable
       group at 70 um
g7     global route repairs on the routes' estimates,  -30.9        -9.8        +1.8       fill gate enable
       extra 20 ps guard at the port gates
g8     port gates swapped after the tree and padded    -32.2        -10.9       +1.8       fill gate enable
g9     port gates moved towards their pins, hold pads  0.0          +6.7        +4.7       fill link inputs
       keep 12 ps                                                                          (hold)
g10    hold pads keep 8 ps                             0.0          +5.1        +7.2       leakage stage failed
g10b   leakage recovery keeps 25 ps                    0.0          +5.1        +7.2       fill link inputs
g11    two hold passes in each ECO round (dropped)     -2.9         +2.8        +4.3       fill link inputs
g12    extra guard at the port gates dropped           0.0          +3.0        +11.8      SRAM input at
                                                                                           sign-off
g13    SRAM inputs repaired with 21 ps of uncertainty  0.0          +2.8        +12.2      lane 0 gate enable
=====  ==============================================  ===========  ==========  =========  =====================

Sign-off read these builds as given below (ps).

=====  ==========  =======  ================================================
Build  Setup SS    Hold FF  Worst hold at FF
=====  ==========  =======  ================================================
g9     +6.7        +4.9     fil_data[66] to u_fill_link.fill[66]
g10b   +12.3       +5.9     fil_data[81] to u_fill_link.fill[81]
g12    +12.6       +4.2     u_bank1.is_word_q[43] to u_bank1.u_way3 wd_in[43]
g13    +10.5       +8.7     u_bank1.is_word_q[20] to u_bank1.u_way3 wd_in[20]
=====  ==========  =======  ================================================

The flow's setup of g10 to g13 in the table above is that of its own
constraints, whose worst end is the ``test_mode`` bound to ``fil_credit``.
In mode ``func`` the flow read +13.3 ps at SS on g13 after the leakage
recovery.

3 Findings
==========

3.1 Output words lost setup to stale estimates
----------------------------------------------

The lanes' output-word paths do not lose setup from global route to the
routes: on both grades' builds the 20 worst ends of each lane gained 18 to
42 ps, the routes ran 0.90 of the guides' length and 1.18 of HPWL, and the
load per micron matched the estimate within 3%. The loss lay inside the
global-route stage. The stage legalizes the SRAM clock pads before its
repair, and legalization leaves placement estimates on the nets of every
cell that it moved. On g1, ``u_lane0.out_word_q[28]`` read -28.6 ps on the
first estimate, +54.9 ps after the legalization, +35.3 ps after setup
repair and the incremental route, and -72.9 ps once every net was estimated
on the routes again; its driving net read 8.95 fF during the repair and
16.3 fF after. Release 1.2's layout shows the same swing
(``u_lane2.out_word_q[73]``: -26.6, +101.9, +71.3 and -50.3 ps). The grade
estimates every net on the routes again before the repair
(``groute_estimate_again``), and no output word failed at any stage after.

The ECO's setup repair had not mended the rest because every routed cell
was locked through the repair, so it could add buffers and resize nothing:
on g3's routes it changed no cell at -62.6 ps, and with the cells free the
same repair reached -6.3 ps with 54 resized cells. The grade's ECO locks
the unchanged cells only around its legalization. Its price of area
against period was set to 10% of area for 1% of period, where the tool's
default of 1.2 had stopped it on a port-limited end with every other end
untouched (RSZ-9933). The registers of the output words sit 3 to 15 um
from their pins and 90 to 160 um from their logic, and their output paths
keep 124 to 168 ps; moving them nearer their logic was not tried.

The 1.05 GHz part keeps its flow as released. Its build without spares
(nospare-1, -42.4 ps at SS) had both causes.

3.2 Clock-gate enables from ports
---------------------------------

The enables of the lanes' output gates and of the fill gate missed by up to
58 ps on g1: each gate's clock arrived 110 to 150 ps ahead of its
registers, and the derates widened that by 20 to 40 ps against the port
budget. The SLVT gate took 23 to 30 ps less setup at its enable. Swapped
before the tree, the gates made the whole tree 50 ps longer (g7, latency
388 to 422 ps against 338 to 369 on the same placement), so they are
swapped after it. Pads ahead of the gates' clock pins, limited by the
clock check's window on their port registers, gave up to 33 ps more, and
moving each gate 70% of the way to its port's pin took the fill gate's
enable from -32.2 to +0.4 ps at global route (g8 to g9).

3.3 Hold of the fill link's inputs and of the SRAM inputs
---------------------------------------------------------

The fill link's input registers (``fil_data`` to ``u_fill_link.fill``)
have about 40 ps of setup at SS against +5 ps of hold at FF, and a pad of
8 ps at FF costs about 18 ps at SS, so the hold pads of the grade keep 8 ps
of setup where the part's keep 30. A further 20 ps of setup uncertainty on
the port gates' clock pins during each hold repair, meant to keep pads off
the enables' stems, stopped the repair altogether: a repair of g10b's ECO
database with it padded nothing (+7.3 ps), and without it reached
+11.9 ps with 7 buffers. It was dropped (g12).

The flow's extraction read hold at the SRAM inputs of g12 up to 18.4 ps
better than sign-off's (``make hold-correlation``), 15.5 ps of it in the
clock wire of ``u_bank1.u_way3``'s feed, and one of its write inputs kept
+4.2 ps at sign-off. Registers differed by at most 6.8 ps. The grade's ECO
repairs the SRAM inputs with 21 ps of hold uncertainty in place of 8
(g13), and sign-off then read +8.7 ps at FF.

3.4 Leakage recovery and the port budgets
-----------------------------------------

The leakage recovery of g10 kept 15 ps of setup on the flow's constraints
and failed its own check: mode ``func`` at SS read ``req1_ready`` at
+7.6 ps after the swaps, +12.9 ps before. The flow's constraints, read
with both corners loaded, take other reference registers for the port
budgets than a session of one corner, and the outputs read up to 10 ps
worse in mode ``func``. The recovery keeps 25 ps since (g10b).

3.5 Placement seed
------------------

The grade was first built a second time with placement seed 2 and
everything else as in bad3019, the first cut of release 1.3 (``make finish
GRADE=1200 PLACE_SEED=2 GRADE_BUILD=build/grade_1200_seed2``, run seed-2),
and timed by sign-off (``signoff run --only slack``). It missed setup by
2.8 ps at SS at the fill gate's enable from ``fil_valid``, the only end of
52,884 that missed, with hold at +8.2 ps; seed 1 kept +10.5 ps. The same
layout, timed by sign-off with a design file whose core_clk period was
0.836 ns (a copy outside the project, run seed2-836), passed with +0.2 ps,
so 0.836 ns was the fastest period that closed seed 2 before the changes
below.

The cause lay in the fill gate's clock. Its enable path after the pin was
two buffers and 75 um of wire, the same on both seeds within 20 ps, while
the gate was clocked 167 ps ahead of the register mean. Three changes were
tried, each on seeds 1 and 2 from placement on (builds build/x1 and
build/x2, 8 and 7 threads):

1. Run gate-hold: the port gates held where the move towards their pins
   put them (FIRM) while the tree was built, since the tree builder had
   moved the fill gate back from (163.5, 24.0) to (151.7, 64.3) um. The
   gate then drove a longer clock wire and was clocked earlier (its
   enable read -112 ps after the tree, against -40), and the ECO ended at
   -13.1 ps on seed 1 and -2.5 ps on seed 2 (flow's constraints). Dropped.
2. Run subtree-2 (seed 2) and a seed-1 build beside it: the clock buffers below each port gate take
   BUFx16f after the tree (the tree builder had put BUFx4 in three levels
   below the fill gate), so that the gates' registers come out earlier and
   closer together and the pads may clock the gates later within the
   30 ps window. The fill gate took two pads where it took one. On seed 2
   its enable read +13.9 ps in mode ``func`` at SS on the flow's
   extraction after the ECO, but the leakage recovery then took
   ``req1_ready`` from +57.7 to -2.9 ps in mode ``func`` at SS, where the
   flow's constraints read it above the 25 ps margin, and the stage failed
   its own check. The seed-1 build passed sign-off's timing at +7.7 ps,
   the fill link's data inputs then the worst ends.
3. Runs subtree-1, seed2-b and seed3-b: change 2, and the leakage
   recovery keeps the cells of port paths at their Vt (about 5,500 cells,
   the static ports' paths excepted). On seed 1 sign-off read +7.7 ps, as
   without it. Kept, and committed as 1f8c20d.

With the third, the seeds gave the sign-off slacks below (ps), each build
timed by ``signoff run --only slack`` on its own configuration copy.

=======  =========  =======  ==========  ======================================
Seed     Setup SS   Hold FF  Run         Worst setup end
=======  =========  =======  ==========  ======================================
1        +7.7       +8.5     subtree-1   fil_data[42] to u_fill_link.fill[42]
2        +6.2       +7.8     seed2-b     fil_data[100] to
                                         u_fill_link.fill[100]
3        +15.8      +8.4     seed3-b     rsp0_ready to
                                         u_lane0.free_slot_q[6]
=======  =========  =======  ==========  ======================================

Subtree-1's final DEF equals that of the release build rel13b-g.

The flow's own ``test_mode`` bound to the gated outputs, which sign-off
does not time since it holds ``test_mode`` at 0 in both modes, read
-30.3 ps at ``fil_credit`` after the ECO on seed 2 (-18.7 ps before the
changes), +4.3 ps on seed 1 and +15.1 ps on seed 3: that bound still rests
on the placement of the reset multiplexer's logic, and stays open
(signoff/pending, grade_1200_seed).

4 Release runs
==============

4.1 First cut, bad3019
----------------------

``make signoff GRADE=1200`` was first run on a clean clone of commit
bad3019, which held the grade's first views, in an empty build folder on 8
threads (run rel13-g, 41 minutes): SIGNOFF PASS, 29 passed, every own
check passing, setup +10.5 ps at SS and hold +8.7 ps at FF. ``signoff run
--release`` on that build (run rel13-r, 32 minutes) ended in SIGNOFF PASS,
30 passed. Its final DEF equalled that of the development build g13. The
placement-seed study of section 3.5 then changed the grade's flow, so
these runs are superseded by those of section 4.2; their figures are kept
in the runs table.

4.2 Release, e9883e9
--------------------

``make signoff GRADE=1200`` was run once on a clean clone of commit
e9883e9, which holds the grade's views written from the flow of 1f8c20d,
in an empty build folder on 8 threads (run rel13b-g). It synthesized the
RTL at 0.833 ns, built every stage to the GDS (the ECO rounds, the leakage
recovery and the fill included), built the views, ran ``signoff run
signoff/seim_asr_1200.toml --record`` and the project's own checks, in 45
minutes. Its final DEF equals that of the development build subtree-1 byte
for byte. The summary follows.

::

    == release run of e9883e9
    PASS  design-check         PASS  signoff-run
    PASS  scan-shift-routed    PASS  scan-chains-routed
    PASS  spares-check         PASS  x-check
    PASS  audit-netlists       PASS  floorplan-check
    PASS  clock-table-routed   PASS  bumps-check
    PASS  model-check
    SIGNOFF PASS seim_asr_1200: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``signoff run signoff/seim_asr_1200.toml --release`` on the same build
(run rel13b-r, 38 minutes) ended in SIGNOFF PASS, 30 passed, with the
record of rel13b-g compared (20 of 20 items) and frozen, antenna, levels
and faults not applicable. A first attempt of that run stopped when the
machine's disk filled beside a CI run, and was run again in a fresh output
folder. CI passed on a clean checkout of 82524a8 with an empty HOME in 33
minutes, the grade's placement and early sign-off included, and again on
a clean checkout of 74ef651, which holds these records, in 40 minutes
beside run rel13c-p.

The grade's figures beside release 1.2's are given below.

=========================================  ==========================  ==========================
Figure                                     1.05 GHz part (signoff-8)   1.2 GHz grade (rel13b-g)
=========================================  ==========================  ==========================
Setup slack SS / TT / FF (func)            +24.8 / +162.2 / +220.1     +7.7 / +93.8 / +131.2
Hold slack SS / TT / FF                    +23.0 / +18.0 / +7.9        +21.5 / +15.3 / +8.5
Cell area                                  16,282 um2                  16,525 um2
Utilization, netlist after the scan swap   61.53%                      61.92%
Utilization after placement and repair     65.72%                      66.19%
RVT / LVT / SLVT of the final netlist      84.6 / 12.0 / 3.3%          89.0 / 7.9 / 3.1%
RVT / LVT / SLVT before leakage recovery   as final                    79.0 / 13.1 / 8.0%
Flow's power at TT, before and after       none                        177.48 and 176.40 mW
leakage recovery
Flow's leakage at TT, before and after     none                        3.228 and 3.169 mW
Sign-off workload power, leakage at TT     178.2 mW, 3.18 mW           203.4 mW, 3.18 mW
Static drop                                1.64% (11.5 mV)             1.88% (13.1 mV)
Hold cells, delay cells (census)           8,113, 7,779                8,133, 7,478
Clock insertion at SS, skew, port skew     0.361 ns, 37.7, 16.8 ps     0.376 ns, 50.2, 26.2 ps
Clock slew at register pins, TT            27.2 ps                     32.7 ps
Router violations                          0                           0
Instances of the final netlist             110,772                     110,833
=========================================  ==========================  ==========================

The power figures of the leakage recovery are the flow's ``report_power``
at TT with its default activity; sign-off's are those of the workload. The
leakage recovery swapped 12,322 cells (6,870 LVT to RVT, 4,267 SLVT to
RVT, 1,185 SLVT to LVT) and left about 5,500 cells of port paths alone.
The census of the grade counts its spares apart (1,496, of them 68 delay
cells and 136 buffers) and 2,062 gates of logic that setup repair rebuilt,
which are not hold cells; one of them (remap43187), rebuilt in the first
ECO round, had stopped the census, which took every cell of an ECO round
for a hold cell until 82524a8. Skew rose from 46.0 to 50.2 ps and port
skew from 24.0 to 26.2 ps against rel13-g; which registers set them was
not read.

The grade's metal-only ECO tests were run on that layout, in the
development build whose final DEF it equals (``make eco-stage-test
eco-hold-test eco-grade-test eco-guard-test GRADE=1200``): the empty list
left the DEF as it was, the one-gate list passed, M2 and M3 frozen were
rejected, 13 bad lists were refused, the hold case was repaired with a
spare delay cell (+12.9 ps), GRADE=1050 and a stale design file were
refused, and the setup case failed on setup at 0.833 ns (-37.9 ps at
``u_fill_link.fill[91]``) and passed at 0.952 ns. The test cases chosen on
bad3019's layout served unchanged. ``make leakage-test GRADE=1200`` was
not run on the new layout before e9883e9 was released: run afterwards, it
failed, because its case named a hold buffer (hold18559) of bad3019's
layout that the new layout lacks. The case was named again on the new
layout (85853a0) with a buffer on ``fil_valid``'s stem added for the
port-path refusal, which the test now also wants (d28b2dd); it passes, and
fails with that buffer left out of the case.

The period budget of section 21.1 of the specification was written again
by ``make path-budget GRADE=1200`` on the development build, with
rel13b-g's SS parasitics.

5 The 1.05 GHz part
===================

``make signoff`` of the 1.05 GHz part was run once on a clean checkout of
5e6e845, which holds the flow and views of release 1.3, in an empty build
folder on 8 threads (run rel13-p, 41 minutes). Its final DEF equals
release 1.2's (2997e9a) byte for byte. Sign-off, with the locked files of
both grades beside it, ended in SIGNOFF PASS (29 passed, the lock check
among them), and every own check passed. Its figures equal signoff-8's:
setup +24.8 ps at SS, hold +7.9 ps at FF, cell area 16,282 um2 and
178.25 mW, so runs/signoff.csv kept its rows.

After the changes of section 3.5, ``make signoff`` of the part was run
again on a clean checkout of 74ef651 in an empty build folder on 8 threads
(run rel13c-p, 50 minutes, beside a CI run). Its final DEF again equals
release 1.2's byte for byte; sign-off ended in SIGNOFF PASS (29 passed),
every own check passed, and its figures equal signoff-8's, so
runs/signoff.csv kept the part's rows.
