.. ----------------------------------------------------------------------
.. release_1_2.rst : release runs of seim_asr 1.2
.. ----------------------------------------------------------------------

=====================================
Run signoff-8: release 1.2 (2997e9a)
=====================================

1 Setting
=========

Release 1.2 keeps the RTL, the outline, the constraints' budgets and the
testbench of release 1.1. It adds 1,496 spare cells in 68 groups
(specification, section 14.16) and mends four findings of the review of
release 1.1 in the flow. Commit 2997e9a holds the flow and the views of
that layout. It was cloned into an empty folder with an empty build
folder, and ``make signoff`` was run once on 8 threads. It synthesized the
RTL, built every layout stage to the GDS (four ECO rounds and the fill
included), built the views, and ran ``signoff run signoff/seim_asr.toml
--record`` and the project's own checks on that build, in 42 minutes. Its
figures replaced those of signoff-7 in runs/signoff.csv. Its final DEF and
final database equal those of the development build int-3 byte for byte.

2 Flow findings
===============

Port budgets count from the register whose clock arrival is nearest the
mean, which sign-off's at_mean_arrival procedure picks from the arrivals
of the session.
Global route, route and the ECO read the SDC before any parasitics were
annotated, so they picked other registers than sign-off does (on release
1.1's tree database, ``u_fill_link.g_buffer[1].word[108]`` in place of
``u_lane3.g_slot[2].word_q[42]``, which moved the hold of ``rsp2_ready``
from +8.1 to +11.7 ps). Every timing session of the flow now annotates
first and then reads the SDC (``read_constraints`` in flow/database.tcl).
The tree stage's second read already gave sign-off's choice. With both
corners loaded the flow still takes the register nearest the mean at both,
where sign-off takes one for each corner (0.8 ps on ``rsp2_ready``).

The hold cell on the stem of ``rsp2_ready`` came from the repair's rule of
padding the first driver along a failing path. The port drives its input
buffer alone, whose hold slack was the worst of its fan-out
(``u_lane2.free_slot_q[3]``, +1.2 ps at FF before repair), and the lane 2
output gate's enable behind it still had 67.7 ps of setup, so the pad went
ahead of every sink. The reference register of 1.1
(``u_tracker.g_retry[3].stage_key[1]``, 398 ps) is that procedure's choice
and stands: every port path into a clock gate enable loses the gate's
earlier clock against its budget. Every hold repair now keeps 30 ps of
setup at SS, which moves such pads onto the branch to the late registers.

The flow's bound from ``test_mode`` to the outputs missed by 107.9 ps on
the first build with these two fixes. The global-route stage's setup
repair took buffers off the long ``test_mode`` wire, and the slew repair
after it rebuilt the wire with weak buffers and no timing. Setup repair
there now keeps every buffer and skips its final area sizing, which had
cost the lanes' output registers 13 ps after the incremental route. The
bound is not built in by construction; the specification, section 17,
says why.

Paths that global route leaves with slack on its estimates lost up to
60 ps on the routes, mostly the lanes' output words, and the first build
with spares read -8.0 ps at SS on the flow's extraction
(``u_lane3.out_word_q[76]``). Each ECO round now repairs setup to 10 ps on
the routes first, keeping every buffer, and then hold. The SRAM branch of
``u_bank1.u_way3`` landed 22.5 ps late of its target on that build, past
the tolerance of 15 ps, and its write inputs then kept only +2.9 ps of
hold at sign-off (run int-2). The early margin of the tree stage went from
35 to 50 ps, which put every SRAM clock within 8.6 ps of its target.

The worst path from each input port of interest is given below in ps, at
SS for setup and FF for hold, in mode func, timed on sign-off's own
extraction in sign-off's order. Release 1.1 is signoff-7's layout, ports-1
is release 1.1 with the first three fixes in the working tree of cfdba3d,
and release 1.2 is signoff-8's layout.

==========  ========================================  =====================  =====================
Port        Worst endpoint at SS in release 1.2       Setup SS: 1.1 /        Hold FF: 1.1 /
                                                      ports-1 / 1.2          ports-1 / 1.2
==========  ========================================  =====================  =====================
rsp0_ready  ``u_lane0.win_bank_req_q[0]``             +78.9 / +60.4 / +75.2  +18.9 / +23.1 / +19.4
rsp1_ready  ``u_lane1.free_slot_q[8]``                +74.5 / +65.3 / +59.9  +19.6 / +25.5 / +32.4
rsp2_ready  ``u_lane2.win_bank_req_q[2]``             +20.9 / +61.6 / +36.1  +17.7 / +18.0 / +22.0
rsp3_ready  ``u_lane3.win_bank_req_q[1]``             +68.9 / +46.2 / +56.2  +13.6 / +20.9 / +17.3
req0_valid  ``u_lane0.u_rq_gate.u_icg/ENA``           +117.7 / +120.4 /      +18.7 / +23.0 / +25.8
                                                      +114.9
fil_valid   ``u_fill_link.u_fill_gate.u_icg/ENA``     +62.0 / +66.0 / +60.5  +38.5 / +38.5 / +39.0
cmd_valid   ``u_cmd_cdc.g_command_word[2]`` gate      +363.1 / +363.8 /      +14.6 / +15.0 / +31.8
                                                      +334.1
Worst       rsp2_ready, rsp3_ready, rsp2_ready at SS  +20.9 / +46.2 / +36.1  +8.9 / +12.6 / +12.9
input
==========  ========================================  =====================  =====================

In release 1.1 the worst path of ``rsp2_ready`` ended at the lane 2 output
gate's enable, behind a delay cell on the port's stem. In release 1.2 the
port drives its input buffer directly, the gate's path keeps more slack
than the lane's window registers, and sign-off took
``u_fill_link.g_buffer[2].word[77]`` (SS) and ``u_bank0.valid_q[729]``
(FF) as the reference registers of ``core_clk``. The table was timed by a
script of the run, not kept in the repository, that reads a sign-off run's
database and extraction in sign-off's order.

3 Spare cells
=============

The spare stage places 68 groups of 22 cells on a 20 um grid, fixed after
the stitch, 162.6 um2 in all (specification, section 14.16). The build
nospare-1 is the flow of 2997e9a with the groups left out, so it tells the
spares apart from the flow fixes. Its sign-off setup at SS was -42.4 ps,
on the path from ``u_lane2.after_q[0]`` to ``u_lane2.out_word_q[18]``,
where the ECO's setup repair left -48.2 ps on the flow's extraction. The
repair found its three failing ends and changed nothing, because it judged
every further step to cost more area than it gained; the tool's own
setting for that trade-off was left at its default. That layout differs
from release 1.2 in every placement, so the miss shows how far a lane's
output word can fall from one placement to the next, not a cost or a gain
of the spares.

4 Summary
=========

The summary that ``make signoff`` printed is given below.

.. code-block:: text

   == release run of 2997e9a
   PASS  signoff-run          build/layout/release/signoff-run.log
   PASS  scan-shift-routed    build/layout/release/scan-shift-routed.log
   PASS  scan-chains-routed   build/layout/release/scan-chains-routed.log
   PASS  spares-check         build/layout/release/spares-check.log
   PASS  x-check              build/layout/release/x-check.log
   PASS  audit-netlists       build/layout/release/audit-netlists.log
   PASS  floorplan-check      build/layout/release/floorplan-check.log
   PASS  clock-table-routed   build/layout/release/clock-table-routed.log
   PASS  bumps-check          build/layout/release/bumps-check.log
   PASS  model-check          build/layout/release/model-check.log

The last lines of the sign-off report follow.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1562 s
           note: survivor 20 (all): bit 2 of 'or' stuck at 1, in the logic of u_tracker.buffer_holders (Yosys's $or, pin Y, bit 2 of 4)
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  clocks       16 of 16 items passed, 2194 s
   PASS  sdc          21 of 21 items passed, 2195 s
   PASS  constrained  19 of 19 items passed, 2194 s
   PASS  exceptions   3 of 3 items passed, 2193 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seim_asr: 29 passed; not applicable: frozen, antenna, levels, faults, record

5 Figures
=========

The main figures of the two releases are listed below. Those of release
1.1 come from signoff-7, the hold census and the hold correlation of its
layout. Those of release 1.2 come from signoff-8, and the census and the
correlation were taken on the development build int-3, whose final
database equals signoff-8's. Nospare-1 was timed by ``signoff run --only
slack``, its delay cells were counted in its final DEF, and its power was
not run.

=======================================  ===============  ===============  ===============
Figure                                   Release 1.1      Release 1.2      nospare-1
=======================================  ===============  ===============  ===============
Final netlist instances                  109,220          110,796          109,346
Spare cells (inv, buf, nand2, nor2,      none             204, 136, 204,   none
and2, or2, aoi21, oai21, xor2, xnor2,                     204, 68 each
delay, dff, icg, tie)                                     of the others,
                                                          136 ties
Hold cells (census), delay cells         8,231, 8,061     8,113, 7,779     n/k, 8,023
Cell area                                16,125 um2       16,282 um2       about
                                                                           16,122 um2
Utilization of the area left for cells   61.53%           61.53%, 62.23%   61.53%
(netlist after the scan swap)                             with spares
Power at TT (workload), leakage          177.61, 3.17 mW  178.25, 3.18 mW  not run
Setup slack func SS / TT / FF (ps)       +20.9 / +161.2   +24.8 / +162.2   -42.4 / +165.0
                                         / +221.3         / +220.1         / +225.7
Hold slack SS / TT / FF (ps)             +17.5 / +17.9    +23.0 / +18.0    +16.2 / +15.4
                                         / +8.5           / +7.9           / +9.3
Router violations                        0                0                0
SRAM clocks at SS against the            364.7 to 384.8,  357.0 to 374.0,  not run
register mean (ps)                       mean 392.2       mean 385.4
Clock slew, skew, port skew (ps)         32.6, 41.0,      27.2, 37.7,      not run
                                         12.9             16.8
Static drop VDD, VSS                     1.30%, 1.64%     1.32%, 1.64%     not run
die_area_um2 (goal 78,400)               78,397           78,397           78,397
Mutants, control mutants                 29 of 30,        29 of 30,        not run
                                         20 of 20         20 of 20
=======================================  ===============  ===============  ===============

The worst hold at FF is the scan input of
``u_tracker.g_queue[1].g_slot[4].record[44]`` (+7.9 ps), and the worst
setup at SS the path from ``u_lane1.queued_q[0]`` to
``u_lane1.out_word_q[70]`` (+24.8 ps). Every target that release 1.1 met
is met: 7,779 delay cells inserted by repair (at most 10,000), a cell area
of 16,282 um2 with the spares (at most 16,400), hold at FF of +7.9 ps in
both modes (at least 5), SIGNOFF PASS in both modes at SS, TT and FF, the
die area, and every own check. The ECO ended four rounds at +12.5 ps of
hold on the flow's extraction. The own checks of the same build gave: 17
chains shifted without error on the routed netlist, 68 spare flops off the
chains, every spare of the list unchanged on the final database, no
unknown control output after reset, no banned or barred cell and 3.33%
SLVT in the final netlist, and every port of the SS, TT and FF models
within -0.61 ps of flat timing.

6 Extraction against sign-off
=============================

``make hold-correlation`` on int-3 with signoff-8's FF extraction gave
the hold differences below (flow less sign-off, ps). The ECO's margins
(specification, section 14.15) allow 8 ps at registers (13 ps less the
5 ps that sign-off keeps) and 15 ps at SRAM inputs.

=================================  ===========  ===========  ===========
Endpoints                          Release 1.1  Release 1.2  1.2, slack
                                   maximum      maximum      under 60 ps
=================================  ===========  ===========  ===========
Scan SI pins                       5.7          7.8          7.8
Register D and data pins           7.5          7.8          7.8
SRAM inputs                        14.1         18.8         17.2
=================================  ===========  ===========  ===========

The register margin still covers the difference, with 0.2 ps to spare.
The SRAM inputs' difference grew by 4.7 ps, in the clock wire (up to
16.1 ps) of the longest feeds, which now carry more pad buffers. The
margin no longer bounds it. The SRAM input with the least hold at
sign-off keeps +12.5 ps (``u_bank1.u_way2.u_ram/wd_in[108]``, 11.7 ps
below the flow), and the ends that differ most keep over 50 ps.

7 Release bars
==============

``signoff run signoff/seim_asr.toml --release`` was then run on the same
build folder, with its own output folder, from 00:52 to 01:28. It ran every
check, compared the figures with the runs/signoff.csv that signoff-8 had
just written, and ended in SIGNOFF PASS (run release-3). The project's own
rows of signoff/pending (the testbench weaknesses) did not keep it from
passing. Its last lines follow.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2157 s
   PASS  constrained  19 of 19 items passed, 2158 s
   PASS  clocks       16 of 16 items passed, 2158 s
   PASS  sdc          21 of 21 items passed, 2159 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS seim_asr: 30 passed; not applicable: frozen, antenna, levels, faults

8 Not checked
=============

- The SRAM views are typical only, so every SRAM path is an estimate, and
  the macro power is the stated one.
- DRC judged 165 of 825 windows.
- 71 of 78,602 compare points of the RTL check rest on random simulation.
- The port paths were timed at SS and FF in mode func only.
- The build without spares was timed and counted, and its power, clocks
  and drop were not run.
