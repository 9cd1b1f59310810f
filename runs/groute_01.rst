.. ----------------------------------------------------------------------
.. groute_01.rst : global route after the clock trees
.. ----------------------------------------------------------------------

=========================================
Run groute-01: global route of cts-01
=========================================

1 Purpose
=========

The database of run cts-01 (RTL commit df8d311) is routed globally on M2
to M7, with M1 left to pin access and M8 and M9 to the supply mesh
(``make groute``). The run decides whether detailed routing can start,
which needs zero overflow and setup and hold nearly met on the global
routes (``estimate_parasitics -global_routing``).

2 Capacity
==========

The way channels are 6.574 um wide and hold 182 tracks of M3, 136 of M5
and 102 of M7, 420 in all, for the about 396 nets that the floorplan
planned through each. M4 runs horizontally on ASAP7 and only carries the
SRAM pins into the channel. The vertical layers therefore keep all but a
tenth of their capacity. Two settings of the horizontal layers were run,
as listed below.

=========  ====  ====  ====  ====  ====  ====
Run        M2    M3    M4    M5    M6    M7
=========  ====  ====  ====  ====  ====  ====
groute-01  0.50  0.10  0.30  0.10  0.20  0.10
groute-02  0.30  0.10  0.15  0.10  0.10  0.10
=========  ====  ====  ====  ====  ====  ====

3 Result
========

Neither run reached zero overflow after 50 rounds. The final congestion
report of groute-02 follows.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              614342        177536           28.90%             3 /  0 / 95
  M3             1173998        407541           34.71%             0 /  2 / 11
  M4              839781        398401           47.44%             1 /  0 / 57
  M5             1403194        231252           16.48%             0 /  1 /  3
  M6             1132028        385163           34.02%             1 /  0 / 97
  M7             1200683        263910           21.98%             0 /  1 /  1
  Total          6364026       1863803           29.29%             5 /  4 / 264

The router named the area from (155.0, 3.4) to (157.3, 5.7) um as the
tightest, at 123% of what detailed routing can fill, with 2.8% of the die
over 100%.

The overflow of both runs is given below by region, summed from the
congestion report's gcell markers. Nearly all of it is horizontal.

=========================================  =========  =========
Region                                     groute-01  groute-02
=========================================  =========  =========
South edge middle (x 78 to 161, y 0-32)    509        146
South arm strip (x 161 to 321, y 0-32)     240        35
South arm way row                          244        25
South-west corner, rest                    176        58
West arm                                   0          0
Total (tracks)                             1,169      264
=========================================  =========  =========

The hot spot is the south edge between the payload SRAM pair at x 118 to
158 and the mouth of the south arm, where the tracker, the fetch and fill
links and their pins meet the traffic from the south-west corner to banks
2 and 3. The payload SRAMs block M1 to M4 up to y 22, and the way row of
the south arm blocks them from y 34, so horizontal wires between the two
halves pass through a strip about 10 um high or over the macros on M6.

The way channels are not crowded. The nets whose guides cross the middle
height of each channel are counted below for groute-02, against the
tracks inside the channel. Channels 8 and 9 are those of the context SRAM
pairs.

=======  ===================  =========  =========  =========  ==========
Channel  x (um)               M3         M5         M7         All
=======  ===================  =========  =========  =========  ==========
0        17.260 - 23.834      0 / 182    5 / 136    3 / 102    8 / 420
1        57.274 - 63.848      40 / 182   31 / 136   41 / 102   111 / 420
2        97.288 - 103.862     0 / 182    5 / 136    6 / 102    11 / 420
3        137.302 - 143.876    44 / 182   31 / 136   33 / 102   105 / 420
4        177.316 - 183.890    24 / 182   13 / 136   19 / 102   55 / 420
5        217.330 - 223.904    1 / 182    5 / 136    4 / 102    10 / 420
6        257.344 - 263.918    40 / 182   18 / 136   34 / 102   88 / 420
7        297.358 - 303.932    9 / 182    11 / 136   14 / 102   33 / 420
8        36.720 - 43.294      49 / 182   31 / 136   31 / 102   110 / 420
9        36.720 - 43.294      35 / 182   22 / 136   19 / 102   75 / 420
=======  ===================  =========  =========  =========  ==========

At most 111 of the 420 tracks are used at mid-height, far below the 396
nets of the plan, because most SRAM nets leave the channel near their pin
upward to M5 to M7 over the macros. Channels 0, 2 and 5 carry almost
nothing at mid-height, which was not looked into.

4 Timing on the global routes
=============================

Timing with wires estimated from the global routes is given below
against the placement estimate of cts-01.

=====================================  ========  ==========  ==========
Figure                                 cts-01    groute-01   groute-02
=====================================  ========  ==========  ==========
Setup WNS at SS (ps)                   +1.90     -94.69      -55.02
Setup TNS at SS (ps)                   0.00      -1,880.03   -494.42
Hold, worst at FF (ps)                 +4.26     -17.74      -28.80
Hold TNS (ps)                          0.00      -667.02     -578.56
=====================================  ========  ==========  ==========

The worst setup ends of groute-02 are output-slot words of the lanes
(u_lane0.out_word_q[65], -55.02 ps) and the fill buffers' mapped flags
(-33.18 ps), both at the crowded south edge. The worst hold ends are write
data of the payload SRAMs at FF (u_tracker.g_payload[2].u_payload.u_ram
/wd_in[30], -28.80 ps), whose clock branch is long wire and reads later on
the routes than on the placement estimate.

5 Decision
==========

Detailed routing is not started, and no routing stage is added. The
overflow is a floorplan matter at the south edge middle and cannot be
cured by the layer adjustments of this stage. The settings of groute-02
stay, as the better of the two.

6 Run time and what was not checked
===================================

Each global route took 32 to 42 s of wall time on 8 threads (1.6 GB
peak). groute-02 was run by hand on the same cts-01 database, with the
stage's script and the changed settings. The routes were not repaired for
timing, and no congestion picture was made.
