.. ----------------------------------------------------------------------
.. risk_crossbar.rst : lane-bank crossing of both arms in signoff-5
.. ----------------------------------------------------------------------

=================================================
Risk 2: lane-bank crossing in signoff-5
=================================================

1 Setting
=========

The sixteen way SRAMs stand on both arms of the notch, and their 128-bit
reads return to the lanes in the south-west corner (*seim_asr
Specification*, sections 13.1 and 14.8). This record reads the sign-off run
signoff-5 on the layout of commit f94a2cf, whose reports are in
build/signoff/full-3, and covers both directions of the crossing at SS in
``func`` mode.

- Issue (IS) runs from the lanes' registered request bits and the
  allocator through the request crossbar to each bank's IS registers and
  way SRAM pins.
- Return runs from each bank's TC register, which holds the selected word,
  through EC to the bank's miss-queue credit beside the allocator, and from
  the EC register through the response crossbar (XR) to the lanes' output
  slots.

The run keeps the worst path of each endpoint (timing/func/SS/sta.tsv).
The worst path into each group and its detail come from queries of the
same routed database (build/r3/final.odb) with the run's SS parasitics and
the ``func`` constraints. The query timer agrees with the run within 0.3 ps
on every endpoint compared here.

2 Worst paths
=============

The worst path of each group and bank is given below. The signoff-5 column
holds the run's figure where the endpoint's worst path is the path named,
and "hidden" where another path to the same endpoint is worse. Banks 0 and 1
are in the west arm, banks 2 and 3 under the notch in the south arm.

====  ========  ====================================================================  =========  =========
Bank  Group     Startpoint to endpoint                                                signoff-5  Query
====  ========  ====================================================================  =========  =========
0     IS        ``u_req_xbar.grant_ptr_q[1]`` to ``u_bank0.is_row_q[3]``              +69.5 ps   +69.6 ps
1     IS        ``u_lane0.win_bank_req_q[1]`` to ``u_bank1.is_row_q[2]``              +74.5 ps   +74.4 ps
2     IS        ``u_req_xbar.grant_ptr_q[4]`` to ``u_bank2.is_row_q[0]``              +79.8 ps   +79.9 ps
3     IS        ``u_bank3.queue_use_q[0]`` to ``u_bank3.is_row_q[0]``                 +62.7 ps   +62.8 ps
2     IS, SRAM  ``u_lane1.win_bank_req_q[2]`` to ``u_bank2.u_way0.u_ram/addr_in[0]``  +177.0 ps  +176.8 ps
0     credit    ``u_bank0.tc_word_q[36]`` to ``u_bank0.queue_use_q[2]``               +78.7 ps   +78.8 ps
1     credit    ``u_bank1.tc_word_q[103]`` to ``u_bank1.queue_use_q[3]``              +63.8 ps   +63.9 ps
2     credit    ``u_bank2.tc_word_q[105]`` to ``u_bank2.queue_use_q[3]``              +56.0 ps   +55.9 ps
3     credit    ``u_bank3.tc_word_q[15]`` to ``u_bank3.queue_use_q[3]``               +45.8 ps   +45.8 ps
0     XR        ``u_bank0.ec_lookup_q`` to lane 0 slot 2 clock gate                   hidden     +128.1 ps
1     XR        ``u_bank1.ec_lookup_q`` to lane 0 slot 2 clock gate                   hidden     +116.4 ps
2     XR        ``u_bank2.ec_res_q[108]`` to lane 0 slot 2 clock gate                 hidden     +109.5 ps
3     XR        ``u_bank3.ec_res_q[109]`` to lane 0 slot 2 clock gate                 +106.8 ps  +106.9 ps
3     XR, word  ``u_bank3.ec_res_q[108]`` to ``u_lane2.g_slot[7].word_q[77]``         +137.2 ps  +137.0 ps
====  ========  ====================================================================  =========  =========

The worst path of the crossing is the return of bank 3's read to its
credit counter, +45.8 ps. The bank's TC word enters the SEC-DED syndrome
in the south arm at about (270, 21) um, and the miss decision runs west
along the south band to the credit counter at (86.1, 88.8) um beside the
allocator. The query's report is shortened below (ps).

.. code-block:: text

   Startpoint: u_bank3.tc_word_q[15]$_DFF_P_
   Endpoint: u_bank3.queue_use_q[3]$_SDFF_PP0_
   Fanout    Cap   Slew  Delay   Time   Description
                   30.9    0.0  396.6 ^ u_bank3.tc_word_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    2.7   53.5  105.6  502.1 v u_bank3.tc_word_q[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.8   47.7   56.5  558.7 v _107873_/Y (XNOR2xp5_ASAP7_75t_R)
        ...
        1   10.9   65.8   24.7  969.6 v _148453_/Y (NOR2x2_ASAP7_75t_SL)
        1   13.7   50.1   35.0 1004.7 ^ _148454_/Y (INVx5_ASAP7_75t_SL)
        1   10.2   34.5   23.8 1028.5 v rebuffer10905/Y (INVx5_ASAP7_75t_SL)
        3   10.3   34.8   24.7 1053.2 ^ rebuffer10904/Y (INVx5_ASAP7_75t_SL)
        3    5.5   21.8   17.4 1070.6 v rebuffer7210/Y (INVx4_ASAP7_75t_SL)
        ...
        1    0.7   32.8   15.9 1202.9 ^ _158960_/Y (NOR2xp67_ASAP7_75t_L)
                               1203.0   data arrival time
                               1248.8   data required time
                                 45.8   slack (MET)

Eight XOR and XNOR levels of the syndrome take 353 ps. The four SLVT
inverters from (202.8, 25.4) to (99.5, 72.6) um carry the decision about
150 um in 101 ps.

3 What closes it
================

The RTL registers the lanes' per-bank request bits in the window, so IS
starts from flops (section 14.8), and keeps SEC-DED correction off the hit
path, so EC only computes the syndrome beside the checks (section 14.9).
The result is registered at EC, and XR carries only the crossbar and the
slot write.

The placement puts the lanes' request bits, the allocator and the credit
counters of all four banks together at x 68 to 88 um, y 83 to 93 um. The
EC registers of each bank lie along the south band between the bank and
the lanes (x 26 to 251 um, y 3 to 67 um for banks 2 and 3), so the return
distance is shared by EC and XR. The IS paths end at the bank's valid-row
register beside its strip, for bank 3 at (261.0, 16.7) um, and the way
SRAMs' address pins keep +177 ps, against the 152 ps margin of the hand
budget in section 14.8.

Repair drives the long wires with SLVT inverters of drive 4 and 5 and an
OR2x6, spaced 38 to 76 um apart. Bank 3, at the far end of the south arm,
holds the worst path in both directions (IS +62.7 ps, credit +45.8 ps).

4 Not checked
=============

- Only setup in ``func`` at SS was examined. Hold, the FF and TT corners and
  the ``shift`` mode were not, beyond what signoff-5 itself passed.
- The SRAM timing views are typical only, so the IS paths into the macro
  pins rest on estimated setup times.
- Path detail and hidden paths come from the query timer on the run's
  parasitics. The sign-off reports keep one path per endpoint.
- No crosstalk analysis was made on the long wires of the south band.
