.. ----------------------------------------------------------------------
.. risk_broadcast.rst : tracker key broadcast on the signed-off layout
.. ----------------------------------------------------------------------

===============================================
Risk 1: tracker key broadcast in signoff-6
===============================================

1 Setting
=========

The fill key and the invalidation key are compared at every parked tracker
entry (*seim_asr Specification*, section 14.10). This record reads the
release run signoff-6, ``make signoff`` on a clean checkout of commit
f394c24, whose reports are in build/signoff/full of that checkout. Since
signoff-5 on the layout of f94a2cf, six RVT XOR and XNOR cells are barred,
each SRAM clock is built to 20 ps before the register mean, and the ECO
repairs hold to a 15 ps margin in two rounds (record of runs sram-1 to
sram-7). The run's ``func`` timing at SS keeps the worst path of each
endpoint (timing/func/SS/sta.tsv), which gives the slack of the worst
broadcast path but no path detail and no tree figures.

The path detail and the tree table come from queries of the same routed
database (build/layout/final.odb) with the run's own SS parasitics
(parasitics/SS.spef) and the ``func`` constraints, with propagated clocks,
in a session of their own. The query timer gives the run's slack within
0.2 ps on every endpoint named below, and within 0.8 ps on the 3,858
register-to-register endpoints whose worst path starts at the same flop in
both. The run's worst setup path starts at a port (``rsp3_ready``,
+39.2 ps), whose delay sign-off sets against a reference register of its
own, and the query reads +41.1 ps there.

The tree table is written by flow/broadcast_trees.tcl, which ran on this
layout unchanged. Given the pre-ECO parasitics of the same build
(build/layout/route.spef) in place of sign-off's, it fails as it should,
with 75 inv_key and 46 cam_key tree nets without parasitics.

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

The worst path from any broadcast source is still the CAM key into the
merge port's buffer hit. Bit 49 of m1 crosses to the entry compares, and
the 24 entry matches are reduced with the fill wake-up into
``m1_buffer_found``. Signoff-6 gives it +101.3 ps
(``u_tracker.m2_buffer_found$_DFF_P_/D`` from
``u_tracker.m1[49]$_DFF_P_/QN``), against +93.8 ps from bit 12 in
signoff-5. The query's report of the same path is shortened below (ps).

.. code-block:: text

   Startpoint: u_tracker.m1[49]$_DFF_P_
   Endpoint: u_tracker.m2_buffer_found$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
                   36.4    1.3  405.3 ^ u_tracker.m1[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.6   20.4   62.8  468.0 ^ u_tracker.m1[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2   12.0   69.0   41.6  509.6 ^ rebuffer2492/Y (BUFx2_ASAP7_75t_SL)
        1   11.9   64.9   42.6  552.2 v rebuffer2489/Y (INVx2_ASAP7_75t_SL)
        2   13.3   85.3   54.4  606.6 ^ rebuffer2491/Y (INVx2_ASAP7_75t_SL)
       20   14.8   57.9   56.6  663.2 ^ rebuffer2493/Y (BUFx3_ASAP7_75t_SL)
       17   14.4   67.5   41.4  704.6 v rebuffer2490/Y (INVx2_ASAP7_75t_SL)
        1    0.5   40.4   33.9  738.4 ^ _113816_/Y (OAI22xp5_ASAP7_75t_R)
        ...
        1    0.5   11.7   15.6 1148.1 ^ _146582_/Y (OR4x1_ASAP7_75t_SL)
                               1148.2   data arrival time
                               1249.5   data required time
                                101.4   slack (MET)

The path takes 743 ps from the clock pin of m1 to the D pin (769 ps in
signoff-5), against the hand estimate of 500 to 740 ps for the broadcast in
section 14.10. The key's own chain of five repeaters takes 237 ps of it.

The worst paths of the other groups are listed below, with the run's figure
where the endpoint's worst path is the one named. "Hidden" marks an
endpoint whose worst path in the run starts elsewhere. The signoff-5 column
repeats the same row of the earlier record (the run's figure, or the
query's where the path was hidden), whose path started and ended at other
bits for every row but the one into m1.

=========  ===============================  =======================================  =========  =========  =========
Group      Startpoint                       Endpoint                                 signoff-6  Query      signoff-5
=========  ===============================  =======================================  =========  =========  =========
cam_key    ``u_tracker.m1[49]``             ``u_tracker.m2_buffer_found``            +101.3 ps  +101.4 ps  +93.8 ps
inv_key    ``u_cmd_unit.granule[1]``        ``u_fill_link.g_install[3].word_q[12]``  +109.6 ps  +109.7 ps  +95.0 ps
inv_key    ``u_cmd_unit.granule[26]``       ``u_tracker.m1[46]``                     hidden     +224.0 ps  +243.0 ps
fill_wake  ``u_fill_link.fill_wake_id[1]``  ``u_tracker.fetch_state[6][1]``          hidden     +176.1 ps  +164.4 ps
inv_act    ``u_cmd_unit.inv_valid``         ``u_tracker.fetch_state[8][0]``          hidden     +242.9 ps  +255.0 ps
=========  ===============================  =======================================  =========  =========  =========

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
inv_key     56    302      6      502      227.9       465.5-811.2   345.7   335.6    260 um
cam_key     56    425      8      2,065    157.7       539.1-839.5   300.4   234.5    260 um
inv_act     1     8        3      24       123.3       563.0-571.6   8.6     8.6      65 um
fill_wake   8     26       4      192      157.0       513.1-795.8   282.8   216.5    30 um
==========  ====  =======  =====  =======  ==========  ============  ======  =======  =====

Every slew is below the 320 ps limit. The same figures of signoff-5 are set
beside them below, with the worst setup slack through a target of the group.

==========  =========  =======  =====  =======  ==============  =======  ======  =========
Group       Run        Buffers  Depth  Targets  Latest arrival  Per net  Reach   Slack
==========  =========  =======  =====  =======  ==============  =======  ======  =========
inv_key     signoff-5  242      4      513      755.2           261.9    190 um  +95.0 ps
inv_key     signoff-6  302      6      502      811.2           335.6    260 um  +109.7 ps
cam_key     signoff-5  382      6      2,215    854.8           204.9    256 um  +93.7 ps
cam_key     signoff-6  425      8      2,065    839.5           234.5    260 um  +101.4 ps
inv_act     signoff-5  9        5      24       548.1           9.5      42 um   +255.0 ps
inv_act     signoff-6  8        3      24       571.6           8.6      65 um   +242.9 ps
fill_wake   signoff-5  29       4      221      747.6           180.2    48 um   +164.4 ps
fill_wake   signoff-6  26       4      192      795.8           216.5    30 um   +199.5 ps
==========  =========  =======  =====  =======  ==============  =======  ======  =========

The netlist of f394c24 was synthesized again without the six barred cells,
so its compare gates, and with them the target counts, differ from those of
f94a2cf. With the flow's own extraction (build/layout/eco.spef) in place of
the run's, the CAM key's worst slack through its targets is +94.2 ps and its
latest target arrival 843.9 ps (+80.8 ps and 872.7 ps on f94a2cf).

The trees are chains rather than balanced trees. The tree of m1[49] is a
SLVT BUFx2 beside the flop at (226.1, 18.9) um, a SLVT INVx2 53 um west at
(172.6, 24.6), a second one 62 um further west at (110.5, 24.6), a BUFx3
87 um north at (110.3, 111.8) with 20 loads, and an INVx2 at (109.3, 113.4)
with 17. The compare gates of the path stand in a column at x 108 um,
y 114 to 145 um, and the reduction ends beside m2 at (123.1, 117.7) um.
The gates that read the entry keys directly fill the area of x 87 to
131 um, y 106 to 153 um, and each bit's chain ends in repeaters that drive
loads across it.

5 What closes it
================

The RTL keeps the broadcast between registers. The CAM key is the m1
register, the merge results are registered in m2, and the invalidation
match is registered in ``cam_vector`` one cycle ahead of ``inv_valid``
(section 9, step 4). The act itself is one net (``inv_act``) of 8 buffers
with +242.9 ps, and the four arm cycles are not taken as a timing
exception, so the compare closes in a single cycle.

The placement puts the 1,344 entry key flops in one block at the inner
corner of the L, x 87 to 130 um and y 106 to 153 um, across the line
between the south-west corner and the west arm (y 121 um). The fill link's
wake registers (x 127 to 132 um, y 116 to 120 um) stand inside that block,
so the fill wake-up reaches its targets within 30 um. ``inv_valid`` stands
below the block at (95.3, 85.3) um and the act reaches its targets within
65 um.

The command unit's key registers (x 72 to 154 um, y 104 to 132 um) stand
around the block. The key runs up to 260 um to the m1 load mux and the
fill-buffer compares, and keeps +224 ps into m1. Its worst path compares
beside the key register at about (85, 124) um and carries the hit through
three SLVT buffers to the fill link's install word at (225.9, 25.9) um.

The placement of f394c24 splits the CAM key register. Of its 56 key bits,
32 stand beside the entry block (x 74 to 149 um, y 96 to 150 um) and 24
along the south band (x 145 to 232 um, y 5 to 30 um), 21 of them east of
the notch corner at x 161 um. In signoff-5 all 56 stood in the south band,
38 east of the corner. The trees of the south bits cross the corner to
targets up to 260 um away and set the worst slack. The deepest tree of the
group has eight levels of repair buffers.

6 Not checked
=============

- Only setup in ``func`` at SS was examined. Hold on the trees, the FF and
  TT corners and the ``shift`` mode were not, beyond what signoff-6 itself
  passed.
- The path detail and the tree table come from the query timer on the
  run's parasitics, not from the sign-off reports, which keep one path per
  endpoint.
- The signoff-5 figures are those of the earlier record. The layout of
  f94a2cf was not queried again.
- Targets are found by their other inputs (an input from an entry key,
  ``wait_id``, ``parked``, ``ready`` or ``cam_vector`` flop). Sinks that are
  scan inputs or other logic are counted under sinks and left out of the
  arrivals.
- No crosstalk analysis was made on the long chains.
