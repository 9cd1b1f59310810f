.. ----------------------------------------------------------------------
.. synth_01_depth.rst : first synthesis and the tracker depth
.. ----------------------------------------------------------------------

==========================================
Run synth-01: first synthesis, tracker depth
==========================================

1 Purpose
=========

The first synthesis of the full RTL counts cells by unit, so that
TRACKER_ENTRIES can be set within 24 to 112 to come nearest the planned
85,000 standard-cell instances. Synthesis used the approved cell list, SS
Liberty of the three Vts and the flow constraints (``make synth``), on RTL
commit 85608af.

2 Result
========

The count below is the audit's count of standard-cell instances (macros
excluded) for three depths, each a separate run of ``make synth
TRACKER_ENTRIES=N``.

================  ===========  ================  =========
TRACKER_ENTRIES   Instances    Tracker cells     SLVT
================  ===========  ================  =========
96                118,092      52,485            0.68%
40                91,789       29,371            0.89%
24                85,384       21,184            0.74%
================  ===========  ================  =========

An entry costs about 400 instances, so the count falls by 6,400 from 40 to
24 entries. The rest of the block is about 64,200 instances, against the
plan's estimate of 51,000 for the same units, mostly because each bank
holds 1,861 flops (1,024 valid bits and four pipeline registers of up to
150 bits) and the per-bank miss queues of the tracker hold 32 records.

The count per unit at 24 entries follows.

=================  ========  ======  ===========
Unit               Cells     Flops   Area (um2)
=================  ========  ======  ===========
u_lane0..3 (each)  5,506-    1,792-  826-831
                   5,600     1,800
u_bank0..3 (each)  7,493-    1,861   1,011-1,026
                   7,775
u_tracker          21,184    7,459   3,303
u_fill_link        2,926     953     459
u_cmd_cdc          1,019     534     198
u_fetch_link       844       323     131
u_cmd_unit         530       229     88
u_req_xbar         85        18      10
top level glue     5,264     0       358
=================  ========  ======  ===========

3 Decision
==========

TRACKER_ENTRIES is set to 24, which gives 85,384 instances, the nearest to
85,000 in the accepted range. The bench passes at this depth, with 2.537
resolutions per cycle in the workload run (sign-off bench run
bench_e24), against 2.607 at 96 entries. Only the miss load that the block
absorbs before it stalls drops.

The RTL changes for placed timing (runs place-01 to place-03) raised the
count to 91,131 instances at 24 entries (commit d001f05). A smaller depth
is outside the accepted range, so 24 stays the depth nearest the plan.

4 Not checked
=============

Timing in this run is the synthesis estimate only. Its worst endpoints are
the output-slot count behind rspN_ready (about -400 ps) and the install
path from a fill buffer into the bank request register (about -100 ps),
which placement must confirm.
