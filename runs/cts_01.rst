.. ----------------------------------------------------------------------
.. cts_01.rst : clock trees, SRAM clocks and hold repair
.. ----------------------------------------------------------------------

=============================================
Run cts-01: clock trees and repair after them
=============================================

1 Purpose
=========

The placed layout of RTL commit df8d311 (24 tracker entries) gets its clock trees, its SRAM clocks and its setup and
hold repair (``make cts``). Setup is repaired at SS and hold at SS and FF,
both corners loaded in one session. The clock figures are taken with
``make clock-table``, which fails on a clock without a tree, on register
skew over 60 ps or on an SRAM clock more than 50 ps from the mean register
arrival, at either corner.

2 Trees
=======

Both trees are built from LVT buffers on M5 wire values with a skew bound
of 40 ps. The tree builder reported the figures below, before the SRAMs
were hung on the core_clk tree.

=========  =====  ========  ===============  =========  ==========  =========
Clock      Sinks  Buffers   Latency (ps)     Skew (ps)  Slew (ps)   Root at
=========  =====  ========  ===============  =========  ==========  =========
core_clk   24773  2,143     337.6 - 371.0    33.4       45.1        (5.5, 72.6)
cmd_clk    317    31        145.1 - 149.8    4.7        25.4        (150.3, 118.8)
=========  =====  ========  ===============  =========  ==========  =========

The core_clk pin is at (0, 80.1) on the west edge and the cmd_clk pin at
(161.0, 120.9) at the notch corner, so each root buffer stands about
10 um from its pin. The builder warned that core_clk reaches its clock
gates 210.9 ps before its last register, which is the depth of a gated
branch and not skew between registers. It also kept back 50 ps for
legalizing and routing, more than the 40 ps bound, so it built the trees
balanced, with no skew spent on timing.

3 SRAM clocks
=============

Every SRAM clock pin sits at the top end of its channel. For the way
SRAMs that is the far end from the logic strip, about 85 um of wire from
the nearest row. Each SRAM therefore gets
its own buffer at the channel mouth, fed by a second buffer beside a tap
of the ungated tree. The branch measured 36 to 42 ps for the context and
payload SRAMs and 102 to 106 ps for the way SRAMs, so the way SRAMs hang
on taps several levels above the leaves.

The first try hung each SRAM straight on the parent of the nearest ungated
leaf. Few ungated leaves lie in the bank strips, so six south-arm SRAMs
shared one far net and came 577 ps after the clock edge at SS, about
200 ps after the registers, and hold repair padded their inputs. A second
try chose the tap by arrival but hung the SRAM buffer on it without the
feed, so that each chosen tap drove up to 120 um of extra wire. The table
below compares the runs. The first also had a hold margin of 10 ps and no
HB cells, the others 3 ps with HB cells.

=======================================  ============  ============  ===========
Figure                                   Nearest leaf  Tap, no feed  Final
=======================================  ============  ============  ===========
Latest SRAM clock at SS (ps)             578           473 (*)       482
Skew at SS, registers (ps)               not taken     124.5 (*)     41.1
Hold endpoints before repair             12,508        6,052         5,877
Hold cells inserted                      16,868        11,268        11,336
Standard-cell instances                  119,649       113,971       113,973
=======================================  ============  ============  ===========

(*) Registers and SRAMs together, by a fault of the table script that was
mended before the final run. Whether the feed buffer itself lowers the
register skew was therefore not measured.

The final clock table follows (late arrivals with derates, SRAM offset
against the register mean).

=========  ======  ========  ======  =======  ========  =======  ========  ==========
Clock      Corner  Sinks     Count   Min ps   Mean ps   Max ps   Skew ps   Offset ps
=========  ======  ========  ======  =======  ========  =======  ========  ==========
core_clk   ss      register  24773   380.2    402.2     421.2    41.1      0.0
core_clk   ss      sram      24      361.8    387.9     482.4    120.6     -14.3
core_clk   ff      register  24773   223.8    241.7     257.3    33.4      0.0
core_clk   ff      sram      24      222.2    254.6     332.0    109.8     12.9
cmd_clk    ss      register  317     178.2    180.7     182.9    4.7       0.0
cmd_clk    ff      register  317     91.5     95.8      97.3     5.8       0.0
=========  ======  ========  ======  =======  ========  =======  ========  ==========

The table fails on three way SRAMs of bank 3, whose clocks come 53.8 to
80.2 ps after the register mean at SS and 66.0 to 90.2 ps at FF. No tap
near the south-east corner is early enough for a branch of 104 ps. The
SRAMs as a whole come later at FF than at SS relative to the registers,
because their branch is mostly wire, which does not speed up at FF.

4 Repair
========

The SDC is read again after the tree with ``::clock_tree_built`` set, so
that every port delay takes a reference pin. Setup was then repaired with
pin swaps off, and hold with a margin of 3 ps, with the HB delay cells
freed for hold repair alone. The figures after each step follow.

=====================================  ==========  ==========  ==========
Step                                   Setup SS    Hold SS     Hold FF
=====================================  ==========  ==========  ==========
Tree built, SDC read again (ps)        -362.09     -70.85 (*)  -70.85 (*)
After setup and hold repair (ps)       +1.90       +16.57      +4.26
=====================================  ==========  ==========  ==========

(*) Worst of both corners, which the log gives as one figure.

Before repair the worst setup ends were clock gate enables in the tracker
(u_tracker.g_queue[2].g_slot[3].u_gate.u_icg/ENA), whose gates are clocked
about 200 ps before the registers. Most hold ends before repair are scan
inputs at FF. In a diagnostic run of an earlier setting, 3,183 of the
3,941 ends that missed hold at FF were scan inputs, where neighbours of a
chain stitched by location sit on different leaves. Hold repair used 7,996 HB1xp67, 2,514 HB2xp67 and 401
HB3xp67 cells. The audit of the netlist written from the database passed:
no banned instance, SLVT at 4.14% of 113,973 instances.

Standard-cell area grew from 15,263 um2 after placement to 16,461 um2, and
utilization from 55% to 57% of the core.

5 Run time
==========

The stage took 54 to 88 s of wall time on 8 threads (2.4 GB peak),
depending on the load of the machine. The clock table takes 14 s.

6 Not checked
=============

* The FF Liberty of the RVT SIMPLE group (dated 250407 inside the 211120
  file) lacks an A-to-Y arc that the SS view has for six XOR and XNOR
  cells, and the timer passes these arcs by, so hold through them is not
  timed at FF.
* Timing is on placement estimates, and the SRAM branches are long wires
  whose estimate may differ most from the routed value.
* Clock slew was read at SS only, not at typical.
