.. ----------------------------------------------------------------------
.. route_01.rst : first detailed routes
.. ----------------------------------------------------------------------

=============================================
Runs route-01 and route-02: detailed routing
=============================================

1 Purpose
=========

The global routes of runs groute-05 and groute-11 (record groute_02.rst)
were routed in detail on M2 to M7 by the new route stage
(``make route``), which reads the global route's database, routes, writes
``route.odb``, ``route.def`` and the router's report of violations, and
times the extracted wires at SS and FF. The router stops after
``route_time_limit`` (2,400 s) with violations left, if it gets that far.
Route-01 was started by hand with the stage's script, on 7 threads.
Route-02 ran through the make rule, on 8 threads.

2 Router
========

Both routes fell below 200 violations in five passes and to none in the
passes after them, in under half a minute of routing. The first pass of
route-02 reported the counts below.

::

  [INFO DRT-0199]   Number of violations = 8712.
  Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Cut Spacing          0      0    155      0    163      0     44      0     90      0
  Metal Spacing     6619    114      0    264      0     86      0     82      0     10
  Short              286     80      0    124      0    139      0    301      0     18

The passes of route-02 then left 1,838, 788, 289 and 158 violations, and
the last passes none. The stage reported ``router violations left: 0``,
and its report file is empty. One net (net15856) keeps a ring of 8.5 um
of wire on M3, which the router names in a warning but does not count.

3 Timing on the extracted wires
===============================

The wires were extracted with the platform's rules, written as SPEF and
read for each corner. The results are listed below against the global
routes of the same run.

=========  ==========  ==========  ==========  ==========  ========  =========
Run        Source      Setup WNS   Setup TNS   Hold WNS    DRC       Wire (um)
                       SS (ps)     (ps)        FF (ps)
=========  ==========  ==========  ==========  ==========  ========  =========
groute-05  routes      +18.6       0           +4.1        n/a       n/a
route-01   extracted   +40.5       0           -5.2        0         1,062,668
groute-11  routes      +15.3       0           +3.2        n/a       n/a
route-02   extracted   +24.8       0           +3.0        0         1,062,831
=========  ==========  ==========  ==========  ==========  ========  =========

Route-01 missed hold at FF at five write data inputs of the way SRAMs of
banks 1 and 3 (u_bank1.u_way2.u_ram/wd_in[62], -5.2 ps, hold TNS
-28.8 ps), whose clock branches come later on the extracted wires than on
the estimate. Route-02 meets both, with the worst setup end at
u_lane0.free_slot_q[8] and the worst hold end at a scan input of
u_lane0.g_slot[0].word_q[46]. Setup on the extracted wires came out 10 to
22 ps better than on the global routes.

4 Run time
==========

The route stage of route-02 took 46 s of wall time (2.8 GB peak), of
which 27 s were routing and 6 s extraction.

5 Not checked
=============

* The stage counts the ``violation type`` entries of the router's report.
  That count was tried on a congestion report of the same format (206
  entries), but no route here left a violation to count.
* No timing repair runs after the route. The routed slack is what the
  repair on the global routes left.
* Antenna rules are left to the router's own check. No DRC deck was run
  on a GDS, and no signoff step was run on the routed DEF.
* The way SRAM clock slew stays 77 to 84 ps at SS on the extracted wires
  (record groute_02.rst, section 5).
