.. ----------------------------------------------------------------------
.. spec.rst : seim_asr specification
.. ----------------------------------------------------------------------

======================
seim_asr Specification
======================

--------
1 Design
--------

The seim_asr block resolves a PASID and a 57-bit virtual address into a home,
a target ID and a physical address, for up to four requests per cycle. It is
the chiplet's only resolver and sits in front of its memory fabric. The block
is one flat level, ``seim_asr``, on ASAP7. Its core runs on ``core_clk`` at
1.05 GHz (0.952 ns), and its command side on ``cmd_clk`` at 800 MHz (1.25 ns),
which is asynchronous to ``core_clk``.

Each request reads its lane's copy of the PASID context, is hashed on PASID
and 2 MB granule to one of four descriptor banks, and is compared against the
four ways of one set. A hit leaves on its lane's output. A miss is parked in
the replay tracker, which fetches the descriptor over a credit link, installs
the fill and replays every request that waits for it. Invalidations and
context writes arrive in order on the command channel and complete in order,
each only after every result computed from the old state has left the block.

The planned size is about 85,000 standard-cell instances and 24 SRAM macros.
The tracker depth ``TRACKER_ENTRIES`` is the sizing parameter, with a default
of 96 and an accepted range of 24 to 112.

**Open.** The chosen ``TRACKER_ENTRIES`` comes from the first synthesis and is
not yet set. This specification is written for 96 entries.

Ports, word layouts, commands and the outcome of every transfer are given in
*seim_asr Interface*. Bit ranges are written [msb:lsb], and a cycle is a
``core_clk`` cycle unless stated otherwise.

-------
2 Units
-------

The RTL has one module per file, each named with the prefix ``asr_``. The
units are listed below in data-flow order, with the instance names that the
floorplan scripts query.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Instances
     - Contents
   * - asr_lane
     - u_lane0 to u_lane3
     - ingress register, context SRAM (u_ctx) and check, bank and set hash,
       four-entry issue window with registered per-bank request bits,
       eight-slot output queue with drain flags, retry entry, context
       initialization
   * - asr_req_xbar
     - u_req_xbar
     - request-grant-accept allocator, 4x4 request crossbar, count of
       tracker reservations
   * - asr_bank
     - u_bank0 to u_bank3
     - bank request register, four way SRAMs (u_way0 to u_way3), 1,024 valid
       flops, victim pointer, four tag compares, way select, SEC-DED check,
       bounds and permission checks, install and clear operations
   * - asr_rsp_xbar
     - u_rsp_xbar
     - 4x4 crossbar from the banks to the lanes' output slots
   * - asr_tracker
     - u_tracker
     - entry keys, epochs and states in flops, payload SRAMs (u_payload0 to
       u_payload3), four miss queues, one allocation and merge port, fetch
       queue, replay and retry selection
   * - asr_fetch_link
     - u_fetch_link
     - fetch credit counter, region-table base read, fetch word
   * - asr_fill_link
     - u_fill_link
     - fill register, four fill buffers, epoch and SEC-DED rewrite, install
       requests, fill credits
   * - asr_cmd_unit
     - u_cmd_unit
     - command decode, invalidation sequence, context writes, completions in
       command order
   * - asr_cmd_cdc
     - u_cmd_cdc
     - command and completion FIFOs between ``cmd_clk`` and ``core_clk``
   * - wrappers
     - u_ram, u_core_rst_sync, u_cmd_rst_sync
     - asr_sram_way, asr_sram_ctx and asr_sram_payload (each holding its macro
       as u_ram), asr_clock_gate, asr_sync, asr_reset_sync

The package ``asr_pkg`` holds the word layouts, the hash, the SEC-DED
functions and the records passed between units.

----------
3 Pipeline
----------

Edge 0 is the ``core_clk`` edge that accepts a request. The work of each stage
ends in registers at the edge given in the first column of the table below. A
hit without a bank conflict is offered on ``rspN_valid`` after edge 7 and can
be taken at edge 8, one cycle inside the limit of 9. The spare cycle is kept
for the return crossing or the EC stage, should placed timing need it.

====  =====  =================================================================
Edge  Stage  Work
====  =====  =================================================================
0     RQ     request captured in the lane's ingress register
1     CX     context SRAM read at pasid[7:0], bank and set hash registered
2     CK     context valid bit and tag checked and epoch recorded. A context
             fault goes to an output slot, any other request to the issue
             window with its bank bit registered.
3     IS     allocator matches lanes to banks. The winner crosses the
             request crossbar, and the bank's four way SRAMs capture the set.
4     TC     four tag compares (valid flop, tag, epoch equal to the
             request's context epoch), way select, victim choice for a miss
5     EC     bounds and permission checks and the resolved word, with the
             SEC-DED check of the selected word in parallel
6     XR     a clean hit crosses the response crossbar into its reserved
             output slot. A miss, or a hit whose word has an error, goes to
             the bank's miss queue.
7     OUT    output register drives ``rspN_valid`` and ``rspN_data``
====  =====  =================================================================

3.1 Allocation
~~~~~~~~~~~~~~

The allocator is request-grant-accept. Each bank grants one requesting lane in
round-robin order, each lane accepts one granting bank in round-robin order,
and a pointer moves only when its grant is accepted. A lane requests only when
it has a free output slot to reserve.

A bank grants only when it can take the request. No install or clear may be in
its IS or TC stage, and its miss queue must have room for every operation
already between IS and XR plus the new one (occupancy plus operations in IS to
XR plus 1 must not exceed 8). The bank takes an install under the same rule,
because the install's marker needs a queue record.

Each new request needs a tracker reservation, so the allocator accepts no more
new requests in a cycle than the tracker has unreserved entries. The
reservation is held until XR, where hit or miss and the SEC-DED result are
final, and a miss always finds its entry. A retried request carries its own
entry and needs no reservation.

3.2 Output slots
~~~~~~~~~~~~~~~~

Each lane has eight output slots. A slot is reserved at the grant in IS, by a
context fault at CK, or by a replay when it is selected. It is filled later and
freed when the output is taken. A miss frees its slot at XR. Replays take slots
ahead of new issues. Because every result has its slot before it is computed,
a stalled output stops only its own lane's issue, never a bank. Results of one
lane may leave in any order.

3.3 Lane front end
~~~~~~~~~~~~~~~~~~

RQ, CX and CK advance together. The ingress is ready when the front end can
take a request without overrunning the window (four entries, counting those
in CX and CK), no retry is waiting for the lane, the command unit has not
stopped the lane, and context initialization is done. Retries enter the
ingress ahead of new requests.

The context SRAM port of each lane serves the command unit, the fetch link and
CX, in that order of priority. A fetch's read of the region-table base stalls
that lane's CX for one cycle.

----------
4 Memories
----------

The 24 macros are the kit's fakeram views, each behind a wrapper, as listed
below.

====================  ===============  =====  =============  ================
Role                  Macro            Count  Size (um)      Wrapper
====================  ===============  =====  =============  ================
Descriptor ways       fakeram_256x128  16     16.72 x 84.0   asr_sram_way
PASID context copies  fakeram_256x64   4      16.72 x 42.0   asr_sram_ctx
Tracker payload       fakeram7_128x64  4      16.72 x 21.6   asr_sram_payload
====================  ===============  =====  =============  ================

Every macro reads synchronously in one cycle. A read and a write at one edge
store the new word and return the old one. The read data after a cycle without
``ce_in`` are undefined, so the RTL registers whatever it needs. All signal
pins sit on M4 along one long edge, with the read data of the way SRAM in its
lower 37 um, and the macros obstruct M1 to M4.

The Liberty views are typical only. Timing through the macros is therefore an
estimate, and sign-off derates them by 10%. Their clock-to-output is 218 ps and
their address setup 50 ps. The kit's models of the two fakeram views OR their
writes, and fakeram7_128x64 has an empty stub, so simulations use the
project's own models of all three, which also inject bit errors.

Each payload SRAM holds one word per tracker entry of its lane. Its layout is
given below.

=======  ======================================
Bits     Field
=======  ======================================
[20:0]   offset, va[20:0]
[32:21]  rtag
[39:33]  attr
[63:40]  zero
=======  ======================================

------------------
5 Descriptor cache
------------------

The descriptor cache is set-associative in the organization described in
*GB3 RISC-V: Processor Architecture and Optimizations*, section 5.3.2. The set
index selects one set, the tags of all ways of that set are compared in
parallel, and a valid bit per way qualifies each match. Each of the four banks
has 256 sets of four ways, one way per SRAM. Bank and set come from a hash of
the PASID and the granule, and the low ten granule bits can be recovered from
bank, set and tag, so the tag holds only the PASID and the upper 26 granule
bits. The hash, the way word and the SEC-DED code are defined in *seim_asr
Interface*, section 3.

A way hits when its valid flop is set, its tag equals the request's, its epoch
equals the context epoch that the request read at CX, and its word is clean.
The valid bits are flops, so a reset or an invalidation of everything clears
them in one cycle.

A word with any SEC-DED error is never used. Its valid bit is cleared at XR and
the request goes to the miss queue, to be resolved from a fresh fill. There is
no correction and no write-back, so a stuck bit costs one fetch per access but
never stops a request.

An install replaces a valid way whose tag equals the key's, whatever its
epoch, else the first invalid way, else the way at the bank's round-robin
victim pointer. A set therefore never holds two valid ways with one tag.
Installs and key clears pass the bank pipeline as operations of their own, and
the bank grants no request in their IS and TC cycles.

The context entry carries an 8-bit epoch. Advancing it makes every descriptor
of the old epoch stop hitting at once. When an advance wraps from 255 to 0,
every valid bit of all four banks is cleared in the same step, so no old
descriptor can meet a reused epoch.

---------------
6 Context table
---------------

Each lane has its own copy of the 256-entry context table, and the command
unit writes all four copies together, so they always hold equal contents. The
entry is read at pasid[7:0] and tagged with pasid[19:8]. A request whose entry
is invalid or holds another tag resolves as a context fault. After every core
reset, all 256 entries of all four copies are written to zero (invalid, epoch
0) in 256 cycles before any request or command is processed.

----------------
7 Replay tracker
----------------

The tracker has ``TRACKER_ENTRIES`` entries, and an entry's index is the fetch
ID of the fetch that it owns. Its state is kept in flops, as listed below,
and the parked request's payload is kept in its lane's payload SRAM at the
entry index.

============  =====  =========================================================
Field         Bits   Meaning
============  =====  =========================================================
key           56     pasid and granule G
epoch         8      context epoch read at CX
lane          2      lane of the parked request
parked        1      a request is held
wait_id       7      fetch that the request waits for
ready         1      its fill is in fill buffer ready_buf
ready_buf     2      fill buffer holding its descriptor
fetch         2      own fetch: none, queued, outstanding or stale
retry         1      the request is to be resent through its lane's ingress
============  =====  =========================================================

An entry is free when it holds no parked request, no retry, no reservation
of a retried request in flight, and no queued, outstanding or stale fetch.

7.1 Miss queues and merge port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a miss queue of eight records, each holding either a miss (lane,
key, epoch, offset, rtag, attr and, for a retried request, its entry) or an
install marker. One allocation and merge port takes one record per cycle from
the queues in round-robin order. A miss of key K is placed by the first rule
below that applies.

1. K matches a live fill buffer. The entry is parked ready on that buffer at
   once.
2. K matches an entry whose fetch is queued or outstanding and not stale. The
   entry is parked waiting on that fetch ID. A merge in the cycle of that
   fetch's fill wake-up is made ready on the fill's buffer, so no wake-up is
   lost.
3. Otherwise the entry becomes a primary, parked waiting on its own index with
   its fetch queued. If its own fetch is stale (a retried primary), the new
   fetch stays queued until the stale fill has returned, so an ID is never
   outstanding twice.

A new miss takes a free entry, which its reservation guarantees. A retried
miss uses its own entry.

7.2 Fetch, replay and retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One fetch issues per cycle when a fetch credit is held. It reads the
region-table base again from a context copy at pasid[7:0] and sends the fetch
word. The credit counter starts at zero after reset and counts ``fet_credit``
pulses.

Each lane has a replay path that selects one ready entry of that lane per
cycle, reserves an output slot, reads the payload SRAM and builds the resolved
word from the fill buffer's word by the same rules as a hit. The entry is then
freed, unless a stale fetch still holds it.

An entry marked retry by an invalidation is resent through its lane's ingress,
ahead of new requests, with its payload read back and its key taken from the
entry. It keeps its entry as its reservation. A retried request can hit,
fault, or miss again and park in its own entry.

---------------------------
8 Fill buffers and installs
---------------------------

A fill is registered at the port in cycle F. Unless its fetch is stale, it
takes one of the four fill buffers, and in cycle F+1 the buffer holds the key and epoch of the primary that
owns the fill's ID, the word with its epoch replaced by the primary's epoch and
its SEC-DED code re-encoded, and a status. Every entry waiting on that ID is
made ready on the buffer in the same cycle, and the primary's fetch state
returns to none. The status is fill error when the error bit is set, unmapped
when the word's tag differs from the key, and ok otherwise.

A fill whose fetch is stale is discarded. No buffer is kept, the ID's fetch
state returns to none, and a fill credit is returned.

Only an ok fill is installed. The install goes to bank(K) at set(K) as an
operation of its own, reads the set at IS, chooses the way in TC and writes
the word with its valid bit set at the edge that ends TC. It then continues
down the pipeline as a marker into that bank's miss queue. Every request that
read the set before the write is ahead of the marker in that queue.

A buffer stops matching misses when its marker reaches the merge port, when an
invalidation cancels it, or at once when it is not installed. It is freed when
it no longer matches and no entry is ready on it or replaying from it, and a
fill credit is then returned.

-----------------------
9 Invalidation sequence
-----------------------

The command unit runs one command at a time, in command order. An invalidation
passes the steps below.

1. Stop. No request or retry enters CX in any lane.
2. Drain. The unit waits until no request lies in CX to XR, in the windows, in
   the miss queues, in the merge port or in a replay path. Replays keep
   running until the front is empty, so a full tracker cannot stop the windows
   from draining, and then replay selection stops and the replay paths empty.
   No retry of the previous command may still be pending.
3. Snapshot. The drain flag of every filled output slot of every lane is set.
4. Act. In one cycle the broadcast goes to every tracker entry and every fill
   buffer and the context copies are written, and the banks clear ways as
   the table below gives. Every
   matching parked entry, ready ones included, is marked retry. A matching
   queued fetch is dropped and a matching outstanding fetch becomes stale. A
   matching fill buffer is cancelled, its pending install is dropped, and it
   is freed once its waiters have left.
5. Reopen. The context stages open, and each lane takes its retries ahead of
   new requests.
6. Complete. Once no output slot has a drain flag and every retry of this
   command has resolved or parked again, the completion is written to the
   completion FIFO.

The broadcast has three kinds, as listed below.

=======  ===========================  ===================  ==========================================
Kind     Commands                     Match                Banks and context
=======  ===========================  ===================  ==========================================
KEY      INV_KEY                      pasid and G equal    clear operation in bank(K) clears every
                                                           valid way at set(K) whose tag is K,
                                                           whatever its epoch
INDEX    CTX_WRITE, CTX_CLEAR,        pasid[7:0] equal     epoch advanced at pasid[7:0], context
         INV_PASID                                         written
ALL      INV_ALL                      everything           every valid bit cleared in one cycle
=======  ===========================  ===================  ==========================================

The KEY clear reads set(K) at IS and clears at the end of TC, and the command
waits for it. An epoch wrap during an INDEX command clears every valid bit as
ALL does.

-----------
10 Clocking
-----------

The block has two clocks, as listed below.

=========  =========  ==========  ==========================================
Clock      Frequency  Period      Domain
=========  =========  ==========  ==========================================
core_clk   1.05 GHz   0.952 ns    every unit but the command side of the
                                  FIFOs
cmd_clk    800 MHz    1.250 ns    command and completion ports, write side
                                  of the command FIFO, read side of the
                                  completion FIFO
=========  =========  ==========  ==========================================

The clocks are asynchronous. Only the two FIFOs of ``asr_cmd_cdc`` cross
between them, with Gray-coded pointers passed through ``asr_sync``
synchronizers, and each reset is synchronized into the other domain. Clock
gates are ICG cells behind ``asr_clock_gate``, one for each pipeline register
group and one for each tracker entry.

---------
11 Resets
---------

Each domain has its own low-active reset, ``core_rst_n`` or ``cmd_rst_n``,
asserted asynchronously and released through ``asr_reset_sync``. The kit's
scan flops have no asynchronous reset, so every functional flop uses a
synchronous reset, and the reset synchronizers are the only flops with an
asynchronous reset. Every ready, valid and credit output is gated by the
asynchronously asserted reset of its domain, so no port accepts a transfer
while the logic behind it is in reset. Each reset is also synchronized into
the other domain, and either reset flushes both sides of both FIFOs, so a
pointer never moves under the other side. What a reset of one domain alone
does is given in *seim_asr Interface*, section 7.

----------------
12 Scan and test
----------------

The block has full scan, with 16 chains on ``core_clk`` (``scan_in[15:0]``,
``scan_out[15:0]``) and one on ``cmd_clk`` (``scan_in[16]``,
``scan_out[16]``). No chain crosses domains. The flops are swapped for scan
flops after the floorplan and stitched by location after the first global
placement, so ``scan_out`` is tied low in the RTL. The reset synchronizers use
the kit's flop with an asynchronous clear, which has no scan version, and stay
outside the chains.

The test enable of every clock gate is ``scan_en`` or ``test_mode``, which
holds the gates open in shift. ``test_mode`` also bypasses the reset
synchronizers, so the reset ports drive the resets directly. Shift runs at
100 MHz in both domains.

**Open.** The chain length comes from the flop count of the first synthesis
and is not yet measured.

------------
13 Floorplan
------------

13.1 Outline and regions
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is an L. The coherence agent fills a notch at the north-east
corner that covers a quarter of the bounding box. The first cut is a
320 x 240 um bounding box with a 160 x 120 um notch, and section 14.12 sizes
it for 62% utilization. Each arm is 160 um wide, and the south band and the
west arm keep about equal heights, so the notch stays about a quarter of the
box.

**Open.** The outline is recomputed from the cell area of the first synthesis
and is not yet measured.

The placement follows the data flow from the west edge into both arms and
back to the south edge. The regions are listed below, in coordinates of the
first cut.

=====================  ================  =================================================
Region                 Extent (um)       Contents
=====================  ================  =================================================
South-west corner      x 0-160, y 0-120  four lanes along the west edge with their context
                                         SRAMs, both crossbars, output queues at the
                                         south edge
West arm               x 0-160,          banks 0 and 1, a row of eight way SRAMs along
                       y 120-240         the north edge, logic strip below the row
South arm              x 160-320,        banks 2 and 3, a row of eight way SRAMs under the
                       y 0-120           notch, logic strip below the row
South edge, middle     around x 160      tracker, payload SRAMs, fetch and fill links at
                                         their pins
Notch inner corner     near (160, 120)   command unit and both FIFOs of asr_cmd_cdc
=====================  ================  =================================================

13.2 Macro rows
~~~~~~~~~~~~~~~

Each way SRAM has all its pins on its west edge in R0, so the macros of a row
are placed as pairs, MY on the left and R0 on the right, whose pins face a
6.56 um routing channel between them. The pairs abut back to back. Eight
macros and four channels take 8 x 16.72 + 4 x 6.56 = 160.0 um, which fixes
the width of each arm. Each bank owns two adjacent pairs, so its compare logic
sits in the 80 um of strip under its own half of the row.

Both rows stand upright with the read data at the lower end, nearest the logic
strip, where the tag compare, the way select and the TC register are placed.
The read data leave the channels over the macros on M5 to M7. Each channel
carries about 396 nets on 420 vertical tracks of M3, M5 and M7 before power
straps, which the floorplan's global route checks. Halos are 2 um, on the strip
side of each row and around each context and payload SRAM, and the channels
hold no cells. The context SRAMs and payload SRAMs are placed as R0 and MY
pairs in the same manner near their units.

13.3 Pins
~~~~~~~~~

The pins are placed as listed below. Pins on a vertical edge use M4, and pins
on a horizontal edge use M5.

=================================  =====  ===================================================
Interface                          Pins   Edge
=================================  =====  ===================================================
Request lanes 0 to 3               392    west edge of the south-west corner
Resolved outputs 0 to 3            424    south edge of the south-west corner
Fetch and fill links               204    south edge, middle
Command channel                    66     west-facing inner edge of the notch, near the corner
Completions                        34     south-facing inner edge of the notch, at the mouth
                                          of the south arm's first channel
core_clk, core_rst_n               2      west edge
cmd_clk, cmd_rst_n                 2      notch inner corner
Scan                               36     west edge, south of the request lanes
=================================  =====  ===================================================

13.4 Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry only power. The grid has rails on
M1 and M2 along the cell rows, straps on M5 to M7 that also reach the macros'
M4 power pins, and a mesh on M8 and M9 fed from the bumps. Static IR drop must
stay within 3% on each rail. The analysis assumes 4.0 mW for each 256x128
macro, 2.5 mW for each 256x64 and 1.5 mW for each 128x64, 80 mW in all, with
the cells' power taken from the activity of the workload run. The level is
flat, so the whole 3% belongs to it.

**Open.** The bump pitch comes from the power grid of the placed run and is
not yet stated.

--------------------
14 Sizes and margins
--------------------

14.1 Output slots
~~~~~~~~~~~~~~~~~

A slot is reserved by the grant that ends at edge 3 and freed when the output
is taken at edge 8 at the earliest, so it can serve the next grant at edge 9.
One result per cycle on a lane therefore needs six slots. Eight slots leave
two for replays, which take slots ahead of issues, and for short output stalls
that do not close the lane. Eight also fits the 3-bit slot index.

14.2 Issue window
~~~~~~~~~~~~~~~~~

Four entries let a lane offer a request to each of the four banks when its
requests spread evenly, which the allocator needs to approach four matches a
cycle. The count includes the requests in CX and CK, so the ingress ready is
computed from registers and never waits for a grant in the same cycle. The
per-bank request bits of the window are registered, which removes the window
pick from the IS path (section 14.8).

14.3 Miss queues
~~~~~~~~~~~~~~~~

At most four operations lie between IS and XR in a bank, so a bank keeps
granting while its queue holds three records or fewer. The merge port serves
each queue at least once in four cycles. At 95% hits and 2.4 resolutions per
cycle a bank makes about 0.03 misses per cycle against a drain of at least
0.25, so eight records absorb a run of misses and the install markers beside
them. A bank that misses on every request is held to one grant in four
cycles, and no record is lost.

14.4 Fill buffers
~~~~~~~~~~~~~~~~~

A buffer is loaded at F+1. Its install reaches IS at F+2 at the earliest and
writes at the end of TC at F+3, and its marker enters the miss queue at F+5
and reaches the merge port at F+6. With empty queues the buffer and its
credit are free again after about seven cycles, so four buffers carry about
0.57 fills per cycle against at most 0.12 misses per cycle at 95% hits and
2.4 resolutions per cycle. Full miss queues stretch the life of a buffer, which
the throughput run of the reference model measures. The buffer index is 2
bits wide.

14.5 Fetch ID
~~~~~~~~~~~~~

The fetch ID is the primary's entry index. Up to 112 entries need 7 bits, and
the 128-row payload SRAM is addressed by the same index.

14.6 Tracker depth
~~~~~~~~~~~~~~~~~~

An entry is held for the fetch round trip and its replay, so E entries
absorb a miss rate m for a round trip of about E/m cycles before the
allocator stalls. At 0.12 misses per cycle, 96 entries cover about 800 cycles
and 24 entries about 200. Only this stall depends on the depth.

Dropping from 96 to 24 entries saves about a third of the block, about 390
cells per entry. ``TRACKER_ENTRIES`` is set from the count N of the first
synthesis at 96 entries to the value nearest 96 + (85,000 - N) / 390 within
24 to 112. The sign-off machine fits about 110,000 synthesized cells in one
level, so a larger first count may take the depth below its range.

14.7 TC stage
~~~~~~~~~~~~~

The SRAM read into four tag compares and the 4:1 select of 128 bits is the
first risk, and it must close without AOI or OAI cells of three-high stack.
Its budget is given below, with the compare and select from a hand estimate
with LVT cells.

==================================================================  =======
Item                                                                ps
==================================================================  =======
Clock period                                                        952
Setup uncertainty                                                   30
SRAM clock-to-output, 218 ps with the 10% derate                    240
Tag and epoch compares, valid, way select, wire, register setup     610
Margin                                                              72
Late derate of 5% on the 610 ps                                     31
Margin after derate                                                 41
==================================================================  =======

14.8 IS stage
~~~~~~~~~~~~~

The issue crossing runs from the lanes to the far banks of both arms, up to
370 um ending at the macro pins. Its budget is given below.

==================================================================  =======
Item                                                                ps
==================================================================  =======
Clock period                                                        952
Setup uncertainty                                                   30
SRAM address setup, 50 ps with the 10% derate                       55
Allocator from registered request bits, crossbar select, wire       715
Margin                                                              152
==================================================================  =======

Picking the window entry in the same cycle would add about 235 ps and overrun
the period, which is why the request bits are registered in the window.

14.9 EC stage and SEC-DED
~~~~~~~~~~~~~~~~~~~~~~~~~

Syndrome, correction, the 9-bit bounds compares and the result select in
series come to about 1,080 ps, more than a cycle. The block therefore does not
correct. EC computes the syndrome and overall parity in parallel with the
bounds and permission checks, and XR only steers a result with an error to
the miss queue.

14.10 Broadcast
~~~~~~~~~~~~~~~

The fill and invalidation keys are compared at every tracker entry, a net
that crosses the corner of the L. The broadcast is registered at its source
and buffered as a tree from the middle of the south edge, which comes to 500
to 740 ps by hand estimate.

**Open.** The placed slack of the TC, IS, EC and broadcast paths comes from
the placed run and is not yet measured.

14.11 Cells per unit
~~~~~~~~~~~~~~~~~~~~

The plan's estimate per unit is given below beside the first synthesis.

===========================================  ========  =================
Unit                                         Plan      First synthesis
===========================================  ========  =================
Four lanes                                   19,000    not yet measured
Four banks, valid flops included             22,000    not yet measured
Crossbars                                    4,000     not yet measured
Tracker at 96 entries, one merge port        35,000    not yet measured
Links, command unit, CDC, clock gates        6,000     not yet measured
Total                                        86,000    not yet measured
===========================================  ========  =================

**Open.** The count per unit comes from the first synthesis and is not yet
measured.

14.12 Outline for 62% utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The area left for cells in the first cut is derived below. A way-SRAM row is
counted as 160 um by 86 um, which holds its macros, its channels and the 2 um
halo on the strip side.

==================================================================  =========
Item                                                                um2
==================================================================  =========
Bounding box, 320 x 240                                             76,800
Notch, 160 x 120                                                    -19,200
Two way-SRAM rows, 2 x 160 x 86                                     -27,520
Context SRAMs with halos, 4 x 20.72 x 46.0                          -3,812
Payload SRAMs with halos, 4 x 20.72 x 25.6                          -2,122
Left for cells                                                      24,146
==================================================================  =========

About a quarter of the instances are flops (a scan flop is 0.36 um2) and the
rest average about 0.08 um2, so 85,000 instances take about 12,750 um2, 53% of
the first cut. For 62% the area left must be 20,560 um2, and the outline
54,020 um2. With equal heights h of the south band and the west arm the L
covers 480 h, so h is about 112.5 um. The bounding box then comes to about
320 x 225 um with a 160 x 112.5 um notch, and each logic strip is about
26.5 um high.

14.13 Throughput
~~~~~~~~~~~~~~~~

The peak is one resolution per lane per cycle, four in all, for hits without
bank conflicts. The sustained figure at 95% hits, spread evenly over banks,
must be at least 2.4 per cycle.

**Open.** The measured throughput is given in *Reference Model Throughput*,
and the testbench figure comes from the workload run, which is not yet made.

------------------
15 Protocol models
------------------

The ordering of fill, replay, retry and invalidation is model-checked before
the tracker and the command unit are written.

**Open.** The findings of the protocol models, and what their writer had to
decide, are given in *Protocol Models* and are not yet taken into this
specification.

------------
16 Cell list
------------

The chiplet uses the approved list of a high-volume product, derived at build
time from the installed libraries in all three Vts (L, R and SL). It bans the
cells listed below.

* every xp33 drive,
* every AOI or OAI cell with a stack three high,
* full adders, half adders and majority cells.

A cell's stack height is read from its Liberty function. The function is
written as a read-once tree of AND and OR, the pull-down height counts the
devices in series through the ANDs, the pull-up height those through the ORs,
and the stack height is the larger of the two. A cell whose tree holds both
AND and OR is judged as an AOI or OAI, the compound cells (such as A2O1A1I)
included, and NAND and NOR gates are not.

**Open.** Whether the non-inverting AO and OA cells are held to the same rule
is decided by the cell-list script and is not yet stated here.

No netlist may hold a banned instance, through clock tree synthesis, hold
repair and ECO. SLVT cells may be at most 28% of the instances, and LVT cells
are not limited.

----------------------
17 Constraints by mode
----------------------

The block has two sign-off modes, ``func`` and ``shift``. Their clocks are
listed below with their setup and hold uncertainties.

=====  =========  ==========  ============  ============
Mode   Clock      Period      Setup         Hold
=====  =========  ==========  ============  ============
func   core_clk   0.952 ns    30 ps         8 ps
func   cmd_clk    1.250 ns    40 ps         8 ps
shift  core_clk   10.0 ns     30 ps         8 ps
shift  cmd_clk    10.0 ns     40 ps         8 ps
=====  =========  ==========  ============  ============

Each interface has one budget for its inputs and outputs alike, so a ready or
a credit is timed like the data beside it. The budgets in ``func`` are listed
below with the time left inside the block after the budget and the setup
uncertainty. In ``shift`` every port has a budget of 2.5 ns. Minimum delays
are zero, and delays are taken against the mean clock arrival.

=====================================  =========  ========  ============
Ports                                  Clock      Budget    Left inside
=====================================  =========  ========  ============
req*                                   core_clk   380 ps    542 ps
rsp*                                   core_clk   430 ps    492 ps
fet_*                                  core_clk   520 ps    402 ps
fil_*                                  core_clk   520 ps    402 ps
cmd_valid, cmd_ready, cmd_data, cpl_*  cmd_clk    440 ps    770 ps
=====================================  =========  ========  ============

Every port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF. Cells and
nets get 5% derates early and late, and the macros 10%. Case analysis holds
``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``. Setup is
checked at SS, 0.63 V, 100 C with OCV, and hold at SS and FF. The paths
through the FIFO pointers and data between the two clocks are bounded by a
maximum delay of one period of the faster clock (0.952 ns in ``func``) and are
not checked for hold. Every exception carries its written reason.

-----------
18 Sign-off
-----------

Sign-off is the installed ``signoff`` command, run as
``signoff run signoff/seim_asr.toml``. That configuration includes the locked
limits of the level unchanged. The level is flat, so its own timing is its
flat timing and no budget is shared with another level. CI runs the groups
lock, design and bench, and the early check on the placed layout.

The goals of the level are listed below. The testbench prints each figure
without the ``bench_`` prefix (``FIGURE resolutions_per_cycle``).

=================================  =========  =============
Figure                             Bound      Run
=================================  =========  =============
bench_resolutions_per_cycle        >= 2.4     test=workload
bench_peak_resolutions_per_cycle   >= 4.0     test=peak
bench_hit_latency_cycles           <= 9       test=latency
=================================  =========  =============

The limits set a ceiling of 170,000 cells, twice the planned size, and the
project measures the planned size itself. The project's own scripts cover the
scan shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, the cell-list audit of every netlist
(no banned instance, SLVT at most 28%), and the floorplan targets
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers). Every target not yet met is listed in ``signoff/pending`` with its
figure.
