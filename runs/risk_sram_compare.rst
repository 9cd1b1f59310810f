.. ----------------------------------------------------------------------
.. risk_sram_compare.rst : SRAM read into tag compare in signoff-6
.. ----------------------------------------------------------------------

=================================================
Risk 3: SRAM read into tag compare in signoff-6
=================================================

1 Setting
=========

The TC stage reads the four way SRAMs of a bank, compares their tags and
epochs with the request, selects one 128-bit word and picks the way for an
install (*seim_asr Specification*, section 14.7). It must close without the
three-high AOI and OAI cells that the approved list bans, and with SLVT cells
at most 28% of the instances (section 16). This record reads the release
run signoff-6, ``make signoff`` on a clean checkout of commit f394c24, whose
reports are in build/signoff/full of that checkout, at SS in ``func`` mode.
Since signoff-5 on the layout of f94a2cf, six RVT XOR and XNOR cells are
barred, each SRAM clock is built to 20 ps before the register mean, and the
ECO repairs hold to a 15 ps margin in two rounds (record of runs sram-1 to
sram-7).

The run keeps the worst path of each endpoint (timing/func/SS/sta.tsv).
Path detail, paths hidden behind a worse path to the same endpoint, and the
cells of the stage come from queries of the same routed database
(build/layout/final.odb) with the run's SS parasitics and the ``func``
constraints, in a session of their own. The query timer agrees with the run
within 0.2 ps on every endpoint compared here.

2 Worst paths
=============

The stage ends at the TC registers and at the way SRAMs' write enables,
which an install drives at the end of TC from the compare result. Its worst
paths are given below. "Hidden" marks a path whose endpoint has a worse path
from another start in the run. The signoff-5 column repeats the same row of
the earlier record (the run's figure, or the query's where the path was
hidden), whose path started and ended in other banks and bits.

=======================  ===================================  =====================================  =========  =========  =========
Path                     Startpoint                           Endpoint                               signoff-6  Query      signoff-5
=======================  ===================================  =====================================  =========  =========  =========
Request to way write     ``u_bank3.is_rec_q[14]``             ``u_bank3.u_way0.u_ram/we_in``         +125.8 ps  +125.7 ps  +81.8 ps
SRAM read to way write   ``u_bank0.u_way3.u_ram/rd_out[13]``  ``u_bank0.u_way1.u_ram/we_in``         hidden     +186.7 ps  +102.2 ps
SRAM read to TC word     ``u_bank0.u_way3.u_ram/rd_out[13]``  ``u_bank0.tc_word_q[120]``             hidden     +153.5 ps  +111.2 ps
SRAM read to TC word     ``u_bank2.u_way0.u_ram/rd_out[6]``   ``u_bank2.tc_word_q[116]``             +159.3 ps  +159.1 ps  +124.9 ps
=======================  ===================================  =====================================  =========  =========  =========

The worst path of the stage still starts at the request's key in the IS
register and runs through one tag compare and the install-way pick to a
write enable. The key bit is now registered beside the allocator at
(86.6, 88.6) um, about 229 um from its compare at (255.2, 28.1) um, and
reaches it through five SLVT inverters, the last an INVx2 at (190.5, 28.4)
that drives four loads with 98 ps of slew. The write enable then climbs
about 90 um to its pin at the top end of the macro. No hold buffer stands
before the pin on this path, and its one hold buffer follows the key
register. The query's report is shortened below (ps).

.. code-block:: text

   Startpoint: u_bank3.is_rec_q[14]$_DFF_P_
   Endpoint: u_bank3.u_way0.u_ram
   Fanout    Cap   Slew  Delay   Time   Description
                   34.5    3.8  398.9 ^ u_bank3.is_rec_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.4   18.6   61.0  459.9 ^ u_bank3.is_rec_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    1.2   32.9   38.2  498.1 ^ hold28934/Y (HB1xp67_ASAP7_75t_R)
        2    2.1   24.4   16.1  514.2 v rebuffer1507/Y (INVx1_ASAP7_75t_SL)
        1   14.1   80.7   36.1  550.3 ^ _091634_/Y (INVx2_ASAP7_75t_SL)
        1   13.5   76.0   51.9  602.1 v rebuffer1506/Y (INVx2_ASAP7_75t_SL)
        1    1.4   36.3   34.4  636.5 ^ rebuffer8509/Y (INVx1_ASAP7_75t_SL)
        4   22.2   98.4   37.9  674.5 v rebuffer8508/Y (INVx2_ASAP7_75t_SL)
        1    0.7   41.8   68.4  742.9 v _091993_/Y (XNOR2xp5_ASAP7_75t_L)
        1    0.8   34.8   24.7  767.6 ^ _091997_/Y (NAND4xp25_ASAP7_75t_L)
        ...
        1   17.8  104.8   52.6 1061.9 ^ _124301_/Y (AND2x2_ASAP7_75t_SL)
                   85.3   17.0 1078.9 ^ u_bank3.u_way0.u_ram/we_in (fakeram_256x128)
                         -50.0 1204.6   library setup time
                                125.7   slack (MET)

The worst path from an SRAM read takes the same course from the stored tag
in bank 0, with the compare 5 um below the macro, and its write enable
climbs about 88 um to the pin. Its lines are shortened below (ps).

.. code-block:: text

   Startpoint: u_bank0.u_way3.u_ram
   Endpoint: u_bank0.u_way1.u_ram
        2    4.2    8.7  239.8  620.9 v u_bank0.u_way3.u_ram/rd_out[13] (fakeram_256x128)
        1    0.7   39.1   24.9  645.7 v _096921_/Y (XOR2xp5_ASAP7_75t_L)
        ...
        1   17.0   85.9   53.3 1006.1 v _137112_/Y (AND2x2_ASAP7_75t_L)
                   71.3   15.4 1021.6 v u_bank0.u_way1.u_ram/we_in (fakeram_256x128)
                                186.7   slack (MET)

The worst path into a TC register that the run reports itself is set
against the hand budget of section 14.7 below (ps), beside that of
signoff-5 (``u_bank1.tc_word_q[87]``). The SRAM's clock reaches it 17.8 ps
after the register's clock, derates included, and the timer removes 13.3 ps
of that as pessimism on the shared part of the tree. The budget has no line
for the rest.

=================================================  ======  ==========  ==========
Item                                               Budget  signoff-5   signoff-6
=================================================  ======  ==========  ==========
Clock period                                       952     952.0       952.0
Setup uncertainty                                  30      30.0        30.0
SRAM clock-to-output, with the 10% derate          240     239.8       239.8
Compares, valid, way select, wire, register setup  610     489.8       518.6
Late derate of 5% on the line above                31      (included)  (included)
SRAM clock after the register clock                0       67.5        4.5
Margin after derate                                41      124.9       159.1
=================================================  ======  ==========  ==========

The SRAM clock now leads the register mean as section 14.14 asks, and the
67.5 ps that signoff-5 charged to this path falls to 4.5 ps. The compares
and select take 29 ps more on this path, whose register stands in the clock
strip (section 4).

3 Cells
=======

The audit of the release run (scripts/cell_list.py audit with the 28% SLVT
limit, in the audit-netlists step of ``make signoff``) read the final
netlist (build/layout/eco.v) beside the synthesized, placed and clock-tree
netlists. Its lines for the final netlist follow.

.. code-block:: text

   counted    126698 standard-cell instances
   vt         L 12826, R 110237, SL 3635
   slvt       2.87% of counted instances, limit 28.00%  pass
   banned     0 instances  pass
   flow bar   0 instances of 6 cells barred by the flow  pass
   result     PASS

The audit figures of the final netlists of both runs are given below. The
audit of signoff-5 had no line for the barred cells, and their count is the
one given in the record of runs sram-1 to sram-7.

==========================  ========================  ========================
Figure                      signoff-5 (f94a2cf)       signoff-6 (f394c24)
==========================  ========================  ========================
Counted instances           125,734                   126,698
LVT, RVT, SLVT              8,653, 113,863, 3,218     12,826, 110,237, 3,635
SLVT share (limit 28%)      2.56%                     2.87%
Banned cells                0                         0
Cells barred by the flow    2,888                     0
==========================  ========================  ========================

The cells of the stage were taken from the worst path into each of its
1,116 endpoints (1,052 TC register data pins, 48 scan inputs of TC
registers and 16 way write enables, from the way SRAMs and the IS
registers). They were checked against the approved list (390 cells) and
the flow's barred list (6 cells) that the release run built, and are given
below with the stage of signoff-5, collected the same way.

=======================================  =====  ====  ====  =====  ================  ===========
Cells                                    Total  SL    L     R      Outside the list  Barred
=======================================  =====  ====  ====  =====  ================  ===========
Stage in signoff-5, 1,130 endpoints      2,629  210   316   2,103  0                 not counted
Stage, 1,116 endpoints                   2,697  216   476   2,005  0                 0
Worst path (request to way write)        16     9     2     5      0                 0
Worst SRAM read path (to way write)      10     1     4     5      0                 0
Worst SRAM read path (to TC word)        10     2     4     4      0                 0
Run's worst SRAM read path (to TC word)  13     9     1     3      0                 0
=======================================  =====  ====  ====  =====  ================  ===========

SLVT cells are 8.0% of the stage and 2.87% of the block. The compound gates
of the stage are AOI21, AOI22, OAI21, OAI22, AO21, AO22 and OA21, all two
high. The equality trees use XNOR2 and XOR2 with NAND4, NAND5, NOR4 and
NOR5, which the rule leaves approved. Their XNOR2 and XOR2 cells are now the
LVT ones (XNOR2xp5 11, XOR2xp5 3 and XNOR2x2 1), where the worst paths of
signoff-5 used the RVT XNOR2xp5 and XOR2xp5 that the flow bars since.

4 What closes it
================

The floorplan stands each way row upright with the read data at its lower
end (y 158 um in the west arm, 35 um in the south arm) and the write
enable, address and clock at its upper end, and the placement puts the
compares in the strip just below it. The request side is the longer one,
because the IS registers of the far banks lie toward the crossbars
(bank 3's between x 64 and 289 um). In bank 0 the compare of the SRAM read
path stands at (50.0, 151.5) um, 5 um below the macro, and the TC
registers of banks 0 and 1 lie at y 138 to 153 um. The RTL reads the valid
bits from flops in IS (``is_row_q``), so TC sees registered valid bits
beside the SRAM data, and it leaves SEC-DED to EC. The equality of each way
reduces through NOR4, NAND5 and NOR4 or NOR2 stages, and the 4:1 select of
the word is an AOI22 level followed by NAND2, or by OAI21 and AO21.

One TC register of bank 2 (``tc_word_q[116]``) stands in the clock strip
above the south row, at (218.2, 119.3) um, against two in signoff-5
(bits 124 and 127). Its word climbs about 89 um from the select at
(217.5, 30.2) um, and it still keeps +159.3 ps, the run's worst SRAM read
into a TC register.

5 Not checked
=============

- The SRAM timing views are typical only. The clock-to-output of the
  macros (239.8 ps with the 10% derate) and their 50 ps of setup come from
  those views, so every path of the stage is an estimate.
- Only setup in ``func`` at SS was examined. Hold, the FF and TT corners and
  the ``shift`` mode were not, beyond what signoff-6 itself passed.
- The stage's cells were collected from one path per endpoint. Cells on
  other paths to the same endpoints were not listed, and are covered only
  by the audit of the whole netlist.
- The signoff-5 figures are those of the earlier record. The layout of
  f94a2cf was not queried again, and the barred cells of its stage were
  not counted.
