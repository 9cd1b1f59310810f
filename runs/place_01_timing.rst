.. ----------------------------------------------------------------------
.. place_01_timing.rst : placed timing and the RTL fixes it called for
.. ----------------------------------------------------------------------

==================================================
Runs place-01 to place-03: placed setup at SS
==================================================

1 Setting
=========

Each run synthesized the RTL at TRACKER_ENTRIES = 24 and placed it on the
L outline (``make synth place``), then read setup at SS with the flow
constraints, 5% derates, 30 ps of setup uncertainty and ideal clocks, since
no clock tree is built at placement. Scan flops are swapped and the chains
stitched before the final placement step.

2 place-01: repair of slew and load only
=========================================

On RTL commit 85608af the placement step repaired only slew, capacitance
and fanout. Setup WNS on core_clk was -0.307 ns, with 727 failing
endpoints among the 400 worst of each group. The worst groups were these.

===============================================  ==========  ==========
Endpoint group                                   Worst (ps)  Stages
===============================================  ==========  ==========
rspN_ready to u_laneN.free_slot_q                -307        26
u_fill_link buffer key to way SRAM addr_in       -278        34
u_bankN.is_rec_q to u_bankN.tc_word_q            -255        45
u_bankN.valid_q (valid-bit write decode)         -230
u_laneN.out_word_q (output select)               about -200
u_tracker.m1 (merge port, 43 endpoints)          failing
===============================================  ==========  ==========

3 place-02: setup repair at placement
=====================================

The placement step was given a setup repair pass (``repair_timing -setup
-skip_pin_swap``), so that the placed slack is what the RTL itself can
reach. WNS rose to -0.114 ns and TNS to -4.66 ns on the same RTL. The
remaining misses were the lane's slot accounting behind rspN_ready, the
output select, the merge port and the install path into the way SRAMs, all
logic depth rather than wire.

4 place-03: after the RTL changes
=================================

The RTL was changed at these paths (commits 1067e63 and d001f05).

- The bank reads the four valid bits of the set in IS, beside the SRAM
  read, so TC only compares and selects. Valid-bit writes are registered at
  the end of EC and applied at the end of XR, with forwarding into the row
  read.
- The way SRAM address is a shallow select of the install set, the KEY
  clear set and the lookup set, all from flops.
- The lane builds its slot figures for each outcome of replay_take and
  rspN_ready, which only select at the registers, and its output select
  works from a register of filled slots.
- The fill link registers the install's bank, set and word per bank, and
  stores the unmapped check with the buffer.
- The merge port picks its bank a cycle ahead, the invalidation key is
  compared from the merge register, and the reservation count lags by three
  cycles, which can only make it pessimistic.

The table compares the three runs.

=========  =======  ==========  ==========  ===========  ==========
Run        Commit   WNS (ns)    TNS (ns)    Worst (ns)   Cells
=========  =======  ==========  ==========  ===========  ==========
place-01   85608af  -0.307      -231.6      -0.307       85,384
place-02   85608af  -0.114      -4.66       -0.114       85,384
place-03   d001f05  0.000       0.000       +0.053       91,131
=========  =======  ==========  ==========  ===========  ==========

In place-03 the worst core_clk endpoints are req3_ready (+60 ps), the
merge port's buffer match (+64 ps), the bank's valid row (+65 ps) and the
lane's slot count (+65 ps). The bench passes on d001f05 with 2.593
resolutions per cycle, 4.0 peak and 8-cycle hits. Placed standard-cell area is
15,263 um2 (41,988 um2 with macros), 65.05% of the free L area after
repair.

5 Not checked
=============

These figures have ideal clocks and placement parasitics. Clock tree,
hold, routing and extracted timing are not yet run, and the FF corner was
not read.
