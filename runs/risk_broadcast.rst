.. ----------------------------------------------------------------------
.. risk_broadcast.rst : tracker key broadcast on the signed-off layout
.. ----------------------------------------------------------------------

===============================================
Risk 1: tracker key broadcast in signoff-5
===============================================

1 Setting
=========

The fill key and the invalidation key are compared at every parked tracker
entry (*seim_asr Specification*, section 14.10). This record reads the
sign-off run signoff-5 on the layout of commit f94a2cf, whose reports are
in build/signoff/full-3. Its ``func`` timing at SS keeps the worst path of
each endpoint (timing/func/SS/sta.tsv), which gives the slack of the worst
broadcast path but no path detail and no tree figures.

The path detail and the tree table come from queries of the same routed
database (build/r3/final.odb) with the run's own SS parasitics
(parasitics/SS.spef) and the ``func`` constraints, with propagated clocks.
The query timer reproduces the run's worst setup path within 0.6 ps, and
every register-to-register endpoint compared below within 0.3 ps. The tree
table is written by flow/broadcast_trees.tcl.

2 Key net groups
================

The broadcast reaches the entries through four groups of nets, listed
below. The CAM key register m1 is loaded from the miss queues, and with the
invalidation key while a command is armed (section 9, step 4), so merges and
invalidations share its tree.

=========  =================================================  ====  ======================================
Group      Source flops                                       Nets  Targets (compare inputs)
=========  =================================================  ====  ======================================
inv_key    ``u_cmd_unit.pasid``, ``u_cmd_unit.granule``       56    m1 load mux, fill-buffer compares
cam_key    ``u_tracker.m1[55:0]``                             56    entry key compares of the 24 entries
inv_act    ``u_cmd_unit.inv_valid``                           1     entry updates with ``cam_vector``
fill_wake  ``u_fill_link.fill_wake_id``, ``fill_wake_valid``  8     entry ``wait_id`` compares and wake-up
=========  =================================================  ====  ======================================

3 Worst path
============

The worst path from any broadcast source is the CAM key into the merge
port's buffer hit. Bit 12 of m1 crosses to the entry compares, and the 24
entry matches are reduced with the fill wake-up into ``m1_buffer_found``.
Signoff-5 gives it +93.8 ps (``u_tracker.m2_buffer_found$_DFF_P_/D`` from
``u_tracker.m1[12]$_DFF_P_/QN``). The query's report of the same path is
shortened below (ps).

.. code-block:: text

   Startpoint: u_tracker.m1[12]$_DFF_P_
   Endpoint: u_tracker.m2_buffer_found$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
                   30.0    1.7  389.4 ^ u_tracker.m1[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1    0.6   29.3   83.8  473.2 v u_tracker.m1[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2   20.1   69.9   46.6  519.8 v rebuffer9683/Y (BUFx3_ASAP7_75t_L)
        5   18.2   59.2   62.9  582.7 v rebuffer27274/Y (BUFx3_ASAP7_75t_SL)
       25   17.9  120.8   89.2  671.9 ^ rebuffer2397/Y (INVx2_ASAP7_75t_L)
        2    2.2   51.0   53.4  725.3 v rebuffer2396/Y (INVx1_ASAP7_75t_R)
        1    0.7   45.7   33.2  758.5 ^ _111411_/Y (XNOR2xp5_ASAP7_75t_R)
        ...
        1    0.5   13.7   19.9 1158.2 ^ _151290_/Y (OR5x1_ASAP7_75t_SL)
                               1158.2   data arrival time
                               1251.8   data required time
                                 93.7   slack (MET)

The path takes 769 ps from the clock pin of m1 to the D pin, against the
hand estimate of 500 to 740 ps for the broadcast in section 14.10. The
worst paths of the other groups are listed below, with the run's figure
where the endpoint's worst path is the one named.

=========  ===============================  =======================================  =========  =========
Group      Startpoint                       Endpoint                                 signoff-5  Query
=========  ===============================  =======================================  =========  =========
cam_key    ``u_tracker.m1[12]``             ``u_tracker.m2_buffer_found``            +93.8 ps   +93.7 ps
inv_key    ``u_cmd_unit.granule[29]``       ``u_fill_link.g_install[3].word_q[64]``  +95.0 ps   +95.0 ps
inv_key    ``u_cmd_unit.granule[26]``       ``u_tracker.m1[46]``                     hidden     +243.0 ps
fill_wake  ``u_fill_link.fill_wake_id[1]``  ``u_tracker.ready[8]``                   +164.4 ps  +164.4 ps
inv_act    ``u_cmd_unit.inv_valid``         ``u_tracker.fetch_state[18][0]``         hidden     +255.0 ps
=========  ===============================  =======================================  =========  =========

"Hidden" marks an endpoint whose worst path in the run starts elsewhere.

4 Buffer trees
==============

The trees of each group at SS are given below, from the table of
flow/broadcast_trees.tcl. A tree runs from the source flop through buffers
and inverters to the first other cell. Depth counts repeater levels,
arrivals are late arrivals from the clock edge at the ``core_clk`` port,
and the spread is taken over the targets of the whole group and, in the
next column, of one net. The reach is the farthest target from its source
flop, as the sum of the x and y distances. Times are in ps.

==========  ====  =======  =====  =======  ==========  ============  ======  =======  =====
Group       Nets  Buffers  Depth  Targets  Slew (ps)   Arrival (ps)  Spread  Per net  Reach
==========  ====  =======  =====  =======  ==========  ============  ======  =======  =====
inv_key     56    242      4      513      174.0       442.8-755.2   312.3   261.9    190 um
cam_key     56    382      6      2,215    150.2       536.8-854.8   317.9   204.9    256 um
inv_act     1     9        5      24       139.7       538.6-548.1   9.5     9.5      42 um
fill_wake   8     29       4      221      136.1       523.9-747.6   223.7   180.2    48 um
==========  ====  =======  =====  =======  ==========  ============  ======  =======  =====

Every slew is below the 320 ps limit. With the flow's own extraction
(build/r3/eco.spef) in place of the run's, the CAM key's worst slack
through its targets is +80.8 ps and its latest target arrival 872.7 ps.

The trees are chains rather than balanced trees. The tree of m1[12] is a
buffer beside the flop at (222.8, 21.1) um, a SLVT BUFx3 85 um west at
(139.0, 20.8), an INVx2 at (111.1, 95.3), and three inverters at about
(112.8, 114 to 118) that feed the compare gates. The compare gates of all
entries stand in a column at x 108 to 113 um, y 95 to 137 um, and each
bit's chain taps that column at several heights, which makes most of the
per-net spread.

5 What closes it
================

The RTL keeps the broadcast between registers. The CAM key is the m1
register, the merge results are registered in m2, and the invalidation
match is registered in ``cam_vector`` one cycle ahead of ``inv_valid``
(section 9, step 4). The act itself is one net (``inv_act``) of 9 buffers
with +255 ps, and the four arm cycles are not taken as a timing exception,
so the compare closes in a single cycle.

The placement puts the 1,344 entry key flops in one block at the inner
corner of the L, x 105 to 141 um and y 104 to 150 um, across the line
between the south-west corner and the west arm (y 121 um). The fill link's
wake registers (x 101 to 106 um, y 108 to 139 um) and the command unit's
key registers (x 117 to 157 um, y 91 to 106 um) stand beside that block, so
the fill wake-up reaches its targets within 48 um and the act within 42 um.
The command unit's key runs up to 190 um to the m1 load mux and the
fill-buffer compares, and keeps +243 ps into m1. The CAM key register
stands with the miss queues along the south band (x 114 to 234 um, y 6 to
87 um, 38 of its 56 key bits east of the notch corner at x 161 um). Its
tree is the one that crosses the corner, with a reach of 256 um and six
levels of repair buffers, and it sets the worst slack.

6 Not checked
=============

- Only setup in ``func`` at SS was examined. Hold on the trees, the FF and
  TT corners and the ``shift`` mode were not, beyond what signoff-5 itself
  passed.
- The path detail and the tree table come from the query timer on the
  run's parasitics, not from the sign-off reports, which keep one path per
  endpoint.
- Targets are found by their other inputs (an input from an entry key,
  ``wait_id``, ``parked``, ``ready`` or ``cam_vector`` flop). Sinks that are
  scan inputs or other logic are counted under sinks and left out of the
  arrivals.
- No crosstalk analysis was made on the long chains.
