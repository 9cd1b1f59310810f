.. ----------------------------------------------------------------------
.. risk_sram_compare.rst : SRAM read into tag compare in signoff-5
.. ----------------------------------------------------------------------

=================================================
Risk 3: SRAM read into tag compare in signoff-5
=================================================

1 Setting
=========

The TC stage reads the four way SRAMs of a bank, compares their tags and
epochs with the request, selects one 128-bit word and picks the way for an
install (*seim_asr Specification*, section 14.7). It must close without the
three-high AOI and OAI cells that the approved list bans, and with SLVT cells
at most 28% of the instances (section 16). This record reads the sign-off
run signoff-5 on the layout of commit f94a2cf, whose reports are in
build/signoff/full-3, at SS in ``func`` mode.

The run keeps the worst path of each endpoint (timing/func/SS/sta.tsv).
Path detail, paths hidden behind a worse path to the same endpoint, and the
cells of the stage come from queries of the same routed database
(build/r3/final.odb) with the run's SS parasitics and the ``func``
constraints. The query timer agrees with the run within 0.3 ps on every
endpoint compared here.

2 Worst paths
=============

The stage ends at the TC registers and at the way SRAMs' write enables,
which an install drives at the end of TC from the compare result. Its worst
paths are given below. "Hidden" marks a path whose endpoint has a worse path
from another start in the run.

=======================  ===================================  =====================================  =========  =========
Path                     Startpoint                           Endpoint                               signoff-5  Query
=======================  ===================================  =====================================  =========  =========
Request to way write     ``u_bank3.is_rec_q[14]``             ``u_bank3.u_way1.u_ram/we_in``         +81.8 ps   +81.5 ps
SRAM read to way write   ``u_bank1.u_way1.u_ram/rd_out[4]``   ``u_bank1.u_way1.u_ram/we_in``         hidden     +102.2 ps
SRAM read to TC word     ``u_bank2.u_way0.u_ram/rd_out[46]``  ``u_bank2.tc_word_q[127]``             hidden     +111.2 ps
SRAM read to TC word     ``u_bank1.u_way0.u_ram/rd_out[21]``  ``u_bank1.tc_word_q[87]``              +124.9 ps  +124.9 ps
=======================  ===================================  =====================================  =========  =========

The worst path of the stage starts at the request's key in the IS register
and runs through one tag compare and the install-way pick to a write
enable. The key bit is registered at (113.9, 34.8) um, 143 um west of its
compare at (256.8, 27.8) um, and reaches it through an INVx1 and a SLVT
BUFx2 that drives five loads with 179 ps of slew. The write
enable then climbs about 90 um to its pin at the top end of the macro, where a
hold buffer stands beside the pin for the SRAM's 50 ps of hold. The query's
report is shortened below (ps).

.. code-block:: text

   Startpoint: u_bank3.is_rec_q[14]$_DFF_P_
   Endpoint: u_bank3.u_way1.u_ram
   Fanout    Cap   Slew  Delay   Time   Description
                   35.7    0.0  386.0 ^ u_bank3.is_rec_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    6.9   79.6   99.9  485.9 v u_bank3.is_rec_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    5.9   86.7   63.4  549.3 ^ rebuffer8320/Y (INVx1_ASAP7_75t_L)
        5   31.1  179.1   75.5  624.8 ^ rebuffer9508/Y (BUFx2_ASAP7_75t_SL)
        1    0.6   59.7   96.2  721.0 ^ _107278_/Y (XNOR2xp5_ASAP7_75t_R)
        1    0.6   21.8   55.0  776.0 ^ _107282_/Y (AND4x1_ASAP7_75t_R)
        ...
        2   11.7   60.5   46.2 1036.6 v _123490_/Y (AND2x2_ASAP7_75t_L)
        1    5.3   91.3   94.0 1130.6 v hold38157/Y (HB1xp67_ASAP7_75t_R)
                   68.5    1.1 1131.7 v u_bank3.u_way1.u_ram/we_in (fakeram_256x128)
                         -50.0 1213.3   library setup time
                                 81.5   slack (MET)

The worst path from an SRAM read takes the same course from the stored tag
in bank 1, with the compare 8 um below the macro. Its lines are shortened
below (ps).

.. code-block:: text

   Startpoint: u_bank1.u_way1.u_ram
   Endpoint: u_bank1.u_way1.u_ram
        2    3.4    8.3  239.8  658.9 ^ u_bank1.u_way1.u_ram/rd_out[4] (fakeram_256x128)
        1    0.5   40.7   34.3  693.2 ^ _108168_/Y (XOR2xp5_ASAP7_75t_R)
        ...
        1   13.4   91.4   62.7 1077.0 ^ _124678_/Y (AND2x2_ASAP7_75t_L)
        1    5.3  124.5  110.9 1187.9 ^ hold27488/Y (HB1xp67_ASAP7_75t_R)
                   93.4    1.1 1188.9 ^ u_bank1.u_way1.u_ram/we_in (fakeram_256x128)
                                102.2   slack (MET)

The worst path into a TC register that the run reports itself is set
against the hand budget of section 14.7 below (ps). The SRAM's clock
reaches it 67.5 ps after the register's clock, derates included, and the
budget has no line for it.

=================================================  ======  ==========
Item                                               Budget  Measured
=================================================  ======  ==========
Clock period                                       952     952.0
Setup uncertainty                                  30      30.0
SRAM clock-to-output, with the 10% derate          240     239.8
Compares, valid, way select, wire, register setup  610     489.8
Late derate of 5% on the line above                31      (included)
SRAM clock after the register clock                0       67.5
Margin after derate                                41      124.9
=================================================  ======  ==========

3 Cells
=======

The audit rule's command (scripts/cell_list.py audit with the 28% SLVT
limit, as committed at 37d0bf8) was run on the final netlist that signoff-5
read (build/r3/eco.v). Its lines follow.

.. code-block:: text

   counted    125734 standard-cell instances
   vt         L 8653, R 113863, SL 3218
   slvt       2.56% of counted instances, limit 28.00%  pass
   banned     0 instances  pass
   result     PASS

The cells of the stage were taken from the worst path into each of its
1,130 endpoints (TC registers and way write enables, from the way SRAMs and
the IS registers) and checked against the approved list that the same
script builds (390 cells). They are given below.

=======================================  =====  ====  ====  =====  ====================
Cells                                    Total  SL    L     R      Outside the list
=======================================  =====  ====  ====  =====  ====================
Stage, 1,130 endpoints                   2,629  210   316   2,103  0
Worst path (request to way write)        13     4     3     6      0
Worst SRAM read path (to way write)      12     1     5     6      0
Worst SRAM read path (to TC word)        12     6     2     4      0
=======================================  =====  ====  ====  =====  ====================

SLVT cells are 8.0% of the stage and 2.56% of the block. The compound gates
of the stage are AOI21, AOI22, OAI21, OAI22, AO21, AO22 and OA21, all two
high. The equality trees use XNOR2 and XOR2 with NAND4, NAND5, NOR4 and
NOR5, which the rule leaves approved.

Most of those XNOR2 and XOR2 cells are the RVT ones (XNOR2xp5 and XOR2xp5
on the worst paths) that the flow has barred since, beside the approved
list, because their FF view holds an arc that the SS view lacks
(*seim_asr Specification*, section 16, and run record closure_01). The
layout of commit f394c24 holds none of them, and its compare trees use the
LVT cells of the same functions.

4 What closes it
================

The floorplan stands each way row upright with the read data at its lower
end, and the placement puts the compares in the strip just below it.
The request side is the longer one, because the IS registers of the far
banks lie toward the crossbars (bank 3's between x 62 and 256 um). In
bank 1 the compare of the SRAM read path stands at (104.7, 148.0) um, 8 um below
the macro, and the TC registers of banks 0 and 1 lie at y 141 to 154 um.
The RTL reads the valid bits from flops in IS (``is_row_q``), so TC sees
registered valid bits beside the SRAM data, and it leaves SEC-DED to EC.
The equality of each way reduces through NAND4 and NOR4 or NOR5 stages,
and the 4:1 select of the word is an AOI22 level followed by OAI21 and
AO21.

Two TC registers of bank 2 (``tc_word_q[124]`` and ``tc_word_q[127]``)
stand in the clock strip above the south row, at y 119.3 um. Bit 127 still
keeps +111.2 ps from the SRAM read.

5 Not checked
=============

- The SRAM timing views are typical only. The clock-to-output of the
  macros (239.8 ps with the 10% derate) and their 50 ps of setup come from
  those views, so every path of the stage is an estimate.
- Only setup in ``func`` at SS was examined. Hold, the FF and TT corners and
  the ``shift`` mode were not, beyond what signoff-5 itself passed.
- The stage's cells were collected from one path per endpoint. Cells on
  other paths to the same endpoints were not listed, and are covered only
  by the audit of the whole netlist.
