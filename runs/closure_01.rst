.. ----------------------------------------------------------------------
.. closure_01.rst : barred cells, hold correlation and SRAM clocks
.. ----------------------------------------------------------------------

=====================================================================
Runs sram-1 to sram-7: barred cells, hold correlation and SRAM clocks
=====================================================================

1 Setting
=========

The layout of f94a2cf passed the whole run signoff-5 with +26.3 ps of
setup at SS and +3.1 ps of hold at FF. Three gaps stood behind that pass.
Six cells were timed at FF through a view that the flow's timer reads in
part. The flow read hold 5.8 ps better than sign-off after the ECO (eco-01
+8.9 ps, signoff-5 +3.1 ps). The SRAM clocks arrived over 84 ps at SS,
because the branch driver was picked within 120 um on placement estimates.
The runs below were made on 8 threads from commit 37d0bf8 onwards, each
from an empty build folder, and are named sram-1 to sram-7. The layout of
sram-7 is the one that commit f394c24 builds.

2 Cells barred by the flow
==========================

The FF view of the RVT cells XOR2xp5, XOR2x1, XOR2x2, XNOR2xp5, XNOR2x1 and
XNOR2x2 holds an unconditional A-to-Y timing group that the SS view lacks.
With both corners loaded, the timer links the FF view to the SS cell and
drops that group at FF, with a warning for each of the six cells in every
stage log of f94a2cf. The cells are now barred in the flow settings
(``flow_barred_cells``) beside the approved list, and the cell-list script
adds them to the don't-use lists of synthesis and layout and fails any
netlist that holds one. Their instances in each netlist are counted below.

==========================  ====================  ========================
Netlist                     f94a2cf (signoff-5)   f394c24 (sram-7)
==========================  ====================  ========================
Synthesized                 2,901                 0
After the clock tree        2,878                 0
Final, after the ECO        2,888                 0
==========================  ====================  ========================

The placed netlist of f94a2cf was not kept. Synthesis now takes the LVT
cells of the same functions or other gates, and gives 89,432 cells
(L 10,338, R 78,740, SL 354) against 91,131 before. The outline is frozen
at the heights of section 13.1 of the specification, so the smaller netlist
fills 61.33% of the area left for cells instead of the 61.84% of f94a2cf.

3 Flow hold against sign-off
============================

The flow's ECO ended at +8.9 ps of hold at FF and sign-off read +3.1 ps on
the same wires. The worst path was the same in both, the write data bit 81
of ``u_bank3.u_way0``. Each suspect was tried alone on the layout of
f94a2cf, by timing it in the flow's timer with one change at a time. The
results are listed below.

==========================================================  ==============
Session (FF, func constraints)                              Worst hold ps
==========================================================  ==============
Flow libraries, FF alone, flow parasitics                   +8.91
Both corners loaded, as the ECO stage runs                  +8.93
Sign-off's copy of the sequential Liberty                   +8.91
Flow extraction with sign-off's cut resistances             +8.91
Sign-off's parasitics (FF.spef of signoff-5)                +3.13
==========================================================  ==============

Only the parasitics move the figure. The capture clock reaches the SRAM
5.4 ps later with sign-off's: the long feed of the SRAM clock branch
(1,404 ohm, 13.6 fF) gives 10.4 ps of wire delay in the flow's extraction
and 15.3 ps in sign-off's. The flow's extractor splits the wire into pieces
of about 50 ohm, and sign-off's keeps each routed segment as one resistor
(1,240 ohm in one piece here). Setting the cut resistances that sign-off
sets before its extraction changed no figure of the flow's SPEF. The two
extractions differ by design, so the difference was measured over every
hold endpoint within 60 ps of a violation at FF (19,801 endpoints):

==========================  ======  ======  =====  ======
Endpoints                   Count   Mean    P99    Max
==========================  ======  ======  =====  ======
All                         19,801  0.75    3.42   9.98
SRAM inputs                 115     3.76    8.46   9.52
Registers                   19,686  0.73    3.16   9.98
==========================  ======  ======  =====  ======

The figures are the flow's hold slack less sign-off's, in ps. The ECO's
hold margin is now 15 ps: the largest difference (10 ps) and 5 ps that
sign-off must keep above zero (specification, section 14.15). The hold
repair of a round sees its own new wires on estimates, which read up to
7 ps better than the routes that follow, so the ECO repairs again on the
extraction of its first round when hold has fallen more than 1 ps below
the margin. On sram-7 the first round added 9,126 cells and left +8.0 ps,
and the second added 4,511 and left +15.2 ps.

4 SRAM clock branch
===================

The specification now states the arrival of each SRAM clock: 20 ps before
the mean register arrival of ``core_clk`` at SS on the routes, within
15 ps (section 14.14). The runs that led to the branch as built are listed
below. Arrivals are from the routed clock table after the ECO (flow
extraction, SS), in ps, against a register mean of 394 to 396 ps.

======  =========================================  ===========  ======  ======  =======  =======
Run     Branch                                     SRAM range   Offset  Spread  Setup    Hold
======  =========================================  ===========  ======  ======  =======  =======
eco-01  f94a2cf: nearest target within 120 um      333.9-418.6  -12.4   84.7    +27.0    +8.9
sram-1  cells barred, branch as eco-01             345.5-481.4  -8.5    136.0   -22.4    +10.6
sram-2  search to 240 um, second pass measured     297.0-355.6  -64.8   58.6    n/k      +8.4
sram-3  aim 20 ps early, pads at global route      369.3-400.1  -5.6    30.8    +25.1    +9.2
sram-4  aim 50 ps early                            370.6-396.7  -9.6    26.1    -18.5    +7.7
sram-5  aim 35 ps early                            369.7-392.0  -12.5   22.3    +16.9    -2.4
sram-6  pad delay 18 ps as routed                  366.5-390.5  -16.8   24.0    n/k      +11.8
sram-7  ECO takes out pads, second ECO round       366.7-389.3  -21.1   22.6    +35.7    +15.2
======  =========================================  ===========  ======  ======  =======  =======

Setup (SS) and hold (FF) are the flow's worst slacks after the ECO, in ps,
and n/k marks a figure whose log a later run of the same build folder
replaced. The cause of each step follows.

- sram-1: with the six cells barred, the branch of eco-01 left one SRAM
  86 ps late. Its setup failure (-22.4 ps) lies in the path-delay group,
  from test_mode and scan_en to the outputs, which the flow bounds and
  sign-off holds constant.
- sram-2: the search widened to 240 um finds a tap near the target for
  every SRAM, but a tap farther away lengthens the branch. A second pass
  that measured the branch again on estimates moved the taps once more,
  and the routed branches came out 40 to 100 ps early.
- sram-3: the tree stage now aims early and the global-route stage puts
  pad buffers (BUFx12f) between the SRAM buffer and its pin up to the
  target. The placement estimate of a long branch missed the routes by 0
  to 50 ps, and branches that landed late could not be padded.
- sram-4 and sram-5: aiming 50 ps early left the SRAMs early, and four
  outputs failed the flow's bound from test_mode and scan_en by up to
  18.5 ps, as in sram-1. At 35 ps the ECO left write-data bit 120 of
  ``u_bank2.u_way2`` and ``u_bank2.u_way3`` with -1.9 and -2.4 ps of
  hold.
- sram-6: each pad was counted at 13 ps and added 18 ps on the routes. The
  pad delay is now 18 ps. Sign-off timing on this layout read setup
  +39.1 ps and hold +4.7 ps, below the 5 ps that the margin should keep,
  which led to the second ECO round.
- sram-7: the ECO takes out pads of the global-route stage from a branch
  that the routes show late, and adds pads to one still early (six removed
  and two added). Every SRAM then lies within 15 ps of its target.

The clock table of sram-7 on the routes is given below.

.. code-block:: text

   Clock      Corner Sinks      Count   Min ps  Mean ps   Max ps  Skew ps Offset ps
   core_clk   ss     register   24773    372.1    395.5    418.1     46.0       0.0
   core_clk   ss     sram          24    366.7    374.4    389.3     22.6     -21.1
   core_clk   ff     register   24773    213.7    233.0    249.4     35.7       0.0
   core_clk   ff     sram          24    218.5    227.9    243.3     24.8      -5.1
   result PASS

The worst SRAM paths are listed below, before (signoff-5 on f94a2cf) and
after (the layout of sram-7), both with sign-off's parasitics and the
``func`` constraints, each corner in a session of its own. The read path
runs from the SRAM output through the tag compare and way select into the
TC register or a way write enable.

==========================================  =======================  ===================================
Path                                        Before                   After
==========================================  =======================  ===================================
SRAM read, setup at SS                      +102.2 (u_bank1.u_way1)  +126.5 (u_lane0.u_ctx)
SRAM read, setup at FF                      +356.3 (u_bank1.u_way3)  +331.3 (u_tracker payload 1)
SRAM read, hold at FF                       +156.9 (u_bank2.u_way3)  +154.3 (u_tracker payload 1)
SRAM write, setup at SS                     +81.5 (u_bank3.u_way1)   +56.3 (u_lane1.u_ctx)
SRAM write, setup at FF                     +356.3 (u_bank1.u_way1)  +388.1 (u_bank0.u_way1)
SRAM write, hold at SS                      +66.5 (u_bank3.u_way0)   +91.8 (u_bank2.u_way1)
SRAM write, hold at FF                      +3.1 (u_bank3.u_way0)    +12.6 (u_bank3.u_way3)
Block, setup at SS (sign-off timing)        +26.3                    +39.2
Block, hold at FF (sign-off timing)         +3.1                     +12.7
==========================================  =======================  ===================================

The routed clock table of the layout of eco-01, made by the same script on
the flow's extraction, is given below for comparison.

.. code-block:: text

   Clock      Corner Sinks      Count   Min ps  Mean ps   Max ps  Skew ps Offset ps
   core_clk   ss     register   24773    364.9    386.6    416.9     52.0       0.0
   core_clk   ss     sram          24    333.9    374.2    418.6     84.7     -12.4
   core_clk   ff     register   24773    209.1    227.3    243.8     34.8       0.0
   core_clk   ff     sram          24    199.8    226.3    252.7     52.8      -1.0

The table's SRAM check, which holds each SRAM clock within 15 ps of its
target on the routes, fails on it for 8 of the 24 SRAMs, two of which are
also over 50 ps from the register mean. On sram-1 it fails for 13, six of
them over 50 ps from the mean. It passes on sram-7.

The write into ``u_lane1.u_ctx`` lost 114 ps of setup against its
+170.0 ps of signoff-5 and is now the worst write. It still keeps 56 ps.
Sign-off slack grew in both modes (``shift`` reads the same hold, and its
setup is bound by the 100 MHz shift clock), so the change was kept. The
sign-off figures of the after column are those of ``signoff run --only
timing`` on the layout of sram-7, which passed its 42 slack items.

5 Not checked
=============

- The SRAM views are typical only, so every SRAM path above is an
  estimate.
- The extraction difference was measured on the layout of f94a2cf. It was
  not measured again on sram-7, whose sign-off hold (+12.7 ps) against the
  flow's +15.2 ps is within it.
- The flow's bound from test_mode and scan_en to the outputs failed in
  sram-1 and sram-4 and passed by +79 ps in sram-7. Sign-off does not time
  these paths (case analysis), and they were not traced further.
- Runs sram-1 to sram-6 were judged on the flow's extraction; only sram-6
  and sram-7 were timed by sign-off.
