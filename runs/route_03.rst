.. ----------------------------------------------------------------------
.. route_03.rst : clock strips, port buffers and the routed ECO
.. ----------------------------------------------------------------------

====================================================
Runs place-04 to eco-01: clock strips and routed ECO
====================================================

1 Cause
=======

The sign-off runs on route-02 (records signoff_layout_01.rst and
signoff_timing_01.rst) left four layout faults open:

- The clock pin of each way SRAM sits at the top of the macro, against the
  north edge or the notch. Its buffer stood in the strip below the row, so
  the pin's 25 fF hung at the end of an 85 um wire, and the clock slew was
  77 to 84 ps at SS.
- The SRAM clock buffers and their nets had the same names. The sign-off
  netlist reader refused the netlist (``Cannot add cell ... because a
  signal with the same name was already created``), and the 48 nets were
  reported without parasitics.
- Twelve ports met logic without a buffer.
- Fifteen hold buffers drove nets beyond the 0.32 ns slew limit.

2 Changes
=========

A first try turned the way SRAMs upside down (R180 and MX), which brings
the clock, address and control pins to the open end of each channel. The
read data then left from the far end, and placement repair ended at
-70 ps (worst path from ``u_bank3.u_way3.u_ram/clk`` to
``u_bank3.tc_word_q[17]``), against 0 before. That run was stopped at the
clock tree and the change taken back.

The changes that were kept are listed below.

==========================  ==================================================
Stage                       Change
==========================  ==================================================
Floorplan                   Each way row stands 3.24 um below its edge. The
                            four rows above the halo form a clock strip under
                            a soft blockage, and the channel blockages end at
                            the halo. The outline grew by one height step in
                            each band to 321.192 x 244.080 um (61.84%).
Clock tree                  The SRAM clock buffer stands in the strip beside
                            the pin. Buffers and nets take distinct names
                            (``sram_clkbuf_*``, ``sram_clk_*``).
Placement                   ``buffer_ports`` ahead of repair, 597 input and
                            541 output buffers.
Global route                Slew repair after hold repair, then hold repair
                            once more.
ECO (new stage)             Hold repair with an 8 ps margin and slew repair
                            with a 10% margin on the routed database, new
                            and resized cells legalized around locked ones,
                            the touched nets routed again.
Fill (new stage)            Decap and filler cells of each Vt in every gap.
==========================  ==================================================

3 Results
=========

The runs were made on 8 threads from the commits named below, first in a
working folder and then again from a clean folder, which gave the same
figures. Timing is the flow's own extraction at SS (setup) and FF (hold).

=========  =======  =================  ==========  ==========  ========  =====
Run        Commit   Stage              Setup (ps)  Hold (ps)   Overflow  DRC
=========  =======  =================  ==========  ==========  ========  =====
place-04   94ec59d  placement          0 (WNS)     n/a         n/a       n/a
groute-12  94ec59d  global route       +1.0        +6.9        2         n/a
route-03   94ec59d  detailed route     +27.2       +3.6        n/a       0
eco-01     101eb63  ECO                +27.2       +8.9        n/a       0
=========  =======  =================  ==========  ==========  ========  =====

The ECO added 4,548 hold buffers and 4 slew buffers and routed 9,034 nets
again. The router reported 266, 49 and 2 violations in its first passes and
none after them. One hold buffer from the global route stage
(``hold31061``) still read 329 ps of slew against 320 ps before the ECO's
slew repair, and the report after the ECO lists no slew violator.

The clock table of route-03 is given below, late arrivals in ps.

=========  ======  ========  =====  ======  ======  =====  ======
Clock      Corner  Sinks     Count  Min     Mean    Max    Offset
=========  ======  ========  =====  ======  ======  =====  ======
core_clk   SS      register  24773  369.3   391.2   423.5
core_clk   SS      SRAM      24     341.8   384.5   426.1  -6.7
core_clk   FF      register  24773  214.9   231.1   246.1
core_clk   FF      SRAM      24     206.2   234.6   264.9  +3.5
cmd_clk    SS      register  317    185.8   186.8   189.2
cmd_clk    FF      register  317    96.5    99.2    103.6
=========  ======  ========  =====  ======  ======  =====  ======

4 Open
======

The SRAM branch is chosen from the tree's buffers within 120 um of the
strip buffer, and for twelve of the sixteen ways no buffer in reach came
within 40 ps of the target arrival, so the SRAM arrivals spread over
84 ps at SS. The sign-off clocks check judges whether that matters.
