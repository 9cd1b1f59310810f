.. ----------------------------------------------------------------------
.. integration.rst : seim_asr integration notes for the chiplet
.. ----------------------------------------------------------------------

====================
seim_asr Integration
====================

--------
1 Design
--------

The seim_asr block resolves a PASID and a 57-bit virtual address into a home,
a target ID and a physical address, for up to four requests per cycle, in
front of the chiplet's memory fabric. It is one flat hard block on ASAP7 with
24 SRAM macros. The core runs on ``core_clk`` at 1.05 GHz, and the command
side on ``cmd_clk`` at 800 MHz, asynchronous to ``core_clk``. Behaviour, word
layouts and the outcome of each transfer are given in *seim_asr Interface*.

The outline is an L. The chiplet's coherence agent fills the notch at the
north-east corner, and the command channel and completions enter the block on
the notch's two inner edges. The main figures of the block are listed below,
in die coordinates with the origin at the south-west corner.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Bounding box                       321.192 x 244.080 um
Notch                              160.056 x 123.120 um, from (161.136, 120.960)
                                   to the north-east corner
Notch inner corner                 (161.136, 120.960)
Die area of the L                  58,690.4 um2
SRAM macros                        16 fakeram_256x128, 4 fakeram_256x64,
                                   4 fakeram7_128x64
Standard-cell instances            109,196 in the final netlist (cell audit of
                                   the release build, signoff-7)
Supply                             0.70 V, VDD and VSS
Power at TT                        177.6 mW with the workload run's activity, of
                                   which 151.4 mW is in the SRAMs (signoff-7)
=================================  ===============================================

The block is signed off flat in two modes, ``func`` and ``shift``, at SS, TT
and FF. The release run signoff-7 ends in SIGNOFF PASS with a setup slack of
+21 ps (``func``, SS) and a hold slack of +8.5 ps (FF), as recorded in *Run
signoff-7: release 1.1*.

-------
2 Views
-------

The block is handed over as the views listed below. ``make views`` builds
them from the signed-off layout into ``build/layout/views``, and the copies
under ``views/`` are committed.

=====================  ===============================  ==================================================
View                   Made by                          Contents
=====================  ===============================  ==================================================
GDS                    scripts/stream_gds.py            final layout with the kit's cell layouts, SRAMs
                                                        as empty cells under their kit names
Abstract LEF           scripts/write_abstract_lef.py    the L as OVERLAP, obstructions with a way to each
                                                        pin, signal pins, supply pins at the bumps
Liberty, SS, TT, FF    flow/views.tcl                   both clocks, setup, hold and clock-to-output arcs
                                                        of every port
Netlist                flow/views.tcl                   final netlist after the ECO
SPEF, SS, TT, FF       flow/views.tcl                   parasitics of the final wires, one extraction
SDC, mode and corner   flow/views.tcl                   the mode constraints with plain numbers, one file
                                                        for each mode and corner
Notch pin order        flow/views.tcl                   order of the pins on the notch edges (section 8)
=====================  ===============================  ==================================================

The abstract, the three models and the notch pin order are committed under
``views/``. Each names in its first line the script that wrote it and the
last commit of the scripts that write the views. Sign-off's rebuilt check
holds each committed view to the one just built, the LEF and the pin order
line by line and the models within 1% or 0.5 ps, and CI runs it.

2.1 GDS
~~~~~~~

The GDS is streamed from the filled final DEF with the kit's standard-cell
layouts by ``scripts/stream_gds.py``. The kit has no layout of the three SRAMs,
so each stays an empty cell under its kit name (``fakeram_256x128``,
``fakeram_256x64``, ``fakeram7_128x64``), referenced by all 24 instances.
The merge at the chiplet must either put SRAM layouts under these names or
keep the cells as black boxes, as the block's own DRC and LVS did.

2.2 Abstract
~~~~~~~~~~~~

The abstract LEF describes the block as one macro of the size of its bounding
box. Its OVERLAP shape is the L, so the notch lies outside the block and the
agent can be placed into it. The kit's technology LEF defines no OVERLAP
layer, so readers warn about it, and it stands last in the obstructions,
because a reader that meets it first may drop the shapes after it.

Obstructions cover M1 to M7 over the L only. The signal pins are the
layout's pin shapes on their edges, on M4 along the vertical edges and on M5
along the horizontal ones, each 0.024 um wide and 0.084 um deep. They stop
0.10 um short of the edge, because the layout's checks treat the notch as an
obstruction and mark a pin that touches it. The obstruction of a pin's layer
therefore leaves a way from the edge to each pin, one M4 track (0.048 um)
wider than the pin on each side, and a wire of the chiplet must reach the
pin through it.

The supply pins VDD and VSS lie on M9 at the 72 bump points of section 6.1,
36 a net. Each is the 16 um bump pad cut down to the 1.6 um M9 strap of its
own net under it, because a full pad would cover the other net's straps.
M8 and M9 carry no obstruction (section 7).

2.3 Timing models
~~~~~~~~~~~~~~~~~

The Liberty models are written at SS, TT and FF, each in a timer session with
its own corner alone, so that no arc takes a delay of another corner. They
are written from ``constraints/seim_asr_views.sdc``, which holds the ``func``
clocks with their uncertainties, the 5 fF output loads, the derates and the
port budgets of section 3. It sets no driving cell, because the model writer
would count the driver of the clock port into each arc, and the top times its
own drivers. The resets are timed as plain inputs of ``core_clk`` and
``cmd_clk``, so the models keep their checks. ``scan_en`` and ``test_mode``
are bounded as in the flow's constraints, from a zero input delay on
``core_clk`` to at most 952 ps, with no hold check. The bound counts the
capture clock's insertion delay, because a model's setup arc holds that
delay and the flat block must be timed alike.

Each model holds both clocks, and setup, hold and clock-to-output arcs for
every port but the 16 bits of ``fil_data`` that the block leaves unread. The
test controls have setup arcs to both clocks and no hold arc. Each output has
two clock-to-output groups, the early one marked by ``sdf_cond``. The setup
and hold arcs include the block's derates. The clock-to-output arcs do not,
so the top derates the ``seim_asr`` cell's delays like those of any other
cell, and applies no derate to its checks. No port's arc passes an SRAM, as
the comment of each model states. The minimum period of the clock pins
covers the paths inside the block, and those through an SRAM rest on its
typical view at every corner (section 10).

The models hold neither test control at a value, and one model serves both
modes. Its arcs are written with ``scan_en`` and ``test_mode`` free, and
each arc covers both settings of the scan muxes and clock gates.
``test_mode`` also has combinational arcs to the twelve ready, valid and
credit outputs that the resets gate, because at 1 it bypasses the reset
synchronizers. The models assume only that both controls are static while a
mode runs, and a top that holds them by case analysis drops their arcs. The
values that the mode SDCs and the models take in each mode are listed below.

==============  ==========================================  ===================================
Mode            Mode SDCs                                   Liberty models
==============  ==========================================  ===================================
``func``        ``scan_en`` and ``test_mode`` held at 0 by  both free, under the 952 ps bound
                case analysis (``case_func.sdc``)
``shift``       ``scan_en`` and ``test_mode`` held at 1 by  the same model as in ``func``
                case analysis (``case_shift.sdc``)
==============  ==========================================  ===================================

With both at 0 the scan muxes select the functional data and the clock gates
follow their functional enables. With both at 1 the scan muxes select the
chains and the clock gates are held open.

The final netlist, the SPEF and the mode SDCs are handed over beside the
models. The wires are extracted once, with the kit's one set of extraction
rules, so the same parasitics serve all three corners under the names
``seim_asr_ss.spef``, ``seim_asr_tt.spef`` and ``seim_asr_ff.spef``. Each mode
has an SDC for each corner (``seim_asr_func_ss.sdc`` to
``seim_asr_shift_ff.sdc``), written by the timer after it has read the mode's
constraints on the final wires with that corner's libraries alone, because
the register that each port delay counts from is chosen at each corner. The
variables and the mean-arrival procedure of the constraint files are thereby
resolved into plain numbers, and the chiplet's timer needs neither. Each SDC
is read again in a fresh session on the netlist and SPEF of the views, and
the build fails unless every port's setup and hold slack equals the source's
within 0.01 ps.

2.4 Model check
~~~~~~~~~~~~~~~

``flow/model_timing.tcl`` times either a top that holds one instance of a
model's cell, or the flat block from the final netlist on its SPEF, under the
port constraints of ``constraints/seim_asr_views.sdc``, and writes the worst
setup, hold and clock-to-output slack of each port. ``scripts/compare_models.py``
compares these tables port by port, for the SS, TT and FF models each
against the flat block at its corner (``make model-check``). A model's slack
may lie at most 6 ps below the flat block's, where the model is more
pessimistic, and at most 1 ps above it. The worst differences on the layout
of the release build (signoff-7) are listed below, in ps, model less flat.

==============================  =======  =======  =======
Check                           SS       TT       FF
==============================  =======  =======  =======
Clock-to-output                 -0.52    -0.48    -0.33
Early clock-to-output           -0.46    -0.35    -0.27
Setup                           -0.20    -0.32    -0.30
Hold                            +0.00    -0.01    +0.00
==============================  =======  =======  =======

The port slacks of these tables count from the clock edge at the port, so
they include the block's insertion delay and are not the block's own port
slacks, which sign-off reports from the mean clock arrival.

The same comparison of the SS model against the flat block at FF must fail
(``make model-check-bad``), and does, on over 2,000 port checks.

---------------------------
3 Ports, clocks and budgets
---------------------------

The two clocks are listed below with their periods and uncertainties in each
mode. They are asynchronous to each other in both modes. In mode func
``cmd_clk`` may run at any frequency up to 800 MHz, the period given below,
because the command FIFOs and their resets do not depend on the ratio of the
clocks (section 4.2).

=========  ==========  ========  ========  ==================  =================
Clock      Port edge   func      shift     Setup uncertainty   Hold uncertainty
=========  ==========  ========  ========  ==================  =================
core_clk   west        0.952 ns  10.0 ns   30 ps               8 ps
cmd_clk    notch west  1.250 ns  10.0 ns   40 ps               8 ps
=========  ==========  ========  ========  ==================  =================

The ports are grouped by interface below, with the pin count, the clock and
the budget of each mode. Each interface has one budget for its inputs and
outputs alike, so a ready or a credit is timed like the data beside it. The
edges are those of *seim_asr Specification*, section 13.3.

===================  =========================================  =====  ========  ========  ========
Interface            Ports                                      Pins   Clock     func      shift
===================  =========================================  =====  ========  ========  ========
Request lanes        reqN_valid, reqN_data, reqN_ready          392    core_clk  380 ps    2.5 ns
Resolved outputs     rspN_valid, rspN_data, rspN_ready          424    core_clk  430 ps    2.5 ns
Fetch link           fet_valid, fet_data, fet_credit            66     core_clk  520 ps    2.5 ns
Fill link            fil_valid, fil_data, fil_credit            138    core_clk  520 ps    2.5 ns
Command channel      cmd_valid, cmd_data, cmd_ready             66     cmd_clk   440 ps    2.5 ns
Completions          cpl_valid, cpl_data, cpl_ready             34     cmd_clk   440 ps    2.5 ns
Scan chains 0-15     scan_in[15:0], scan_out[15:0]              32     core_clk  380 ps    2.5 ns
Scan chain 16        scan_in[16], scan_out[16]                  2      cmd_clk   380 ps    2.5 ns
Test controls        scan_en, test_mode                         2      none      constant  constant
Clocks and resets    core_clk, core_rst_n, cmd_clk, cmd_rst_n   4      own       none      none
===================  =========================================  =====  ========  ========  ========

3.1 Reference of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input budget is the longest delay outside the block from the clock edge to
the input pin. An output budget is the longest delay outside the block from
the output pin to the next clock edge, with the setup of the capturing
register. Minimum delays are zero on both. The budgets count from the mean
clock arrival at the block's registers, not from the clock port. After the
clock tree, each port delay refers to the register clock pin nearest that
mean at all corners, so the block's own insertion delay is not part of the
budget.

The mean arrivals, and the largest offset of a port register from the mean,
as the clock check of signoff-7 measured them in ``func``, are listed below.
Sign-off holds that offset to 5% of the period.

=========  ======  ============  =======================
Clock      Corner  Mean arrival  Largest offset
=========  ======  ============  =======================
core_clk   SS      367 ps        12.9 ps
core_clk   TT      272 ps        9.8 ps
core_clk   FF      218 ps        9.3 ps
cmd_clk    SS      197 ps        2.8 ps
cmd_clk    TT      141 ps        3.7 ps
cmd_clk    FF      110 ps        4.1 ps
=========  ======  ============  =======================

A register of the chiplet on a port path must see its clock edge at the
mean arrival of the block, or the difference must be taken off the budget.
The minimum port delays of zero count from that mean as well. In signoff-7
the worst output hold at FF is +45.0 ps (``rsp0_data[93]``), and the block's
thinnest hold, +8.5 ps at FF, lies inside it at a scan input. A
launch of the chiplet into an input must still not arrive ahead of the
block's mean clock arrival.

The views' constraints count the same budgets from the clock edge at the
port, so a top timed through the models and the flat block see the same port
delays, and the block's insertion delay stands in the models' arcs.

3.2 Drive, load and untimed inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off drives each input with BUFx2_ASAP7_75t_R and loads each output
with 5 fF, and the block has a buffer at each port that switches. The driver
of an input in the chiplet should be no weaker than BUFx2_ASAP7_75t_R, and
the load on an output no larger than 5 fF.

The reset ports have no budget. In ``func``, a reset edge at the port must
reach every reset synchronizer and every gated ready, valid and credit output
within 952 ps, output delays included, and 10 ns in ``shift``. The release
has no hold relation to either clock. ``scan_en`` and ``test_mode`` are held
by case analysis, at 0 in ``func`` and at 1 in ``shift``, so they must be
static while a mode runs.

--------
4 Resets
--------

Each domain has its own low-active reset, as listed below. Each is asserted
asynchronously and released through a two-stage synchronizer of its own
domain.

==========  ===============  ========  ===================================================
Reset       Synchronizer     Clock     Resets
==========  ===============  ========  ===================================================
core_rst_n  u_core_rst_sync  core_clk  lanes, banks and their valid bits, tracker, fill
                                       buffers, queues, fetch and fill credit counters,
                                       command unit, both sides of both FIFOs
cmd_rst_n   u_cmd_rst_sync   cmd_clk   both sides of both FIFOs, completion numbering
==========  ===============  ========  ===================================================

4.1 Assertion and release
~~~~~~~~~~~~~~~~~~~~~~~~~

The assertion clears the synchronizer at once, and each ready, valid and
credit output of the domain is gated by the synchronizer's output. No port
accepts a transfer from the moment of assertion, without waiting for a clock
edge. The functional flops have synchronous resets, because the kit's scan
flops have no asynchronous one, so they are reset at the clock edges that
come while the synchronized reset is low. The release takes two edges, which
resets all flops even after a short pulse, but the clock of the domain must
run for it. After a core reset the core side of the command FIFO also waits
for ``cmd_clk`` to run (section 4.2).

The release is the rising edge at which the synchronizer lets the reset go,
the second rising edge of the domain's clock after the port is deasserted.
With ``test_mode`` at 1 the synchronizers are bypassed and the reset ports
drive the resets directly.

4.2 Order of the domains
~~~~~~~~~~~~~~~~~~~~~~~~

Each synchronized reset is carried into the other domain by a second
synchronizer in ``asr_cmd_cdc``, ``u_core_reset_cmd_sync`` on ``cmd_clk`` and
``u_cmd_reset_core_sync`` on ``core_clk``. Either reset flushes both sides of
both FIFOs, and each side opens only when the reset of its own domain and
the other's, synchronized, are both released. ``cmd_ready`` and ``cpl_valid``
therefore stay 0 until both domains are out of reset, so the command side
waits for the core side.

Each side clears its pointers at its own clock edges, so a reading side also
waits for the writing side. After a core reset, the core side of the command
FIFO opens only once a synchronizer has shown it the command side held in
that reset and released again. After a command reset, the command side takes
no completion until it has seen the same of the core side. No command from
before a reset is therefore executed, whatever the pulse width, the delay of
the reset tree between the two synchronizers and the ratio of the clocks.

After each core release the block writes all four context copies to zero,
which takes 256 ``core_clk`` cycles. ``reqN_ready`` stays 0 meanwhile, and
commands accepted in that time wait in the command FIFO. The request side
never waits for ``cmd_rst_n``.

The outcome of each reset asserted alone is summarised below. The full rules
are given in *seim_asr Interface*, sections 7.2 and 7.3.

==========  =======================================================  ===========================
Reset       Lost or cleared                                          Not affected
==========  =======================================================  ===========================
core_rst_n  requests not yet taken at their output, descriptor       nothing
            cache, tracker, fill buffers, credits, context table,
            commands and completions in the FIFOs. Completion
            numbering restarts at 0.
cmd_rst_n   commands not yet executed and completions not yet        requests, fetches, fills,
            taken. The command in execution finishes and its         cache, context
            completion is dropped. Completion numbering restarts
            at 0.
==========  =======================================================  ===========================

4.3 Credit start of the fetch and fill links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both credit links start empty after ``core_rst_n``, and the receiver of each
link grants credits by pulses, one credit for each cycle in which the credit
signal is 1. Start-up counts from the core release. The rules below bind the
block and the fabric.

* The block sends its first ``fil_credit`` pulse at least 16 ``core_clk``
  cycles after the release, then one pulse a cycle until it has granted one
  credit for each of its four fill buffers. Later it sends one pulse each
  time a buffer is freed.
* The fabric must not send its first ``fet_credit`` pulse earlier than 16
  ``core_clk`` cycles after the release, and must never hold more than 255
  fetch credits granted and not yet used.
* The fabric's side of both links resets with ``core_rst_n`` and must be out
  of reset 16 cycles after the release, so that no pulse is lost between two
  sides that leave reset in different cycles.
* Fills for fetches sent before a core reset must not be delivered.

A credit pulse is counted at the rising edge that samples it, so the block's
first ``fil_credit``, and the fabric's first ``fet_credit``, is sampled at the
16th rising edge after the release at the earliest.

----------------
5 Scan and test
----------------

The block has full scan, stitched by location in the layout. No chain crosses
domains. The chains are listed below with their flop counts in the current
stitch, which the layout records in its chain order file. Once the clock tree
is built, each chain is re-ordered within itself so that consecutive flops
hang on the same leaf clock buffer where they can, and the order file of the
final layout is this tree order (``scan_chains_tree.txt``).

========  =========  =============================  ======================
Chains    Clock      Ports                          Flops in each chain
========  =========  =============================  ======================
0 to 15   core_clk   scan_in[15:0], scan_out[15:0]  1,551
16        cmd_clk    scan_in[16], scan_out[16]      318
========  =========  =============================  ======================

The chains shift at 100 MHz in both domains, with ``scan_en`` and
``test_mode`` at 1. In ``shift`` every port has a budget of 2.5 ns, and in
``func`` the scan ports take the 380 ps of the request lanes beside them on
the west edge. The test enable of each clock gate is ``scan_en`` or
``test_mode``, which holds the gates open in shift. ``scan_en`` is buffered
inside the block into a tree with at most 64 pins on a net.

The kit's scan flop has only an inverted output, so a chain inverts at every
flop. A pattern leaves chains 8 and 16, which are of odd length, inverted,
and the other chains true. The stages of the ``asr_sync`` synchronizers sit
inside the chains, never at the end of one. The reset synchronizers have no
scan version and stay outside the chains.

Shift timing is signed off at SS and FF in ``shift``, and CI shifts a pattern
through all 17 chains of the routed netlist. The equivalence check holds
``scan_en`` at 0 and shows nothing of the order. The routed chain check
holds the final netlist to the tree order file, and the shift simulation
shows that every chain shifts at its length. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not
constrained as a mode of its own.

--------
6 Supply
--------

6.1 Bumps
~~~~~~~~~

The block is fed from 72 supply bumps, 36 on VDD and 36 on VSS, with 16 um
pads on M9. Each rail's bumps stand 40 um apart in a checkerboard with the
other rail's. VDD bumps stand at (12.54 + 40i, 12.54 + 40j) um and VSS bumps
at (27.54 + 40i, 27.54 + 40j) um, wherever the whole pad lies inside one part
of the L. Each point is the crossing of its own net's M8 and M9 straps under
the pad, which is where sign-off feeds the grid. ``scripts/place_bumps.py``
writes the points from the floorplan's outline into
``signoff/seim_asr_bumps.toml`` (``make bumps``), and CI holds the committed
file to the outline.

6.2 Grid
~~~~~~~~

The grid has rails on M1 and M2 along the cell rows, 0.018 um wide with each
net's rails 0.54 um apart, and the straps listed below. Pitches are those of
one net's straps, the other net's straps stand half a pitch away, and offsets
count from the core's south-west corner at (0.54, 0.54). M6 and M7 also reach
the SRAMs' power pins on M4.

=====  ==========  ==========  ==========  ===========
Layer  Direction   Width (um)  Pitch (um)  Offset (um)
=====  ==========  ==========  ==========  ===========
M5     vertical    0.120       2.70        0.300
M6     horizontal  0.288       5.40        0.513
M7     vertical    0.544       10.80       1.200
M8     horizontal  1.600       10.00       2.000
M9     vertical    1.600       10.00       2.000
=====  ==========  ==========  ==========  ===========

6.3 IR drop
~~~~~~~~~~~

Sign-off limits the static drop to 3% on each rail. The block's own drop,
measured in signoff-7 with ideal supplies at the 72 bump points and 177.6 mW
at TT, is listed below with what is left of 3% for the chiplet's grid and
package up to the bumps.

=====  ===========  =======  ====================
Rail   Worst drop   Share    Left of 3% (21 mV)
=====  ===========  =======  ====================
VDD    9.1 mV       1.30%    1.70% (11.9 mV)
VSS    11.5 mV      1.64%    1.36% (9.5 mV)
=====  ===========  =======  ====================

The block's drop rests on the stated SRAM power (section 10), so the margin
left to the chiplet is an estimate as well.

----------------
7 Routing layers
----------------

Signals route on M1 to M7, with the clock trees on M4 to M7, and M8 and M9
carry only power. Sign-off holds signals to M7 and supplies to M9. What the
chiplet may put over the block is listed below by layer.

=======  ==============================================  ===============  ==============
Layers   In the block                                    Over the L       Over the notch
=======  ==============================================  ===============  ==============
M1-M3    cells, rails on M1 and M2, signals              nothing          free
M4       signals, clock trees, SRAM pins, pins of the    nothing          free
         vertical edges
M5-M7    signals, clock trees, straps, pins of the       nothing          free
         horizontal edges on M5
M8-M9    supply mesh, bump pads on M9                    block's mesh     free
=======  ==============================================  ===============  ==============

Nothing of the chiplet crosses the L below M8. M8 and M9 over the L hold the
block's mesh, which the abstract shows only by its supply pins at the bumps,
so routing of the chiplet must keep off those layers over the L as well.
No shape of the block lies in the notch on any layer, so the agent and its
wires may use every layer there.

-------------
8 Notch pins
-------------

The command channel, the completions, ``cmd_clk`` and ``cmd_rst_n`` enter on
the notch's two inner edges. "notch west" is the vertical edge at
x = 161.136 um, which bounds the notch on the west, and "notch south" the
horizontal edge at y = 120.960 um. Each edge is listed from the inner corner
outwards, at a pitch of 0.144 um. The offset is the distance along the edge
from the inner corner to the centre of the pin. Each pin is 0.084 um deep
and stops 0.10 um short of the edge (section 2.2).

The table is generated by ``scripts/pin_order_table.py`` from the layout's
notch pin order and the pin shapes of the final DEF, and is not edited by
hand. The script also checks that each command-side pin is listed, that no
other pin sits on the notch edges, and that each listed position, layer and
order matches the layout. With ``--check`` it confirms that this document
holds the table unchanged.

.. code-block:: text

   python3 scripts/pin_order_table.py --order views/notch_pin_order.csv \
     --def build/layout/final.def
   python3 scripts/pin_order_table.py --order views/notch_pin_order.csv \
     --def build/layout/final.def --check doc/integration.rst

The pins are listed below.

===========  =====  ============  ===  ===========  =====  ==========
Edge         Order  Pin           Dir  Offset (um)  Layer  Width (um)
===========  =====  ============  ===  ===========  =====  ==========
notch west   0      cmd_clk       in   2.076        M4     0.024
notch west   1      cmd_rst_n     in   2.220        M4     0.024
notch west   2      cmd_valid     in   2.364        M4     0.024
notch west   3      cmd_data[0]   in   2.508        M4     0.024
notch west   4      cmd_data[1]   in   2.652        M4     0.024
notch west   5      cmd_data[2]   in   2.796        M4     0.024
notch west   6      cmd_data[3]   in   2.940        M4     0.024
notch west   7      cmd_data[4]   in   3.084        M4     0.024
notch west   8      cmd_data[5]   in   3.228        M4     0.024
notch west   9      cmd_data[6]   in   3.372        M4     0.024
notch west   10     cmd_data[7]   in   3.516        M4     0.024
notch west   11     cmd_data[8]   in   3.660        M4     0.024
notch west   12     cmd_data[9]   in   3.804        M4     0.024
notch west   13     cmd_data[10]  in   3.948        M4     0.024
notch west   14     cmd_data[11]  in   4.092        M4     0.024
notch west   15     cmd_data[12]  in   4.236        M4     0.024
notch west   16     cmd_data[13]  in   4.380        M4     0.024
notch west   17     cmd_data[14]  in   4.524        M4     0.024
notch west   18     cmd_data[15]  in   4.668        M4     0.024
notch west   19     cmd_data[16]  in   4.812        M4     0.024
notch west   20     cmd_data[17]  in   4.956        M4     0.024
notch west   21     cmd_data[18]  in   5.100        M4     0.024
notch west   22     cmd_data[19]  in   5.244        M4     0.024
notch west   23     cmd_data[20]  in   5.388        M4     0.024
notch west   24     cmd_data[21]  in   5.532        M4     0.024
notch west   25     cmd_data[22]  in   5.676        M4     0.024
notch west   26     cmd_data[23]  in   5.820        M4     0.024
notch west   27     cmd_data[24]  in   5.964        M4     0.024
notch west   28     cmd_data[25]  in   6.108        M4     0.024
notch west   29     cmd_data[26]  in   6.252        M4     0.024
notch west   30     cmd_data[27]  in   6.396        M4     0.024
notch west   31     cmd_data[28]  in   6.540        M4     0.024
notch west   32     cmd_data[29]  in   6.684        M4     0.024
notch west   33     cmd_data[30]  in   6.828        M4     0.024
notch west   34     cmd_data[31]  in   6.972        M4     0.024
notch west   35     cmd_data[32]  in   7.116        M4     0.024
notch west   36     cmd_data[33]  in   7.260        M4     0.024
notch west   37     cmd_data[34]  in   7.404        M4     0.024
notch west   38     cmd_data[35]  in   7.548        M4     0.024
notch west   39     cmd_data[36]  in   7.692        M4     0.024
notch west   40     cmd_data[37]  in   7.836        M4     0.024
notch west   41     cmd_data[38]  in   7.980        M4     0.024
notch west   42     cmd_data[39]  in   8.124        M4     0.024
notch west   43     cmd_data[40]  in   8.268        M4     0.024
notch west   44     cmd_data[41]  in   8.412        M4     0.024
notch west   45     cmd_data[42]  in   8.556        M4     0.024
notch west   46     cmd_data[43]  in   8.700        M4     0.024
notch west   47     cmd_data[44]  in   8.844        M4     0.024
notch west   48     cmd_data[45]  in   8.988        M4     0.024
notch west   49     cmd_data[46]  in   9.132        M4     0.024
notch west   50     cmd_data[47]  in   9.276        M4     0.024
notch west   51     cmd_data[48]  in   9.420        M4     0.024
notch west   52     cmd_data[49]  in   9.564        M4     0.024
notch west   53     cmd_data[50]  in   9.708        M4     0.024
notch west   54     cmd_data[51]  in   9.852        M4     0.024
notch west   55     cmd_data[52]  in   9.996        M4     0.024
notch west   56     cmd_data[53]  in   10.140       M4     0.024
notch west   57     cmd_data[54]  in   10.284       M4     0.024
notch west   58     cmd_data[55]  in   10.428       M4     0.024
notch west   59     cmd_data[56]  in   10.572       M4     0.024
notch west   60     cmd_data[57]  in   10.716       M4     0.024
notch west   61     cmd_data[58]  in   10.860       M4     0.024
notch west   62     cmd_data[59]  in   11.004       M4     0.024
notch west   63     cmd_data[60]  in   11.148       M4     0.024
notch west   64     cmd_data[61]  in   11.292       M4     0.024
notch west   65     cmd_data[62]  in   11.436       M4     0.024
notch west   66     cmd_data[63]  in   11.580       M4     0.024
notch west   67     cmd_ready     out  11.724       M4     0.024
notch south  0      cpl_valid     out  17.100       M5     0.024
notch south  1      cpl_data[0]   out  17.244       M5     0.024
notch south  2      cpl_data[1]   out  17.388       M5     0.024
notch south  3      cpl_data[2]   out  17.532       M5     0.024
notch south  4      cpl_data[3]   out  17.676       M5     0.024
notch south  5      cpl_data[4]   out  17.820       M5     0.024
notch south  6      cpl_data[5]   out  17.964       M5     0.024
notch south  7      cpl_data[6]   out  18.108       M5     0.024
notch south  8      cpl_data[7]   out  18.252       M5     0.024
notch south  9      cpl_data[8]   out  18.396       M5     0.024
notch south  10     cpl_data[9]   out  18.540       M5     0.024
notch south  11     cpl_data[10]  out  18.684       M5     0.024
notch south  12     cpl_data[11]  out  18.828       M5     0.024
notch south  13     cpl_data[12]  out  18.972       M5     0.024
notch south  14     cpl_data[13]  out  19.116       M5     0.024
notch south  15     cpl_data[14]  out  19.260       M5     0.024
notch south  16     cpl_data[15]  out  19.404       M5     0.024
notch south  17     cpl_data[16]  out  19.548       M5     0.024
notch south  18     cpl_data[17]  out  19.692       M5     0.024
notch south  19     cpl_data[18]  out  19.836       M5     0.024
notch south  20     cpl_data[19]  out  19.980       M5     0.024
notch south  21     cpl_data[20]  out  20.124       M5     0.024
notch south  22     cpl_data[21]  out  20.268       M5     0.024
notch south  23     cpl_data[22]  out  20.412       M5     0.024
notch south  24     cpl_data[23]  out  20.556       M5     0.024
notch south  25     cpl_data[24]  out  20.700       M5     0.024
notch south  26     cpl_data[25]  out  20.844       M5     0.024
notch south  27     cpl_data[26]  out  20.988       M5     0.024
notch south  28     cpl_data[27]  out  21.132       M5     0.024
notch south  29     cpl_data[28]  out  21.276       M5     0.024
notch south  30     cpl_data[29]  out  21.420       M5     0.024
notch south  31     cpl_data[30]  out  21.564       M5     0.024
notch south  32     cpl_data[31]  out  21.708       M5     0.024
notch south  33     cpl_ready     in   21.852       M5     0.024
===========  =====  ============  ===  ===========  =====  ==========

-----------
9 Cell list
-----------

The chiplet uses the approved cell list of *seim_asr Specification*, section
16, and each netlist of the block is held to it. The list is not kept in the
repository. ``scripts/cell_list.py`` derives it at build time from the
installed libraries and audits gate-level netlists against it.

9.1 Building the lists
~~~~~~~~~~~~~~~~~~~~~~

The script reads the Liberty files of the AO, OA, INVBUF, SIMPLE and SEQ
groups in the three Vts (L, R and SL) from
``$FLOW_HOME/platforms/asap7/lib/NLDM``, and the cell classes from the LEFs in
``$FLOW_HOME/platforms/asap7/lef``. ``--lib-dir`` and ``--lef-dir`` name other
folders, and ``--corner`` picks the Liberty corner that is read (SS by
default). The lists are built as follows, with ``FLOW_HOME`` set.

.. code-block:: text

   python3 scripts/cell_list.py build --out build/cells

The files that it writes are listed below. On the installed libraries it
approves 390 cells and bans 216, at SS, TT and FF alike.

=========================  ===========================================================
File                       Contents
=========================  ===========================================================
approved_cells.txt         the approved cells
banned_cells.tsv           the banned cells, each with its reason (drive xp33, adder
                           or majority, or stack height with the NMOS and PMOS stacks)
complex_gates.tsv          each AO, OA, AOI and OAI stem with its stack heights and
                           verdict
untwinned_flops.txt        flops without a scan twin
dont_use_synthesis.txt     cells that synthesis must not use
dont_use_layout.txt        cells that the layout must not add
=========================  ===========================================================

The don't-use lists also hold the cells named by ``flow_barred_cells`` in
``flow/settings.tcl``, which the flow leaves out beside the approved list.
These are listed in ``flow_barred_cells.txt``.

9.2 Audit
~~~~~~~~~

The audit reads one netlist at a time, flattens it below its top, and counts
its standard-cell instances by Vt. Macros and physical-only cells, known by
their LEF class, are left out of the count.

.. code-block:: text

   python3 scripts/cell_list.py audit NETLIST --top seim_asr --slvt-limit 28 \
     --report REPORT

A netlist passes when no instance is banned and SLVT cells are at most 28% of
the counted instances. The summary is printed and, with ``--report``, added
to the report file. The exit code is 0 on a pass and 1 on a fail. A cell that
is neither a kit cell nor a macro or physical cell of a LEF in the
``--lef-dir`` folder, an unreadable netlist or a missing library ends the
audit with exit code 2, which is never a pass. A chiplet netlist that holds
``seim_asr`` as a macro is therefore audited with a ``--lef-dir`` folder that
holds the kit's LEFs and the block's abstract, and the block's own netlist is
audited on its own. The audit of the final netlist of the release build
counts 109,196 instances, 3.32% of them SLVT, with no banned or barred
instance.

9.3 Use in the flow
~~~~~~~~~~~~~~~~~~~

The rules that build the lists and audit the netlists are listed below. CI
runs ``cell-list-test``, synthesis, ``checks`` (which includes
``audit-layout``) and ``audit-route``.

=========================  ===================  =====================================================
Rule                       File                 Action
=========================  ===================  =====================================================
cell-lists                 tools/synth.mk       builds the lists in ``build/cells`` when the script
                                                changes
synthesis                  tools/synth.mk       reads ``dont_use_synthesis.txt`` and audits the
                                                synthesized netlist, which is removed on a fail
layout stages              tools/pnr.mk         read ``dont_use_layout.txt``. The clock-tree stage
                                                audits its own netlist and removes its database on
                                                a fail.
audit-layout               Makefile             audits the placed netlist
audit-route                Makefile             audits the netlist after the ECO
cell-list-test             Makefile             the audit of ``tests/cases/bad_netlist.v`` must end
                                                with exit code 1 and name each of its faults
=========================  ===================  =====================================================

--------------------------
10 What rests on estimates
--------------------------

The figures below rest on estimates, not on measured views of the SRAMs or
on a full check.

=================  ===================================================  ============================
Item               Estimate                                             Figures that rest on it
=================  ===================================================  ============================
SRAM timing        typical Liberty views only, derated by 10% early     sign-off slack, and the
                   and late (``constraints/environment.sdc``), the      model arcs through an SRAM
                   same view at all corners                             at SS, TT and FF
SRAM power         the stated macro power (``macro_power_mw`` in        power (177.6 mW), IR drop
                   ``flow/settings.tcl``) of 4.0 mW for each            and the margin of
                   fakeram_256x128, 2.5 mW for each fakeram_256x64      section 6.3
                   and 1.5 mW for each fakeram7_128x64, 80 mW in all
DRC                165 of the die's 825 windows in signoff-7, and 165   DRC clean
                   more in each of two other draws, with the SRAMs
                   as their LEF pins
LVS                SRAMs as black boxes                                 LVS clean
=================  ===================================================  ============================

The SRAMs' typical views give a clock-to-output of 218 ps and an address
setup of 50 ps. DRC did not judge 175,515 markers in 16 rules that stock
blocks break too (signoff-7), and the windows that no draw reached may hold
markers that none saw. The cells' power comes from the activity of the
workload run without cell delays, so glitch power is left out.

------------------
11 Metal-only ECOs
------------------

Release 1.2 holds 1,496 spare cells in 68 groups of 22 on a 20 um grid
(specification, section 14.16), so that a late logic fix can be made in the
metals alone. The ECO stage applies a hand-written change list to the
release's final database and writes a layout of its own (specification,
section 20). Every input of a spare sits on its group's tie-low net and
every output is open, so an unused spare draws only leakage.

11.1 Spare resources
~~~~~~~~~~~~~~~~~~~~

The spares of the release layout by region are listed below. The table is
written by ``make spares-table`` (``scripts/spare_cells.py``) from the
layout's spare list and committed as doc/spares_table.rst. Each group holds
two INVx1, an INVx2, a BUFx2, a BUFx4, three NAND2x1, three NOR2x1, an
AND2x2, an OR2x2, an AOI21x1, an OAI21x1, an LVT XOR2x1 and XNOR2x1, an
HB2xp67 delay cell, an SDFHx1, an ICGx1 and a TIEHIx1, beside its TIELOx1.

.. include:: spares_table.rst

The three spare flops on ``cmd_clk`` stand above the corner of the L,
beside the command unit. Every other spare flop is meant for ``core_clk``
and takes its clock from the nearest leaf net of the routed tree.

11.2 Masks
~~~~~~~~~~

A metal-only change leaves the base layers (every cell and fill instance,
with its place and orientation), the pins, the pin order, the outline and
the supply layers M8, M9, V7 and V8 unchanged, and the ECO stage checks
each. It reroutes only the nets that the change touches, on M1 to M7, and
reports the layers whose shapes changed, which are the masks that the
metal spin needs. A net that gains or loses a pin is routed anew from end
to end, so a change that joins a long net takes its old layers too. The
two rehearsals below changed M1 to M5 (bank) and M1 to M7 (tracker) with
their vias.

11.3 Writing and running a change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change is made in these steps. The rehearsals under eco/ follow them.

1. Patch a copy of the RTL and resynthesize it as the release was
   synthesized (``make eco-synth-NAME`` for a patch in eco/NAME).
2. Compare the patched and released synthesized netlists, and write the
   change as a list of ``use``, ``net`` and ``connect`` lines on spares
   near the changed logic (specification, section 20.2). A new flop takes
   its clock from the leaf net that clocks its neighbours. Keep the new
   gates off late paths: join a new term on the early side of a gate.
3. Run ``make eco-stage ECO_START=build/layout ECO_CHANGES=LIST
   ECO_OUT=build/eco/NAME``. The stage refuses a list that breaks a rule of
   section 20.4, routes the change, times both modes at SS, TT and FF, and
   writes final.def, seim_asr.gds, seim_asr.v and eco_report.txt into
   build/eco/NAME/layout.
4. Run the cell audit, the routed chain check, the routed scan shift and
   the routed clock table on the result (``make eco-NAME`` does steps 1, 3
   and 4).
5. Sign the result off as a variant of its own, whose ``[frozen]`` table
   starts from the release's final DEF (``signoff/seim_asr_eco_NAME.toml``,
   ``make eco-signoff-NAME``).

11.4 Checks
~~~~~~~~~~~

The checks that a metal-only change passes are listed below.

=====================================  ==========================================
Check                                  What it holds
=====================================  ==========================================
ECO stage, change list                 only spares take new logic, every master
                                       approved and not barred, no output of a
                                       base cell moved, no supply net, no second
                                       driver, no command that moves or resizes
ECO stage, result                      COMPONENTS, PINS and SPECIALNETS equal to
                                       the start's, no shape on a frozen layer,
                                       no router violation, no setup that the
                                       change took below 0 ps, touched ends at
                                       least 12 ps of hold at FF
Sign-off ``frozen``                    base layers, pins, pin order, outline and
                                       the frozen wire layers against the
                                       release's final DEF
Sign-off ``equiv``                     the ECO netlist against the patched RTL
                                       resynthesized
Sign-off ``rtl``                       the ECO netlist against the patched RTL
Sign-off timing, routing, DRC, LVS     as for a release
Own checks                             cell audit with the spares counted apart,
                                       routed chains and scan shift, routed
                                       clock table
=====================================  ==========================================

A spare flop that a change takes into use stays off the scan chains, so
the logic around it loses scan coverage (specification, section 14.16).

11.5 Rehearsals
~~~~~~~~~~~~~~~

Two rehearsal changes were carried into the release 1.2 layout and signed
off as variants of their own. Their patches, change lists and full records
are in eco/README.rst, and their main figures are given below.

================================  =======================  =======================
Figure                            tracker                  bank
================================  =======================  =======================
Change                            epoch wrap into the      double tag match of
                                  tracker's invalidation   bank 2 on a new flop
                                  hit, no flop
Spares used                       1 (and2)                 9 (and2, 2 nand2, 2
                                                           nor2, aoi21, or2, inv,
                                                           dff)
Nets rerouted (sign-off frozen)   5                        21
Layers changed                    M1 to M7, V1 to V6       M1 to M5, V1 to V4
ECO stage wall time               214 s                    183 s
Sign-off setup SS, hold FF        +24.8 ps, +7.9 ps        +24.8, +7.9
Sign-off run                      eco-trk-2, SIGNOFF PASS                    eco-bnk-1, SIGNOFF PASS
================================  =======================  =======================

11.6 Speed grades
~~~~~~~~~~~~~~~~~

A change on the 1.2 GHz grade starts from that grade's final database and
runs for that grade (``make eco-stage GRADE=1200
ECO_START=build/grade_1200/layout ECO_CHANGES=LIST``), which writes under
build/grade_1200/eco/NAME. The stage takes the clock periods from the
grade file that the layout writes beside final.odb and refuses a start of
another grade than GRADE (specification, section 20.5). A change list does
not carry over between the grades, because their cells stand elsewhere,
but the spare groups are the same. Nets named by register pins
(``pin:INSTANCE/PIN``) stay valid where only the synthesized net names
differ. At a corner where the start already fails setup, the change is
judged by its touched ends alone.

---------------
12 Speed grades
---------------

The block comes in two grades with the same outline, pins, abstract and
notch pin order: the 1.05 GHz part and the 1.2 GHz grade (*seim_asr
Specification*, section 21). A top takes the grade's timing models and the
shared abstract, as listed below.

=====================  ===============================  ===============================
View                   1.05 GHz part                    1.2 GHz grade
=====================  ===============================  ===============================
Abstract LEF           views/seim_asr.lef               views/seim_asr.lef
Notch pin order        views/notch_pin_order.csv        views/notch_pin_order.csv
Liberty, SS, TT, FF    views/seim_asr_CORNER.lib        views/1200/seim_asr_CORNER.lib
Built by               ``make views``                   ``make views GRADE=1200``
Committed by           ``make views-update``            ``make views-update GRADE=1200``
GDS, netlist, SPEF,    build/layout/views               build/grade_1200/layout/views
mode SDCs
=====================  ===============================  ===============================

Each grade's rebuilt check holds the shared abstract and pin order and its
own models to its build, so that neither reads the other's models. The two
grades' GDS, netlists and parasitics differ, because the grade is placed
and routed on its own, with its own cell choice and threshold voltages.
The figures in which they differ are given below, from the release runs
named in the README.

========================  ==========================  =========================
Figure                    1.05 GHz part               1.2 GHz grade
========================  ==========================  =========================
Sign-off run, commit      signoff-8, 2997e9a          rel13b-g, e9883e9
core_clk period in func   0.952 ns                    0.833 ns
Setup slack SS / TT / FF  +24.8 / +162.2 / +220.1 ps  +7.7 / +93.8 / +131.2 ps
Hold slack SS / TT / FF   +23.0 / +18.0 / +7.9 ps     +21.5 / +15.3 / +8.5 ps
Cell area                 16,282 um2                  16,525 um2
Instances, final netlist  110,772                     110,833
RVT / LVT / SLVT, final   84.6 / 12.0 / 3.3%          89.0 / 7.9 / 3.1%
Workload power at TT      178.2 mW                    203.4 mW
Leakage at TT             3.18 mW                     3.18 mW
Static drop               1.64% (11.5 mV)             1.88% (13.1 mV)
Clock insertion at SS     0.361 ns                    0.376 ns
Clock skew, port skew     37.7 ps, 16.8 ps            50.2 ps, 26.2 ps
========================  ==========================  =========================

The grade's power is that of the workload at 1.2 GHz, with the SRAMs'
access power scaled by the access rate. Its leakage recovery returned
12,322 data cells to a higher Vt after the ECO, none of them on a port
path, which took the flow's leakage at TT from 3.228 to 3.169 mW,
combinational cells from 0.102 to 0.043 mW. The SRAMs hold 3.09 mW of it in both grades, so the block's
leakage barely moves with the logic's Vt. A top that uses the grade's
models must time the block at 0.833 ns: the models' arcs hold the grade's
clock-to-output and setup, and its port budgets are those of the part in ns.

A metal-only change is made on the grade's own final database and spares,
at the grade's periods (section 11.6).
