.. ----------------------------------------------------------------------
.. hold_01.rst : hold repair cells, causes and fixes
.. ----------------------------------------------------------------------

=========================================================
Runs hold-0 and hold-1: hold repair cells of release 1.0
=========================================================

1 Setting
=========

Hold is repaired three times in the layout flow of seim_asr. The tree stage
repairs to 3 ps on placement estimates, the global-route stage to 3 ps on
global-route estimates, and the ECO to 15 ps on the routed extraction, in
two rounds. Only hold repair may use the delay cells HB1xp67 to HB4xp67.
Run hold-0 is the release 1.0 layout rebuilt from commit b0c3213 on
8 threads in build/layout. Its final netlist holds 25,750 hold cells with
1,586 um2 of area, which is 9.2% of the 17,266 um2 of standard cells after
the ECO (design area less 26,725 um2 of macros).

The stage databases of hold-0 from placement to fill were read by
flow/hold_census.tcl, which writes the cells, the connections and the hold
slack of each endpoint at FF. Copies of the stage scripts of b0c3213 were
run again on 3 threads from the databases of hold-0, writing the cells after
every repair call and the hold slack that each hold repair found. The copy
of the tree stage that stops before its hold repair gave the slack before
any hold repair (worst -43.15 ps at FF). The re-runs reproduced hold-0
exactly. The databases of the tree, global-route and ECO stages and the ECO
extraction came out byte for byte the same, with 9,126 cells in ECO round 1
and 4,511 in round 2. scripts/hold_census.py compares these lists, traces
each repaired net in the final netlist and makes the tables below.

2 Cells by stage
================

A cell is counted as a hold cell when a hold repair inserted it or when its
final master is a delay cell. Setup repair at the tree and global-route
stages also inserts buffers for hold, 71 and 104 of them, which are told
apart from its setup buffers by their names alone. Hold repair also resized
90 port buffers into delay cells. The hold cells of the final netlist are
listed below by final master and by the stage that put them in.

==========  ======  ======  ===========  ===========  ======  ========
Master      Tree    Global  ECO round 1  ECO round 2  Total   Area um2
==========  ======  ======  ===========  ===========  ======  ========
HB1xp67     5,951   1,633   8,732        4,505        20,821  1,214.3
HB2xp67     3,606   29      329          0            3,964   289.0
HB3xp67     609     2       20           0            631     55.2
HB4xp67     53      0       7            0            60      6.1
BUFx2       56      110     40           6            212     15.4
BUFx4       42      20      0            0            62      6.3
All         10,317  1,794   9,128        4,511        25,750  1,586.4
==========  ======  ======  ===========  ===========  ======  ========

HB1xp67 makes up 81% of the hold cells. The buffer rows take every
threshold flavour. Of the 274 buffers, 167 are hold
buffers of the setup repair and 107 are delay cells that slew repair
resized afterwards. Setup and slew repair added 478 more cells, which are
not counted here.

3 Endpoint classes
==================

Each repaired net is traced from its own driver through the repair cells
to the sinks behind them, and takes its class from those sinks. The hold
cells are listed below by the class of the net that they serve.

================  ======  ======  ======  ===========  ===========  ======
Class             Nets    Tree    Global  ECO round 1  ECO round 2  Total
================  ======  ======  ======  ===========  ===========  ======
Scan SI only      13,673  8,525   1,185   7,168        3,644        20,522
Register D only   1,847   859     245     873          530          2,507
SRAM input        214     74      198     99           58           429
SI and logic      832     767     119     757          199          1,842
Other             402     92      47      231          80           450
All               16,968  10,317  1,794   9,128        4,511        25,750
================  ======  ======  ======  ===========  ===========  ======

The nets of class other feed logic gates (most at pin A), and 98 of the
sinks behind them are output ports. Nets that end at scan SI pins take
87% of the hold cells.

4 Scan links
============

The 17 chains of scan_chains.txt hold 25,065 links from a launch QN to a
capture SI. The worst hold path into every SI starts at the launch flop of
its link. Skew is taken as the hold check sees it at FF, the late arrival
at the capture CLK less the early arrival at the launch CLK less the
reconvergence credit. Skew and slack before any hold repair are given
below, in ps.

==========================  ======  =====  =====  ======  =====  =====
Links                       Count   Min    P10    Median  P90    Max
==========================  ======  =====  =====  ======  =====  =====
Skew, one leaf buffer       7,784   -1.1   0.0    0.1     0.6    2.1
Skew, across leaf buffers   17,281  -7.9   5.1    16.5    28.9   43.7
Slack, one leaf buffer      7,784   7.5    21.7   24.6    34.6   58.2
Slack, across leaf buffers  17,281  -21.3  -5.1   8.3     20.8   80.9
==========================  ======  =====  =====  ======  =====  =====

Two flops on one leaf buffer keep a median of 24.6 ps of hold, the
clock-to-QN delay less the hold time and the 8 ps of hold uncertainty.
Each picosecond of skew across leaf buffers comes off that. Every one of
the 3,898 links below 0 ps before repair crosses leaf buffers, and so do
14,433 of the 14,489 links that have hold cells in the final netlist.
Those links carry 22,010 hold cells, against 56 on links within one leaf.

5 Other repaired endpoints
==========================

The slack before any hold repair of every repaired endpoint is given below
at FF, in ps.

===============  ======  =====  =====  ======  =====  =====
Endpoint         Count   Min    P10    Median  P90    Max
===============  ======  =====  =====  ======  =====  =====
Scan SI          14,505  -31.2  -5.9   6.3     15.0   40.0
Register D       1,964   -35.9  -3.4   12.2    22.8   33.2
SRAM input       412     -9.0   4.8    17.7    51.9   76.0
Output port      98      18.1   28.6   30.0    31.4   40.9
===============  ======  =====  =====  ======  =====  =====

A further 1,363 repaired sinks are logic pins, with their endpoints behind
the logic. Of the register D pins below 0 ps before repair, 181 of 274 are
fed from ports (most of them in the fill link), whose input delays count
from the mean clock arrival. Half of the repaired SRAM inputs had over 17 ps
before repair. The tree stage brings each SRAM clock 35 ps ahead of its
target and the global-route stage pads it back, so these inputs lose hold
after the tree stage, and 315 of the 412 were first repaired at global route
or in the ECO.

6 Causes
========

6.1 Padding above the margin
----------------------------

The hold repair also adds cells in front of endpoints that already meet
its margin, mostly by less than 10 ps (up to 7.8 ps at the tree stage,
13.5 ps at global route and 18.8 ps in the ECO). Each hold cell was judged
by the worst slack, as its step found it, of the endpoints behind it. The
cells are listed below by that judgement.

=====================  =======  ============  =======  ============  ======
Stage (margin)         Failing  Under margin  Padding  Behind logic  Total
=====================  =======  ============  =======  ============  ======
Tree (3 ps)            4,364    1,591         4,251    111           10,317
Global route (3 ps)    29       59            1,624    82            1,794
ECO round 1 (15 ps)    15       4,501         4,274    338           9,128
ECO round 2 (15 ps)    0        9             4,425    77            4,511
All                    4,408    6,160         14,574   608           25,750
=====================  =======  ============  =======  ============  ======

Padding takes 57% of the hold cells. The ECO ended round 1 at +8.01 ps,
under the 14 ps below which a second round starts, because 14 endpoints had
fallen under the margin on the routes of round 1. Round 2 then padded 4,425
endpoints that already met it, so 98% of its 4,511 cells are padding.

6.2 Skew across leaf buffers
----------------------------

The chains are stitched by location before the tree is built, and the
tree builder bounds the skew of the whole tree (40 ps), not that between
neighbours on a chain. Of the 25,065 links, 17,281 cross leaf buffers,
and these carry 22,264 hold cells (86%), those on scan nets that also feed
logic included. Of the 20,431 cells on scan SI pins alone, 11,337 pad
links that met the margin of their step.

6.3 ECO margin and extraction difference
----------------------------------------

The ECO margin of 15 ps is the largest difference between the flow's
extraction and sign-off's (10 ps, measured on f94a2cf in
runs/closure_01.rst, section 3, Flow hold against sign-off) and the 5 ps
that sign-off must keep. The same difference was measured on hold-0 by
timing final.odb in the flow's timer on the sign-off parasitics of the
release layout (a ``signoff run --only slack`` on build/layout). The flow's
slack less that on sign-off's parasitics is given below in ps, for the
48,222 endpoints under 60 ps at FF.

===============  ======  ====  ======  =====  =====
Endpoints        Count   Mean  Median  P99    Max
===============  ======  ====  ======  =====  =====
Scan SI          25,073  0.8   0.7     3.31   6.2
Register D       20,819  1.2   1.0     4.03   8.1
SRAM inputs      1,819   4.9   4.2     14.66  17.6
Other            511     1.7   1.8     4.10   6.6
===============  ======  ====  ======  =====  =====

The worst hold is +15.24 ps on the flow's extraction and +12.64 ps on
sign-off's (the release run signoff-6 reports +12.7 ps). Registers differ by
at most 8.1 ps, and SRAM inputs by up to 17.6 ps, more than the 10 ps
allowed. The ECO put 4,484 cells in front of endpoints between 5 and 15 ps
on the routes, 4,141 of them in front of scan SI pins alone.

The ECO was run again on the route database of hold-0 with one change
each. The cells that it added and the worst hold at FF on the flow's
extraction after the ECO are listed below. Setup met in every run.

=====================================  ======  ===========  =========
ECO                                    Rounds  Cells added  Hold ps
=====================================  ======  ===========  =========
Margin 15 ps (hold-0)                  2       13,637       +15.24
Margin 10 ps                           1       5,536        +10.03
Margin 5 ps                            1       4,512        +7.42
Margin 15 ps, no padding               2       4,839        +10.71
=====================================  ======  ===========  =========

Without padding at 15 ps, round 1 added 4,803 cells and ended at +7.50 ps,
and round 2 added 36. The two rounds then leave hold 4 ps short of the
margin, because the new wires read worse on the routes than on the
estimates of each round.

6.4 Chains of small delay cells
-------------------------------

A series chain is two or more delay cells, each the only load of the one
before. The final netlist holds 7,403 chains with 15,101 cells, of which
7,110 have two cells. Most chains grew over several stages, a cell at each
repair. The least delay of each delay cell at FF is given below, from the
Liberty tables at 10 ps of input slew and the 0.64 fF median pin load of
the delay cells, wires left out, with its area from the cell LEF.

=========  =======  =======  ========
Master     Rise ps  Fall ps  Area um2
=========  =======  =======  ========
HB1xp67    14.4     15.0     0.0583
HB2xp67    21.3     23.6     0.0729
HB3xp67    28.9     33.6     0.0875
HB4xp67    37.3     44.6     0.1021
=========  =======  =======  ========

Two HB1xp67 give 28.8 ps in 0.1166 um2, and one HB3xp67 gives 28.9 ps in
0.0875 um2. Replacing each chain by the one or two delay cells of least
area whose delay reaches that of the chain is summarised below.

===========================  ======  ==========
Chain becomes                Chains  Cells left
===========================  ======  ==========
HB3xp67 (from 2 HB1xp67)     4,105   4,105
HB4xp67 (from HB1 + HB2)     2,511   2,511
Two cells (from three)       293     586
Kept                         494     988
===========================  ======  ==========

This would take out 6,911 of the 15,101 cells in chains and 201.5 um2.

6.5 Shares
----------

The causes overlap, and their shares of the 25,750 hold cells are listed
below.

================================================  ======  =====
Cause                                             Cells   Share
================================================  ======  =====
Scan links across leaf buffers                    22,264  86%
Padding of endpoints that met the margin          14,574  57%
ECO round 2                                       4,511   18%
ECO cells for endpoints at 5 to 15 ps on routes   4,484   17%
Cells in chains that fewer cells would replace    6,911   27%
================================================  ======  =====

7 Commands
==========

flow/hold_census.tcl is run by the place-and-route tool as the stages of
tools/pnr.mk are, once a database, with the variables below. PARASITICS
names a SPEF file, or ``placement`` for placement estimates, and is left
out where only the cells and connections are wanted. LABEL names the
output files where a database is timed on other parasitics.

.. code-block:: text

   BUILD=build/layout STAGE=final CENSUS=$CENSUS PARASITICS=build/layout/eco.spef \
     SDC=constraints/seim_asr_flow.sdc DONT_USE=build/cells/dont_use_layout.txt

scripts/hold_census.py then reads the census folder. Each ``--snapshot``
names the cell list after one step in flow order, and each
``--step-timing`` the hold table that a repair step found. The command of
hold-0 is given below, shortened.

.. code-block:: text

   python3 scripts/hold_census.py --census $CENSUS --final final --before cts_prehold \
     --snapshot placed/placed=place --snapshot tree/clock=cts_steps_clock ... \
     --snapshot eco2/design=eco --step-timing tree/hold=cts_prehold ... \
     --margin tree=3 --margin groute=3 --margin eco1=15 --margin eco2=15 \
     --signoff final=final_signoff --chains build/layout/scan_chains.txt \
     --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/*_FF_*.lib*" \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef ...

The report lines of the census that sum up the links and chains follow.

.. code-block:: text

   Links: 25,065, on one leaf buffer: 7,784, across leaf buffers: 17,281. Worst path to SI from another flop: 0.
   Links with hold cells in the final netlist: 14,489, across leaf buffers: 14,433. Below 0 ps before repair: 3,898, across leaf buffers: 3,898.
   Chains of 2 or more delay cells, each the only load of the one before: 7,403, holding 15,101 cells.
   Cells saved: 6,911 of 15,101, area saved: 201.5 um2.

The census rejects a scan order that does not match the netlist
(tests/cases/scan_chains_swapped.txt), and its Tcl part fails on a missing
database.

8 Estimates against the routes
==============================

A stage before the routes may repair only where the routes would still
miss. The routed netlist of hold-0 was timed three times in one session
(both corners, the flow's constraints) by flow/hold_estimates.tcl (``make
hold-estimates``, summed up by scripts/hold_estimates.py): on
placement estimates, on a new global route and on the routed extraction. The routed hold at FF less that
of each estimate, over the endpoints under 40 ps on the routes, is given
below in ps.

=================  ======  ==================  ==================
Endpoints          Count   Placement           Global route
                           mean / P99 / max    mean / P99 / max
=================  ======  ==================  ==================
Scan SI            24,390  0.75 / 6.77 / 14.8  0.80 / 13.3 / 18.9
Register D         15,112  0.65 / 6.69 / 14.2  0.81 / 11.5 / 18.4
SRAM inputs        1,064   -16.3 / 4.7 / 8.8   8.3 / 48.9 / 54.3
=================  ======  ==================  ==================

At a register end the routes read hold at most 15 ps better than the
placement estimate and 19 ps better than the global-route estimate. The
SRAM inputs follow their clock pads, which the later stages add, and are
left to the ECO.

9 Extraction against sign-off's
===============================

The flow's extraction and sign-off's were compared on the final database
of hold-0 with the hold-correlation scripts (``make hold-correlation``,
against the FF parasitics of a ``signoff run --only slack``). Fill, the
database read, the cut resistances, the process corner, the engine and the
resistance limit of the resistors (``-max_res``, which only changes their
count) left the flow's figures unchanged. Two parts of the model differ.
The flow reads 9% more wire capacitance (190.8 pF against 174.8 pF), more
of it to ground, which slows the data cells and makes hold read better.
Sign-off keeps each long routed segment as one resistor with nearly all of
its coupling at the far end, so the clock feed of ``u_bank3.u_way3`` reads
41.0 ps there against 30.3 ps. Counting neighbours one layer away only
(``-context_depth 1``) brings the capacitance to 179.6 pF and halves the
difference at registers. No setting removes the feed part. The flow's hold
less sign-off's over all 53,422 endpoints is given in section 14.15 of the
specification, and the worst split by cause is given below in ps.

=====================  =======================  =======================
Endpoints              Default depth: max       Depth 1: max
=====================  =======================  =======================
Registers and others   16.82 (data cells)       7.51 (data cells)
SRAM inputs            18.47 (clock feed)       14.13 (clock feed)
=====================  =======================  =======================

10 Fixes
========

The fixes below were taken in the order of their share of the cells, and
run together as hold-1, the layout of commit 336e828 built on 8 threads.

1. The chains are re-ordered on the clock tree, inside the tree stage and
   before its repair, within each chain (specification, section 12). Links
   on one leaf buffer rose from 7,784 to 15,924 of 25,065, with 34,003 um
   of estimated chain wire against 34,107.
2. Repair keeps nothing in hand above its margin (``-hold_missed_only``).
3. The tree stage repairs to -2 ps and global route to -6 ps, the ECO's
   margin less the largest error of their estimates (section 8), so that
   neither inserts a cell that the routes would find unneeded. Global route
   repairs to 0 ps once ahead of its setup repair: without it that repair
   was taken back for its cost in hold slack on five tries (none, hold at
   -6 ps first, few cells, a hold margin of -30 ps for the setup repair, no
   downsizing), and the flow's bound from ``test_mode`` to the outputs
   stayed 92 ps short. Hold at +3 ps first let the repair stand but left
   that bound 80 ps short, and hold at 0 ps first left it 2.6 ps short on
   the global-route estimates, which the routes then met (runs gr-try1 to
   gr-try7 in *Runs*). This step inserts 659 cells.
4. After every hold repair, each series chain of delay cells is replaced
   by the one or two delay cells of least area that keep its ends at the
   margin, measured at FF with a guard of 1 ps, and a cell is made one
   size larger where the result falls short.
5. The flow extracts at context depth 1, and the ECO's margin is set by
   class (specification, section 14.15): 13 ps, and 20 ps at the SRAM
   inputs through a hold uncertainty on their clock pins in the ECO alone.
   The ECO repeats, at most four rounds, until routed hold meets the margin
   within 1 ps.

A search that counted a link between leaves only when its capture clock
came later than its launch clock was tried and dropped, because the
reversal of runs in the search assumes a cost equal both ways and did not
end.

11 Result
=========

The census of hold-1 (``make hold-census``) and the sign-off timing of its
layout (``signoff run --only slack,electrical``, run hold-1s) are given
below against hold-0.

===========================================  ============  ============
Figure                                       hold-0        hold-1
===========================================  ============  ============
Hold cells in the final netlist              25,750        8,231
of them delay cells (HB1 / HB2 / HB3 / HB4)  25,476        8,061
                                             (20,821 /     (4,583 /
                                             3,964 / 631   2,795 / 537
                                             / 60)         / 146)
Hold cell area                               1,586 um2     550 um2
Tree stage, global route, ECO rounds         10,317,       2,251, 704,
                                             1,794, 9,128  5,235, 35, 6
                                             4,511
Cells on scan SI nets alone                  20,522        6,468
Series chains of delay cells                 7,403         26
Design area after the ECO                    43,991 um2    42,953 um2
Flow hold at FF after the ECO                +15.24 ps     +13.10 ps
Sign-off hold at FF                          +12.7 ps      +8.5 ps
Sign-off setup at SS (func)                  +39.2 ps      +20.9 ps
Routed wire of nets that serve a scan link   10,603 um     3,503 um
alone
Signal wire of the block                     1,047,926 um  1,029,930 um
===========================================  ============  ============

The worst hold at sign-off is now a scan link (``u_bank2.tc_word_q[116]``
SI, +8.5 ps), 4.6 ps below the flow's figure, within the 7.5 ps allowed for
registers. The worst setup path is still the port path from ``rsp2_ready``
into the output clock gate of lane 2, whose budget follows the reference
register that the constraints choose. The whole run of release 1.1 is
recorded in release_1_1.rst.

12 Not checked
==============

- Hold was read at FF only. On the routes of hold-0 one endpoint was under
  15 ps at SS.
- The extraction difference was timed in the flow's timer on sign-off's
  parasitics, which reads the worst hold 0.06 ps below sign-off.
- The ECO runs of section 6.3 were timed on the flow's extraction only, not
  by sign-off, and their layouts were not carried to the GDS.
- The slack before repair is on placement estimates. The 608 cells behind
  logic were not traced to their endpoints.
- The delay cell figures of section 6.4 come from the Liberty tables alone.
- The census of hold-1 takes each stage as one step, so the few buffers of
  slew and setup repair at global route and in the ECO rounds count as hold
  cells there (55 and 39 buffers that are no delay cells).
- Section 8 compares the estimates with the routes of one layout, hold-0.
  The figures of hold-1 were timed by sign-off on one layout, not over
  several draws.
