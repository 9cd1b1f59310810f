.. ----------------------------------------------------------------------
.. risk_crossbar.rst : lane-bank crossing of both arms in signoff-6
.. ----------------------------------------------------------------------

=================================================
Risk 2: lane-bank crossing in signoff-6
=================================================

1 Setting
=========

The sixteen way SRAMs stand on both arms of the notch, and their 128-bit
reads return to the lanes in the south-west corner (*seim_asr
Specification*, sections 13.1 and 14.8). This record reads the release run
signoff-6, ``make signoff`` on a clean checkout of commit f394c24, whose
reports are in build/signoff/full of that checkout, and covers both
directions of the crossing at SS in ``func`` mode. Since signoff-5 on the
layout of f94a2cf, six RVT XOR and XNOR cells are barred, each SRAM clock is
built to 20 ps before the register mean, and the ECO repairs hold to a
15 ps margin in two rounds (record of runs sram-1 to sram-7).

- Issue (IS) runs from the lanes' registered request bits and the
  allocator through the request crossbar to each bank's IS registers and
  way SRAM pins.
- Return runs from each bank's TC register, which holds the selected word,
  through EC to the bank's miss-queue credit beside the allocator, and from
  the EC register through the response crossbar (XR) to the lanes' output
  slots.

The run keeps the worst path of each endpoint (timing/func/SS/sta.tsv).
The worst path into each group and its detail come from queries of the
same routed database (build/layout/final.odb) with the run's SS parasitics
and the ``func`` constraints, in a session of their own. The query timer
agrees with the run within 0.6 ps on every endpoint compared here, and
within 0.2 ps on all of them but the SRAM address pin.

2 Worst paths
=============

The worst path of each group and bank is given below. The signoff-6 column
holds the run's figure where the endpoint's worst path is the path named,
and "hidden" where another path to the same endpoint is worse. The
signoff-5 column repeats the same row of the earlier record (the run's
figure, or the query's where the path was hidden), whose path may start and
end at other bits. Banks 0 and 1 are in the west arm, banks 2 and 3 under
the notch in the south arm.

====  ========  ====================================================================  =========  =========  =========
Bank  Group     Startpoint to endpoint                                                signoff-6  Query      signoff-5
====  ========  ====================================================================  =========  =========  =========
0     IS        ``u_lane1.win_bank_req_q[0]`` to ``u_bank0.is_row_q[2]``              +96.7 ps   +96.6 ps   +69.5 ps
1     IS        ``u_bank1.queue_use_q[3]`` to ``u_bank1.is_row_q[1]``                 +108.0 ps  +107.9 ps  +74.5 ps
2     IS        ``u_bank2.queue_use_q[0]`` to ``u_bank2.is_row_q[0]``                 +106.7 ps  +106.7 ps  +79.8 ps
3     IS        ``u_bank3.queue_use_q[3]`` to ``u_bank3.is_row_q[0]``                 +84.5 ps   +84.6 ps   +62.7 ps
1     IS, SRAM  ``u_bank1.queue_use_q[3]`` to ``u_bank1.u_way0.u_ram/addr_in[4]``     +203.8 ps  +203.2 ps  +177.0 ps
0     credit    ``u_bank0.tc_word_q[105]`` to ``u_bank0.queue_use_q[3]``              +118.1 ps  +118.1 ps  +78.7 ps
1     credit    ``u_bank1.tc_word_q[105]`` to ``u_bank1.queue_use_q[3]``              hidden     +127.0 ps  +63.8 ps
2     credit    ``u_bank2.tc_word_q[111]`` to ``u_bank2.queue_use_q[3]``              +77.9 ps   +78.0 ps   +56.0 ps
3     credit    ``u_bank3.tc_word_q[76]`` to ``u_bank3.queue_use_q[3]``               +102.1 ps  +102.2 ps  +45.8 ps
0     XR        ``u_bank0.ec_lookup_q`` to ``u_lane2.g_slot[7].word_q[76]``           hidden     +123.8 ps  +128.1 ps
1     XR        ``u_bank1.ec_res_q[109]`` to ``u_lane2.g_slot[7].word_q[76]``         hidden     +139.6 ps  +116.4 ps
2     XR        ``u_bank2.ec_lookup_q`` to ``u_lane2.g_slot[7].word_q[76]``           hidden     +126.1 ps  +109.5 ps
3     XR        ``u_bank3.ec_lookup_q`` to ``u_lane2.g_slot[7].word_q[76]``           hidden     +121.8 ps  +106.8 ps
2     XR, word  ``u_bank2.ec_res_q[108]`` to ``u_lane2.g_slot[7].word_q[76]``         hidden     +132.2 ps  +137.2 ps
====  ========  ====================================================================  =========  =========  =========

Every XR path now ends at the same slot word bit, whose worst path in the
run comes from the tracker's replay (+112.5 ps). In signoff-5 the XR rows
ended at the clock gate of lane 0 slot 2, and the word row came from bank 3.
The worst SRAM address path is now the one from bank 1's credit counter.
The worst from the lanes and the crossbar is +222.5 ps
(``u_req_xbar.grant_ptr_q[3]`` to the same pin).

The worst path of the crossing is now the return of bank 2's read to its
credit counter, +77.9 ps (+45.8 ps from bank 3 in signoff-5). The bank's
TC word bit 111 at (218.1, 27.3) um enters the SEC-DED syndrome in the
south arm at about (221, 12) um, and the miss decision runs west along the
south band to the credit counter at (82.1, 90.5) um beside the allocator.
The query's report is shortened below (ps).

.. code-block:: text

   Startpoint: u_bank2.tc_word_q[111]$_DFF_P_
   Endpoint: u_bank2.queue_use_q[3]$_SDFF_PP0_
   Fanout    Cap   Slew  Delay   Time   Description
                   31.0    0.9  406.8 ^ u_bank2.tc_word_q[111]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        5    5.8   85.3  126.9  533.7 v u_bank2.tc_word_q[111]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2    2.0   53.1   54.7  588.4 v _094481_/Y (XNOR2xp5_ASAP7_75t_L)
        ...
        1    6.2   33.0   34.9  923.0 v _148972_/Y (OR2x2_ASAP7_75t_SL)
        1   11.7   40.4   24.2  947.1 ^ rebuffer7252/Y (INVx4_ASAP7_75t_SL)
        1    9.1   32.2   22.4  969.5 v rebuffer10904/Y (INVx4_ASAP7_75t_SL)
        2   10.0   38.2   24.8  994.3 ^ rebuffer10906/Y (INVx4_ASAP7_75t_SL)
        3    5.9   23.4   19.6 1014.0 v rebuffer7253/Y (INVx4_ASAP7_75t_SL)
        ...
        1    0.6   14.5   18.6 1177.0 ^ _155531_/Y (AND2x2_ASAP7_75t_SL)
                               1177.0   data arrival time
                               1255.1   data required time
                                 78.0   slack (MET)

Eight XOR and XNOR levels of the syndrome take 293 ps, against 353 ps in
signoff-5. They are now the LVT cells of the same functions. The four SLVT
inverters from (197.9, 16.5) to (107.0, 59.4) um carry the decision about
134 um in 91 ps.

Bank 3 still holds the worst issue path, from its credit counter at
(85.2, 91.5) um beside the allocator to its valid-row register at
(301.9, 19.2) um, the east end of the south arm. Five SLVT INVx5 and an
INVx2 from (82.3, 62.4) to (291.1, 28.6) um carry it about 240 um in
149 ps.

3 What closes it
================

The RTL registers the lanes' per-bank request bits in the window, so IS
starts from flops (section 14.8), and keeps SEC-DED correction off the hit
path, so EC only computes the syndrome beside the checks (section 14.9).
The result is registered at EC, and XR carries only the crossbar and the
slot write.

The placement puts the lanes' request bits, the allocator and the credit
counters of all four banks together at x 57 to 86 um, y 81 to 104 um. The
EC result registers of each bank lie between the bank and the lanes (x 66
to 255 um, y 3 to 71 um for banks 2 and 3), so the return distance is
shared by EC and XR. The IS paths end at the bank's valid-row register
beside its strip, for bank 3 at (301.9, 19.2) um, and the way SRAMs'
address pins keep +203 ps, against the 152 ps margin of the hand budget in
section 14.8.

Repair drives the long wires with SLVT inverters of drive 4 and 5, spaced
41 to 60 um apart. Bank 3, at the far end of the south arm, holds the worst
issue path (+84.5 ps) and bank 2 the worst return (+77.9 ps). Every row of
the crossing gained slack against signoff-5 but the XR paths of bank 0 and
the word row, which lost 4 to 5 ps.

4 Not checked
=============

- Only setup in ``func`` at SS was examined. Hold, the FF and TT corners and
  the ``shift`` mode were not, beyond what signoff-6 itself passed.
- The SRAM timing views are typical only, so the IS paths into the macro
  pins rest on estimated setup times.
- Path detail and hidden paths come from the query timer on the run's
  parasitics. The sign-off reports keep one path per endpoint.
- The signoff-5 figures are those of the earlier record. The layout of
  f94a2cf was not queried again.
- No crosstalk analysis was made on the long wires of the south band.
