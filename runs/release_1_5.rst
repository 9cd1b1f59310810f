.. ----------------------------------------------------------------------
.. release_1_5.rst : tracker depth, the grade's misses, release 1.5
.. ----------------------------------------------------------------------

====================================================================
Run record: tracker depth and the misses of release 1.4, release 1.5
====================================================================

1 Setting
=========

Release 1.4 made a miss keep its output slot until its replay, so a lane
had at most eight requests in flight and the tracker never held more than
32 entries. At 112 entries the lanes stopped after 32 fetches with every
fill held, and the sustained rate at a 224-cycle round trip was 1.713
resolutions per cycle (limit 2.4). The RTL of 98c2dbf frees the slot after
XR again and adds two rules: a lane offers new requests only while fewer
than ``TRACKER_ENTRIES`` / 2 of its requests are counted from grant to
result, and a ready entry that finds no free slot while all four fill
buffers are in use gives up its buffer and is fetched again, not
installed, once its lane has a free slot.

Sending such an entry back through the lane as a retry was weighed first
and not taken, by reasoning only: new requests that wait in a full window
for a reservation can keep those retries out of the lane while the retries
hold every entry.

2 Tests
=======

The runs below were made on the RTL of 98c2dbf unless a row says
otherwise. deep_workload at depths and round trips other than 112 and 224
was run in a simulator build outside the repository, with both set by
hand.

===============================  ===============================  ===========================
Run                              On e4b6872                       On 98c2dbf
===============================  ===============================  ===========================
tracker_depth, 112 entries       32 fetches, ready low from       112 fetches, every request
                                 cycle 667                        resolved after release
deep_workload, 112 entries,      1.713                            2.596
224-cycle round trip
sign-off bench (12 runs)         2.507 / 4 / 8                    2.516 / 4 / 8
make bench-assert                0 of 12 failed                   0 of 12 failed
pending_retries, window_parked   fail in set-up (8 and 7 misses   pass
                                 parked)
===============================  ===============================  ===========================

In a debug build the stalled_lane, pressure and random runs gave up 16, 12
and 2 buffers and fetched those entries again. With the lane's share gate
removed, the assertion share_never_exceeded fired in the pressure run; with
the tracker's slot check removed, make bench-assert-bad failed on
replay_only_with_slot (19 assertions in run random seed 2).

The sustained rate of deep_workload at other depths and round trips is
given in the specification, section 14.6.

3 Flow
======

The three misses of release 1.4 were read on its layouts and mended in
e2e48ce, built first on the release 1.4 netlists in a separate build:

- Grade, payload SRAMs 2 and 3 clocked 15.8 and 24.9 ps from target: the
  tree stage chose taps on a branch delay measured at one distance, and two
  feeds on one BUFx4 tap delayed it. Branches are now timed again after
  each choice (up to four passes) and a tap takes one SRAM feed.
- Part, register skew 61.1 ps on the routed extraction: long tree nets
  that drive no register (over 150 um) take double spacing.
- Grade, slew of rebuffer10886/Y (329.7 ps at SS): the leakage stage had
  taken its SLVT INVx3 to RVT. The stage now holds every pin to its slew
  limit less 10%.

On the first layouts of 98c2dbf with the flow of release 1.4 (build
build-rtl15, runs g15-1 and p15-1, ``signoff run --only
slack,electrical,clocks``), the part passed slack and electrical and the
grade passed slack and found 8 pins over the slew limit, worst _109179_/Y
at 344.2 ps, every one on a cell that the leakage stage had taken to RVT
(g15-1 and p15-1 in the runs table; their slack figures were not read).
From the grade's report::

  _109179_/Y           0.320000    0.344186   -0.024186 (VIOLATED)
  load_slew30883/A     0.320000    0.340530   -0.020530 (VIOLATED)

The routed clock tables passed (register skew 54.0 and 59.1 ps).

On the layouts with the flow of e2e48ce (runs g15-3 and p15-3): router
violations 0 on both; the grade's leakage stage ended at +1.75 ps of setup
and +12.00 ps of hold on the flow's constraints, and its touch-up took
func at SS from -0.99 to +7.15 ps with 29 swaps; model-check passed on both
grades at the 6 ps bar.

On the part's layout with the flow of e2e48ce, ``signoff run --only
slack,electrical`` (run p15-3q, 3 threads) passed both groups: setup at SS
+9.9 ps, its worst end the port path from core_rst_n to req0_ready, and hold
+9.0 ps. The part's setup at SS had read +49.8 ps in release 1.4; the
cause of the drop was not studied.

4 Sign-off
==========

``make signoff GRADE=1200`` on the build above at ef71be4 (run rel15-g,
49 minutes on 8 threads, layout and views of e2e48ce and 5057029):
SIGNOFF PASS, 29 passed, and every own check passed (design-check,
scan-shift-routed, scan-chains-routed, spares-check, x-check,
audit-netlists, floorplan-check, clock-table-routed, bumps-check,
model-check). Figures: setup +8.6 ps, hold +8.9 ps, cell area 16,896 um2,
power 204.53 mW, bench 2.516 resolutions per cycle and peak 4. The
electrical check passed with no pending row.

A CI trial on a clean clone of a8d347e with an empty HOME passed .ci/run in
44 minutes; the later commits change models, documents and records.

``make signoff`` of the part on 3fa8650 (run rel15-p, 52 minutes on 8
threads, reusing the build of p15-3 and p15-3q, whose stages' inputs were
unchanged): SIGNOFF PASS, 29 passed, and every own check passed, the routed
clock table at the 60 ps bar and model-check at the 6 ps bar. Figures from
its report and own checks:

=========================================  ==========================
Figure                                     rel15-p
=========================================  ==========================
Setup, func, SS / TT / FF                  +9.9 / +141.1 / +202.6 ps
Hold, both modes, SS / TT / FF             +18.8 / +16.4 / +9.0 ps
Cell area, placed cells                    16,683 um2, 115,037
Power at TT, leakage                       179.2 mW, 3.17 mW
Static IR drop                             1.65% (11.5 mV)
Clock skew, port skew, clock slew          48.4 ps, 16.8 ps, 35.0 ps
Routed clock table, register skew SS / FF  49.2 / 39.7 ps
Model against flat, largest difference     -0.80 ps (TT, req1_ready)
Mutants, of all and of control             96.7%, 85%
=========================================  ==========================

The worst setup end is the same as in p15-3q::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: req0_ready (output port clocked by core_clk)
                                        0.5621   data arrival time
                                        0.5720   data required time
                                        0.0099   slack (MET)

The same path in the sign-off report of rel14-p, read again for this
comparison, against rel15-p:

=================================  ==================  ==================
core_rst_n to req0_ready, SS       rel14-p             rel15-p
=================================  ==================  ==================
Reset stem                         5 buffers, 152 ps   6 buffers, 210 ps
Ready logic and output buffer      9 cells, 335 ps     12 cells, 352 ps
Arrival, slack                     487 ps, +84.6 ps    562 ps, +9.9 ps
=================================  ==================  ==================

Most of the 75 ps lies in the reset stem ahead of the ready logic. Why the
stem grew, whether by the placement of the ready logic or by the repair's
buffering, was not studied. In release 1.4 the worst setup end of the part
was another group's, at +49.8 ps.

5 Interface wording
===================

The interface's sentence on hit latency (section 4.2) and its rows on the
second fetch after a give-up (sections 4.1, 4.3 and 6, specification 3.2)
were written again against the RTL of 98c2dbf, with no RTL or layout
change. Two testbenches were written for this around ``seim_asr`` alone
and run with the simulator at 24, 25 and 112 entries; they are not kept
in the tree.

- Directed runs found the exact gates: the lane's share gate counts after
  the second edge from acceptance, and the tracker limit of the grant
  cycle uses the free entries of two cycles before acceptance. Four hits
  at one edge are all taken at the eighth edge with ``TRACKER_ENTRIES`` - 4
  entries in use, and one of them at the twelfth with one entry more, at
  every size run. A lane with ``TRACKER_ENTRIES`` / 2 (rounded down) other
  requests counted holds its hit until a fill returns (113 edges in the
  case with fills returned 100 cycles after the last fetch).
- A random run set (28 seeds of 80,000 cycles over the three sizes) checked
  every hit against the written conditions: of 60,435 hits that met all of
  them, none was late. Of the hits that met the first proposal (counts at
  the accepting edge, a request counted until its result is offered) about
  one in five was late, from a stale fill or retried context fault just
  past, from a fetch reading the lane's context, from the lane's own
  earlier requests, installs and commands. Loosening the tracker bound to
  ``TRACKER_ENTRIES`` - 3, or the lane bound by one, was reported late in
  the directed boundary cases.

Not run: SEC-DED errors, resets during traffic, other clock ratios and
give-ups during the random runs; the conditions that rest on internal state
(items 1 to 4 of the section) were checked from internal signals.

6 Mutant 106 and the sign-off again
===================================

Mutant 106 of the sign-off's draw makes an entry that gives up its fill
buffer stay ready. The draw plants it in tracker entry 19 alone, and it
survived rel15-p and rel15-g: stalled_lane made only entries 0 to 2 and 8
to 12 give up, and no check compared a given-up request's result with its
second fetch. The test now ends with four rounds that make every entry
from 0 to 23 give up (44 give-ups) and checks that the other lanes' misses
resolve while lane 0 stalls, that each key given up is fetched again under
its own ID, and that its result is taken only after that later fill
(2431e0c). On the sign-off's mutated netlist with mutant 106 selected the
run fails::

  BENCH FAIL cycle 9190: lane 0's request of fetch id 19, which gave up its
  fill buffer, was taken by cycle 9136, before the fill of its fetch 2 at
  cycle 9168; expected it to wait for that fill, which otherwise wakes no
  request

Both grades were signed off again on 2a52511 with the layouts unchanged:

=======================  ====================  ====================
Figure                   rel15-p2 (part)       rel15-g2 (grade)
=======================  ====================  ====================
Verdict                  SIGNOFF PASS, 29      SIGNOFF PASS, 29
Own checks               all passed            all passed
Setup, hold              +9.9, +9.0 ps         +8.6, +8.9 ps
Mutants, all / control   96.7% / 90%           96.7% / 85%
Survivors                20, 90, 94            20, 90, 94, 102
=======================  ====================  ====================

Mutant 106 is caught in both. The survivors are listed in signoff/pending
(bench_survivors_1_5); the row of release 1.4's draw is removed.
