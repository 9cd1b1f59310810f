.. ----------------------------------------------------------------------
.. groute_02.rst : south edge opened for the global routes
.. ----------------------------------------------------------------------

=========================================================
Runs groute-03 to groute-11: south edge opened for routes
=========================================================

1 Purpose
=========

Global route of the layout of RTL commit df8d311 ended with 264 tracks of
overflow in run groute-02 (record groute_01.rst), and setup and hold
missed by 55 and 29 ps on the global routes. The runs below took the
cause from the congestion report and changed the floorplan, the placement
blockages and the route stage. Each run is the whole flow from the
floorplan (``make groute``) in a folder of its own, followed by the
floorplan check. Synthesis was not run again. The detailed routes that
followed are in record route_01.rst.

2 Cause
=======

The gcell markers of the congestion report of groute-02 were summed by
region, as listed below (tracks of overflow).

=========================================  ==========  ========
Region                                     Horizontal  Vertical
=========================================  ==========  ========
Payload pair 0/1, x 78 to 118, y 0-32      6           0
Payload pair 2/3 and the mouth, x 118-161  134         6
South arm strip, x 161 to 321, y 0-32      33          2
South arm way row                          25          0
South-west corner, rest                    51          7
West arm                                   0           0
=========================================  ==========  ========

On a map of the markers the overflow forms one column at x 155 to 161,
from the south edge up to y 50, which is where every wire between the
south-west corner and banks 2 and 3 enters the south arm. The guides that
cross x = 162 belong to 1,845 nets. About 900 of them pass over the way
row on M6. The others run on M2 and M4 in the strip under the row
(y 0 to 32), where each 4 um of height carried 64 to 83 guides against
about 71 tracks. West of x 160.6, payload pair 2/3 and its halo covered
y 0 to 24.2, so a wire on M2 or M4 reached the strip only through the
8 um between that halo and the halo of the way row at y 32.2.

3 Changes kept
==============

Every change keeps each macro in an MY and R0 pair facing its channel,
the way rows as they were and the pins on their edges.

* Payload pair 2/3 is lifted off the south edge (``place_macros.py``). It
  stands 4 um west of the south way row, a row strip (14 um) above pair
  0/1, with its corner at (116.582, 40.176). The strip under the south
  arm then opens to the corner over its full height.
* Soft blockages 8 um deep (``mouth_depth``) lie across the open ends of
  the payload channels, over the width of each pair. The placer keeps
  cells off them (1,479 cells in the band over pair 0/1 before, 119
  after), and the floorplan check counts them as free area.
* The route stage repairs slew, setup and hold on the global routes, both
  corners loaded, and routes the changed nets again (``groute.tcl``).
  Nets that cross an SRAM pair are far longer on the routes than on the
  placement estimate. The worst path of groute-03 ran through two such
  nets of 25 fF each.

4 Results
=========

The runs are compared below. Each change is added to the one before,
unless the table says otherwise. Overflow is given after the first route
and at the end of the stage. Slack is on the global routes, setup at SS
before and after the repair, and hold at FF after it. Area is
standard-cell area at the end of the stage.

=========  ==============================  =========  ========  ========  =======  =======  ======
Run        Change                          Place WNS  Overflow  Setup     Setup    Hold     Area
                                           (ns)       (tracks)  before    after    (ps)     (um2)
                                                                (ps)      (ps)
=========  ==============================  =========  ========  ========  =======  =======  ======
groute-02  reference (groute_01.rst)       0.000      264, 264  -55.0     no rep.  -28.8    16,461
groute-03  pair 2/3 stacked on pair 0/1    -0.006     61, 61    -246.8    no rep.  -17.8    16,429
groute-04  pair 2/3 lifted beside the way  0.000      13, 4     -126.1    -5.6     +6.6     16,709
           row, repair on the routes
groute-05  payload mouth blockages, wide   0.000      1, 1      -62.7     +18.6    +4.1     16,758
           rule on way SRAM clocks (x3)
groute-06  bands under the south way       0.000      9, 4      -158.0    +5.2     +6.3     16,709
           channel mouths
groute-07  pair 2/3 at y 57.9 (no bands)   0.000      10, 10    -159.1    +15.7    +3.3     16,800
groute-08  link pins under pair 2/3        0.000      12, 7     -141.4    +31.6    +3.4     16,631
groute-09  blockage at the arm mouth       -0.007     2, 2      -63.8     +19.9    +6.0     16,587
groute-10  groute-05, wide rule at the     0.000      1, 1      -82.8     -80.5    +3.1     16,722
           allowed widths
groute-11  groute-05 without a wide rule   0.000      3, 2      -78.8     +15.3    +3.2     16,724
=========  ==============================  =========  ========  ========  =======  =======  ======

Run groute-11 is the state of the flow. The router's lines on its first
route and on the new routes after the repair follow. Both remaining
tracks are horizontal, at (186.4, 24.5) and (202.9, 26.8) in the strip of
the south arm.

::

  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (184.7, 45.6) (187.0, 47.9) um: 116% of what detailed routing
                  can fill; 0.8% of the die is above 100%.
  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Run groute-03 stacked pair 2/3 right above pair 0/1, at x 78.6. The mouth
cleared, but the two pairs then blocked M2 to M4 over 64 um of height,
with a single 14 um band between them, and wires from the tracker to the
lanes ran round them. The worst path ended at u_lane0.out_word_q[36] at
-246.8 ps, and placement setup missed by 5.7 ps.

Runs groute-06 to groute-09 chased the last few tracks, which stay in a
few gcells of the south arm's strip near x 161 to 203 or at the edge of a
payload pair, one track over each. None of them reached zero. The bands
of groute-06 moved the crowding back over pair 0/1. Raising pair 2/3 to
y 57.9 (groute-07), so that the band between the pairs is as high as
the strip, and moving the 204 link pins from x 163-192 to x 126-155 under
it (groute-08) left 10 and 7 tracks. The soft blockage at the mouth of
the south arm (groute-09) left 2 and broke placement setup by 7.4 ps at
u_lane0.win_bank_req_q[1]. These changes were taken back. A placement
with ``-routability_driven`` gave the same placement as without it, to
the byte. Between these runs the overflow varies by placement noise about
as much as by the changes.

5 Way SRAM clock branches
=========================

The branch from each way SRAM's clock buffer at the channel mouth to its
pin at the top of the channel is about 86 um, mostly on M7. On the routed
and extracted layout of groute-11 the slew at these pins is 77.2 to
83.7 ps at SS, against 34.2 to 59.9 ps for the bank 2 ways, whose buffers
stand at the notch corner near their pins. A non-default rule of three
times the width (groute-05) was drawn at the minimum width by the router
(1,253 um on 16 nets written as taper), because M4 to M7 allow only the
widths of their width tables (0.120 um on M5, 0.160 um on M6 and M7).
At those widths (groute-10) the estimate on the routes gave 183 to
203 ps of slew at SS, because the wider wire loads the buffer far more,
and setup missed by 80.5 ps. The rule was therefore dropped. The slew
stays open. A buffer at the top of each channel needs a row there and a
gap in the channel blockage, which the floorplan check does not allow
today.

6 Not checked
=============

* Zero overflow was not reached. Runs groute-05 and groute-11 went on to
  detailed routing with 1 and 2 tracks over the adjusted capacity, which
  the router reports as having free tracks.
* Timing is on global-route estimates with both corners loaded in one
  session. Slew was read at SS only, not at the typical corner of the
  sign-off limit.
* The clock table of groute-11 still fails on two bank 3 way SRAMs,
  55.4 and 55.3 ps from the register mean at FF (limit 50), and register
  skew at SS is 51.3 ps.
* The placement seed was not varied.
