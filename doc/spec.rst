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
The tracker depth ``TRACKER_ENTRIES`` is the sizing parameter, a parameter of
the top with an accepted range of 24 to 112. The first synthesis set it to 24
(section 14.6), and this specification is written for 24 entries.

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
       four-entry issue window with registered per-bank request bits and
       candidate sets, eight-slot output queue with drain flags, context
       initialization
   * - asr_req_xbar
     - u_req_xbar
     - request-grant-accept allocator held to the tracker's count of
       unreserved entries, 4x4 request crossbar
   * - asr_bank
     - u_bank0 to u_bank3
     - bank request register, four way SRAMs (u_way0 to u_way3), 1,024 valid
       flops, victim pointer, four tag compares, way select, SEC-DED check,
       bounds and permission checks, install and clear operations,
       miss-queue credit
   * - asr_rsp_xbar
     - u_rsp_xbar
     - 4x4 crossbar from the banks to the lanes' output slots
   * - asr_tracker
     - u_tracker
     - entry keys, epochs and states in flops, payload SRAMs (u_payload in
       g_payload[0] to g_payload[3]), four miss queues, one allocation and
       merge port, count of reservations, fetch queue, replay selection,
       retry selection with one retry register per lane
   * - asr_fetch_link
     - u_fetch_link
     - fetch credit counter, region-table base read, fetch word
   * - asr_fill_link
     - u_fill_link
     - fill register, four fill buffers, epoch and SEC-DED rewrite, install
       registers, fill credits
   * - asr_cmd_unit
     - u_cmd_unit
     - command decode, invalidation sequence, context writes, completions in
       command order
   * - asr_cmd_cdc
     - u_cmd_cdc
     - command and completion FIFOs between ``cmd_clk`` and ``core_clk``,
       and the synchronizers that carry each reset into the other domain
       (u_core_reset_cmd_sync, u_cmd_reset_core_sync)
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
2     CK     context valid bit and tag checked and epoch recorded. The
             request enters the issue window with its bank bit registered. A
             context fault enters the window too and is written into an
             output slot from there.
3     IS     allocator matches lanes to banks. The winner crosses the
             request crossbar, and the bank's four way SRAMs and its valid
             row capture the set.
4     TC     four tag compares (valid flop, tag, epoch equal to the
             request's context epoch) and way select. For an install, the
             way to replace.
5     EC     bounds and permission checks and the resolved word, with the
             SEC-DED check of the selected word in parallel. A word with an
             error has its way cleared at the end of EC.
6     XR     a clean hit crosses the response crossbar into its reserved
             output slot. A miss, or a hit whose word has an error, goes to
             the bank's miss queue.
7     OUT    output register drives ``rspN_valid`` and ``rspN_data``
====  =====  =================================================================

3.1 Allocation
~~~~~~~~~~~~~~

The allocator is request-grant-accept. Each bank grants one requesting lane in
round-robin order, each lane accepts one granting bank in round-robin order,
and a pointer moves only when its grant is accepted.

A bank grants only when it can take the request. No install or KEY clear may
be in its IS or TC stage, no KEY clear may be pending, no install may be
offered to it, and its miss queue must have room for the new operation. The
bank counts every lookup and install from IS until its record leaves the miss
queue, or until EC for a clean hit, and this count plus 1 must not exceed 8.
An install's marker is a queue record, so the bank takes an install under the
same rule and holds its place until the marker is popped. An install offered
to a bank goes ahead of any grant in that bank, so a steady request stream
never starves it.

Each new request needs a tracker reservation, so the allocator accepts no more
new requests in a cycle than the tracker has unreserved entries. The
reservation is held until XR, where hit or miss and the SEC-DED result are
final, and a miss always finds its entry. The count of unreserved entries
that the allocator sees is registered and saturates at 4. It lags the tracker
entries by three cycles, with the reservations of those cycles taken off, so
an entry that is freed is counted three cycles later. A retried request
carries its own entry and needs no reservation.

Each lane also counts its own requests from the grant until the result is
written into an output slot, whether by a hit, a replay or the context fault
of a retry. While half the tracker entries (``TRACKER_ENTRIES`` / 2, rounded
down) are counted, the lane's new requests wait in the window and only its
retries are offered. One lane can therefore use half the tracker, two or
more lanes all of it, and a lane whose output stalls never holds more than
half.

3.2 Output slots
~~~~~~~~~~~~~~~~

Each lane has eight output slots. A slot is reserved at the grant in IS, by a
context fault when it is written from the window, or by a replay when it is
selected. It is filled later and freed when the output is taken. A miss
releases its slot one cycle after XR, so the number of misses in flight is
set by the tracker (section 3.1) and not by the slots.

A lane requests banks only while at least two of its slots stay free after
the reservations of the cycle, or three while a context fault waits for a
slot. A replay therefore finds a slot, unless the lane's grant and replay of
the cycle before took the last two while no slot was freed, as when its
output had nothing to offer. A replay takes the first free slot, a context
fault the next and an issue the one after. The output register takes the
filled slots in round-robin order, so results of one lane may leave in any
order.

A stalled output stops its own lane's issue, never a bank. Its lane's ready
entries then find no slot and give up their fill buffers when the buffers are
all in use (section 7.2), so the stalled lane holds no buffer that another
lane needs and at most half the tracker entries.

3.3 Lane front end
~~~~~~~~~~~~~~~~~~

RQ, CX and CK advance together. The ingress is ready when the front end can
take a request without overrunning the window (four entries, counting those
in CX and CK), the command unit has not stopped the lane, context
initialization is done, and the tracker holds no retry of the lane. A retry
enters the ingress ahead of any new request, so after an invalidation every
retry passes CX before any request accepted later. In the window, each bank's candidate is the oldest retry
for that bank, else the oldest new request. The order matters after an
invalidation, because a new request that sat in RQ meanwhile could otherwise
wait at the head of the window for a tracker entry that only the retries
behind it would free.

The context SRAM port of each lane serves, in order of priority, the
initialization, the command unit's write, the command unit's read, the fetch
link and CX. Any of these accesses holds the request in RQ. A fetch that asks
for the port of its primary's lane holds that lane's RQ in every cycle in
which it asks, granted or not.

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

An operation reads the valid row of its set in IS, beside the way SRAMs. A
change to the valid bits is decided in EC, where an install sets its way and a
KEY clear or a word with an error clears ways. It is seen by every operation
that reads the set in IS from that EC cycle on. A lookup one cycle behind a
lookup whose word has an error, in the same set, has already read the row, so
it selects the same word, fails the same check and misses as well.

A word with any SEC-DED error is never used, and the block does not correct.
Any nonzero syndrome or overall parity clears the way at the end of EC, and
the request goes to the miss queue at XR and resolves from a fresh fill. This
replaces the plan's correct, write back and retry, which never ends on a stuck
bit, because the corrected word reads wrong again and the request retries
forever. Without correction a stuck bit costs one fetch per access but never
stops a request.

An install replaces a valid way whose tag equals the key's, whatever its
epoch, else the lowest-numbered invalid way, else the way at the bank's
victim pointer. A set therefore never holds two valid ways with one tag. Each
bank's victim pointer starts at way 0 after a core reset and steps to the
next way each time it is used. The way is chosen in the install's TC cycle and
its word is written at the end of TC. Installs and KEY clears pass the bank
pipeline as operations of their own, and the bank grants no request in their
IS and TC cycles, so the first request after an install sees its word and its
valid bit.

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
   outstanding twice. That queued fetch is current, and later misses of its
   key merge onto it by rule 2.

A new miss takes a free entry, which its reservation guarantees. A retried
miss uses its own entry. While the command unit arms an invalidation
(section 9) the merge port takes no record.

7.2 Fetch, replay and retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One fetch issues per cycle when a fetch credit is held. It takes the credit
as it leaves the tracker, so a fetch that waits for a credit is still queued
there. It then reads the region-table base again, from the context copy of
its primary's lane at pasid[7:0], and sends the fetch word. The credit
counter starts at zero after reset and counts ``fet_credit`` pulses.

Each lane has a replay path that selects one ready entry of that lane per
cycle, reserves an output slot, reads the payload SRAM and builds the
resolved word from the fill buffer's word by the same rules as a hit. The
entry is then freed, unless a stale fetch still holds it.

When the selected entry finds no free slot in its lane while all four fill
buffers are in use, it gives up its buffer. It stays parked, not ready, and
waits until its lane shows a free slot again. Its key is then fetched again
under its own index, with the rule for a stale fetch of section 7.1. That
fill is not installed, so it matches no other miss, and no miss merges onto
that fetch. It wakes only its own entry, which replays as usual. Replay
selection and these fetches stop while the command unit holds replays
(section 9).

An entry marked retry by an invalidation is resent through its lane's ingress,
with its payload read back and its key taken from the entry. The tracker picks
one retry per cycle over all lanes into the lane's retry register, which holds
it until the ingress takes it. While the tracker holds any retry of a lane,
that lane accepts no new request (section 3.3). A retry keeps its entry as its
reservation. A retried request can hit, fault, or miss again and park in its
own entry.

---------------------------
8 Fill buffers and installs
---------------------------

A fill is registered at the port in cycle F. Unless its fetch is stale, it
takes one of the four fill buffers, and in cycle F+1 the buffer holds the key
and epoch of the primary that owns the fill's ID, the word with its epoch
replaced by the primary's epoch and its SEC-DED code re-encoded, and a status.
Every entry waiting on that ID is made ready on the buffer in the same cycle,
and the primary's fetch state returns to none. The status is fill error when
the error bit is set, unmapped when the word's tag differs from the key, and
ok otherwise.

A fill whose fetch is stale is discarded. No buffer is kept, the ID's fetch
state returns to none, and a fill credit is returned.

Only an ok fill is installed. The fill link offers each bank the install of
its lowest pending buffer from registers, and offers none in the cycle after
an invalidation acts. The install goes to bank(K) at set(K) as an operation of
its own, under the miss-queue rule of section 3.1, and writes the word with
its valid bit set as section 5 gives. It then continues down the pipeline as a
marker into that bank's miss queue. Every request that read the set before the
write is ahead of the marker in that queue.

A fill fetched again for an entry that gave up its buffer (section 7.2) is
not installed either. A buffer stops matching
misses when its marker reaches the merge port, when an invalidation cancels
it, or at once when it is not installed. Once a bank has
taken its install, the buffer is held until that install's marker has passed
the merge port, cancelled or not, and the marker of a cancelled buffer has no
effect. A buffer is freed, and a fill credit returned, once it has not matched
for three cycles, no entry is ready on it or replaying from it, and no marker
of it is due. The fill credits after a reset start as *seim_asr Interface*,
section 7.5, gives.

-----------------------
9 Invalidation sequence
-----------------------

The command unit runs one command at a time, in command order, and takes the
first only after context initialization. An unknown opcode goes straight to
its completion without stopping the lanes. An invalidation passes the steps
below. A wait of four cycles needs its condition in four cycles in a row,
which covers status registered on either side.

1. Stop. No request or retry enters CX in any lane.
2. Drain. The unit waits four cycles until CX, the windows, the banks and
   the miss queues are empty and no retry of the previous command is
   pending. Replays keep running meanwhile, so a full tracker cannot stop
   the windows from draining. A stalled output keeps its own lane's window
   from draining until the output moves.
3. Hold. Installs and replay selection stop. The unit waits four cycles until
   the banks, the miss queues and the replay paths are empty, so no install
   marker is in a bank or a miss queue when the fill buffers are cancelled.
4. Arm. For four cycles the merge port takes no record and every tracker
   entry is compared with the command's key. An INDEX command reads the
   context entry at pasid[7:0] in the first of these cycles.
5. Act. In one cycle the broadcast goes to every tracker entry and every fill
   buffer, the drain flag of every filled output slot of every lane is set,
   the context copies are written, and the banks clear ways as the table
   below gives. Every matching parked entry, ready ones included, is marked
   retry. A matching queued fetch is dropped and a matching outstanding fetch
   becomes stale. A matching fill buffer is cancelled, its pending install is
   dropped, and it is freed by the rules of section 8. A buffer written in
   the act cycle is matched one cycle later.
6. Clear. An INV_KEY waits for the clear of bank(K), with the lanes still
   stopped and installs still held.
7. Reopen. The lanes stay stopped for one cycle after the act, or after the
   clear, so the tracker shows every retry before they open. Each lane then
   takes its retries ahead of new requests.
8. Complete. After four cycles for the retries to start, and once no output
   slot has a drain flag and no retry has been in flight for four cycles, the
   completion is written to the completion FIFO.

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

The KEY clear reads set(K) at IS and clears its ways in EC like any valid-bit
change (section 5). An epoch wrap during an INDEX command clears every valid
bit as ALL does.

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

The clocks are asynchronous. In mode func ``cmd_clk`` may run at any
frequency up to 800 MHz, because the FIFOs and their resets (section 11) do
not depend on the ratio of the two clocks. Only the two FIFOs of
``asr_cmd_cdc`` cross between them, with Gray-coded pointers passed through
``asr_sync`` synchronizers, and each reset is synchronized into the other
domain. Clock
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
the other domain inside ``asr_cmd_cdc``, and either reset flushes both sides
of both FIFOs. What a reset of one domain alone does is given in *seim_asr
Interface*, section 7.

A side clears its pointers only at its own clock edges, so the reading side
of each FIFO waits for the writing side. After a core reset the core side of
the command FIFO opens only once a synchronizer has shown it the command side
held in that reset and then released. After a command reset the command side
takes no completion until it has seen the core side held in that reset and
released in the same way. The two synchronizers of this handshake run through
the resets. A pointer therefore never moves under the other side, whatever
the reset pulse, the delay of the reset tree and the ratio of the clocks.
``cmd_ready`` follows the command side's own release, because an old read
pointer seen there can only hold it at 0. The core side's handshake needs
``cmd_clk`` to run, and at 800 MHz it ends a few ``core_clk`` cycles after the
core release (six in the testbench), well inside the context
initialization.

----------------
12 Scan and test
----------------

The block has full scan. The flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement, so
``scan_out`` is tied low in the RTL. No chain crosses domains. The chains at
24 entries are listed below.

========  =========  =============================  ======================
Chains    Clock      Ports                          Flops in each chain
========  =========  =============================  ======================
0 to 15   core_clk   scan_in[15:0], scan_out[15:0]  1,551
16        cmd_clk    scan_in[16], scan_out[16]      318
========  =========  =============================  ======================

The kit's scan flop (SDFH) has only an inverted output, so a chain inverts at
every flop. Once the clock trees are built, each chain is re-ordered within
itself so that consecutive flops hang on the same leaf clock buffer wherever
they can, and by location between leaves, because a link between two leaves
carries their skew into its hold check. A link between leaves counts 2 um
above its length in that order, which keeps the chain wire of the stitch.
The layout records the stitch's order for the placed checks and the tree's
order for the routed ones, each in a chain order file. The stages of the ``asr_sync`` synchronizers are scanned like any
other flop and sit inside the chains, never at the end of one. The reset
synchronizers use the kit's flop with an asynchronous clear, which has no scan
version, and stay outside the chains. ``scan_en`` is buffered by the layout's
repair into a tree of about 800 buffers, with at most 64 pins on a net.

The test enable of every clock gate is ``scan_en`` or ``test_mode``, which
holds the gates open in shift. ``test_mode`` also bypasses the reset
synchronizers, so the reset ports drive the resets directly. Shift runs at
100 MHz in both domains.

------------
13 Floorplan
------------

13.1 Outline and regions
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is an L. The coherence agent fills a notch at the north-east
corner that covers about a quarter of the bounding box. Each arm is as wide
as a row of eight way SRAMs with its channels (section 13.2). The heights of
the south band and of the west arm are sized for 62% utilization
(section 14.12) and step by 2.16 um, eight cell rows. The outline was sized
on the netlist of commit d001f05, given below, and is frozen. The flow
settings hold its two heights, so a later netlist, such as that of the RTL
of section 19, moves the utilization and not the outline. Its size follows from the 62% utilization target. Sign-off
reports die_area_um2 as the bounding box of the die, so the figure to add to
the limits is 78,397 um2, while the L itself covers 58,690 um2.

=================================  ===============================================
Item                               Frozen outline
=================================  ===============================================
Bounding box                       321.192 x 244.080 um
Notch                              160.056 x 123.120 um at (161.136, 120.960),
                                   25.1% of the box
Die area (the L)                   58,690.4 um2
die_area_um2 (bounding box)        78,396.5 um2, as sign-off reports it
Core area (the L less the margin)  58,081.1 um2
Area left for cells                23,299.1 um2, after macros, 2 um halos,
                                   channels and clock strips
Cells after the scan swap          14,408.4 um2, 61.84% of the area left,
                                   for the netlist that sized the outline
Cells of the current netlist       14,289.4 um2, 61.33%, with the six
                                   cells of section 16 barred
Arm width                          160.056 um, west arm and south arm alike
South band height                  120.960 um, south-west corner and south arm
West arm height above the corner   123.120 um
Core margin                        0.54 um inside the die on every edge
=================================  ===============================================

The placement follows the data flow from the west edge into both arms and
back to the south edge. The regions are listed below, in die coordinates of
the trial outline of 235.440 um height, rounded to 1 um. The frozen outline
is 8.64 um taller, 4.32 um in each band.

=====================  ================  =================================================
Region                 Extent (um)       Contents
=====================  ================  =================================================
South-west corner      x 0-161, y 0-117  four lanes along the west edge with their context
                                         SRAMs, both crossbars, output queues at the
                                         south edge
West arm               x 0-161,          banks 0 and 1, a row of eight way SRAMs along
                       y 117-235         the north edge, logic strip below the row
South arm              x 161-321,        banks 2 and 3, a row of eight way SRAMs under the
                       y 0-117           notch, logic strip below the row
South edge, middle     around x 161      tracker, payload SRAMs, fetch and fill links at
                                         their pins
Notch inner corner     near (161, 117)   command unit and both FIFOs of asr_cmd_cdc
=====================  ================  =================================================

13.2 Macro rows
~~~~~~~~~~~~~~~

Each way SRAM has all its pins on its west edge in R0, so the macros of a row
are placed as pairs, MY on the left and R0 on the right, whose pins face a
routing channel between them. The pairs abut back to back. Eight macros and
four channels take 8 x 16.720 + 4 x 6.574 um, which fixes the width of each
arm. Each bank owns two adjacent pairs, so its compare logic sits in the half
of the strip under its own half of the row.

Both rows stand upright with the read data at the lower end, nearest the logic
strip, where the tag compare, the way select and the TC register are placed.
The read data leave the channels over the macros on M5 to M7. Each channel
carries about 396 nets on 420 vertical tracks of M3, M5 and M7 before power
straps, which the floorplan's global route checks. Halos are 2 um, on the strip
side of each row and around each context and payload SRAM, and the channels
hold no cells. The context SRAMs and payload SRAMs are placed as R0 and MY
pairs in the same manner near their units.

The clock pin of each way SRAM is at the top end of its west edge, against the
north edge or the notch. Its 25 fF at the end of an 85 um wire from the strip
below gave a clock slew of 77 to 84 ps at SS, above the 60 ps limit. Each way
row therefore stands 3.24 um below its edge, and the clock strip of four rows
above its halo holds one clock buffer beside each clock pin, with the pad
buffers of section 14.14. A soft blockage keeps other logic out of the
strips.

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
M1 and M2 along the cell rows, straps on M5 at a pitch of 2.7 um and straps on
M6 and M7, which also reach the macros' M4 power pins, and a mesh on M8 and
M9. The mesh is fed from bumps at a pitch of 40 um on each rail, with VDD and
VSS in a checkerboard and 16 um pads on M9.

Static IR drop must stay within 3% on each rail. The sign-off analysis assumes
4.0 mW for each 256x128 macro, 2.5 mW for each 256x64 and 1.5 mW for each
128x64, 80 mW in all, with the cells' power taken from the activity of the
workload run, and it needs the routed design. The level is flat, so the whole
3% belongs to it.

The sign-off analysis of the routed layout (run signoff-8, release 1.2)
gave a static drop of 1.32% on VDD and 1.64% on VSS at 178.2 mW, with each
bump fed at the crossing of its own net's M8 and M9 straps under its pad. The flow's own
estimate on the placed trial outline had given 1.01% and 1.21% at 120 mW,
with an input activity of 0.2 and the layout platform's RC values.

--------------------
14 Sizes and margins
--------------------

14.1 Output slots
~~~~~~~~~~~~~~~~~

A slot is reserved by the grant that ends at edge 3 and freed when the output
is taken at edge 8 at the earliest, so it can serve the next grant at edge 9.
One result per cycle on a lane therefore needs six slots. Eight slots leave
two more, which the request rule of section 3.2 keeps for a replay and a
context fault, so a replay never waits for an issue and short output stalls
do not close the lane. Eight also fits the 3-bit slot index.

14.2 Issue window
~~~~~~~~~~~~~~~~~

Four entries let a lane offer a request to each of the four banks when its
requests spread evenly, which the allocator needs to approach four matches a
cycle. The count includes the requests in CX and CK, so the ingress ready is
computed from registers and never waits for a grant in the same cycle. The
per-bank request bits and the set of each bank's candidate are registered in
the window, which removes the window pick from the IS path (section 14.8).

14.3 Miss queues
~~~~~~~~~~~~~~~~

At most four operations lie between IS and XR in a bank, so a bank keeps
granting while its queue holds three records or fewer, install markers
included. The merge port serves each queue at least once in four cycles. At
95% hits and 2.4 resolutions per cycle a bank makes about 0.03 misses per
cycle against a drain of at least 0.25, so eight records absorb a run of
misses and the install markers beside them. A bank that misses on every
request is held to one grant in four cycles, and no record is lost.

14.4 Fill buffers
~~~~~~~~~~~~~~~~~

A buffer is loaded at F+1. Its install reaches IS at F+2 at the earliest and
writes at the end of TC at F+3, and its marker enters the miss queue at F+5
and reaches the merge port at F+6. With empty queues the buffer is freed a few
cycles later (section 8) and its credit reaches the fabric about twelve cycles
after the fill, so four buffers carry about 0.33 fills per cycle against at
most 0.12 misses per cycle at 95% hits and 2.4 resolutions per cycle. Full
miss queues stretch the life of a buffer. The buffer index is 2 bits wide.

14.5 Fetch ID
~~~~~~~~~~~~~

The fetch ID is the primary's entry index. Up to 112 entries need 7 bits, and
the 128-row payload SRAM is addressed by the same index.

14.6 Tracker depth
~~~~~~~~~~~~~~~~~~

Every new request, hit or miss, holds a reservation from its grant in IS to
XR, three cycles. A miss then holds its entry for the fetch round trip, its
replay and the three cycles by which the free count lags (section 3.1). At r
resolutions per cycle, m of them misses, the tracker therefore holds about
3r + m(T + 12) entries for a fill round trip of T cycles, and the allocator
stalls once that reaches E. At 2.6 resolutions and 0.13 misses per cycle the
stall comes at a round trip of about 110 cycles for 24 entries, 700 for 96
and 790 for 112. One lane holds at most E/2 entries (section 3.1), so misses
of one lane alone stall at about half that round trip. Only this stall
depends on the depth.

The sustained rates measured with the testbench's deep_workload run (95% hits
on 128 keys, 5% new keys, every lane offering in every cycle, each fill and
its credit returned a fixed T cycles after the fetch) are given below. The
point at 112 entries and 224 cycles is ``make tracker-depth-test`` on the RTL
of section 19. The others were run on the same RTL in a simulator build
outside the repository, with the depth and the round trip set by hand.

===============  ==================  =========================
Tracker entries  Round trip, cycles  Resolutions per cycle
===============  ==================  =========================
24               64                  2.510
24               100                 2.260
24               150                 1.889
24               200                 1.589
112              224                 2.596
112              400                 2.601
112              600                 2.598
112              800                 2.379
===============  ==================  =========================

The plan estimated about 390 cells per entry and set the rule below. With N
the count of the first synthesis at 96 entries and P the planned size of
section 1, ``TRACKER_ENTRIES`` is the value nearest 96 + (P - N) / 390 within
24 to 112. The counts of the first synthesis at three depths, recorded in *Run
synth-01: first synthesis, tracker depth*, are given below.

===============  ===========
Tracker entries  Instances
===============  ===========
96               118,092
40               91,789
24               85,384
===============  ===========

The rule gives 11 entries, below the range, so ``TRACKER_ENTRIES`` is 24, the
count nearest the planned size within the range. An entry costs about 400
instances between 24 and 40 entries. The sign-off machine fits about 110,000
synthesized cells in one level, which the count at 96 entries exceeds.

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
the period, which is why the request bits are registered in the window. The
way SRAMs take their address from the registered candidate sets through the
crossbar's grant, and they read in every cycle in which some lane requests
the bank, because the acceptance settles too late for their enable.

14.9 EC stage and SEC-DED
~~~~~~~~~~~~~~~~~~~~~~~~~

Syndrome, correction, the 9-bit bounds compares and the result select in
series come to about 1,080 ps, more than a cycle, which is the timing reason
for leaving out correction (section 5). EC computes the syndrome and overall
parity in parallel with the bounds and permission checks, and XR only steers
a result with an error to the miss queue.

14.10 Broadcast
~~~~~~~~~~~~~~~

The fill and invalidation keys are compared at every tracker entry, a net
that crosses the corner of the L. The broadcast is registered at its source
and buffered as a tree from the middle of the south edge, which comes to 500
to 740 ps by hand estimate. The invalidation key is loaded while the command
is armed, so the compare has the four arm cycles (section 9).

The first placed run, at SS before the clock tree, gave a ``core_clk`` WNS
of -0.307 ns with design-rule repair only and -0.114 ns with setup repair.
After the RTL changes that followed, placement met setup, and the routed
block meets setup with +0.025 ns and hold with +0.008 ns in sign-off (run
signoff-8 in *Runs*).

14.11 Cells per unit
~~~~~~~~~~~~~~~~~~~~

The plan's estimate per unit is given below beside the first synthesis at 24
entries.

=================================================  ==========  =================
Unit                                               Plan at 96  First synthesis
                                                   entries     at 24 entries
=================================================  ==========  =================
Four lanes                                         19,000      22,245
Four banks, valid flops included                   22,000      30,616
Crossbars and top-level logic                      4,000       5,349
Tracker, one merge port                            35,000      21,184
Links, command unit, CDC, reset synchronizers      6,000       5,325
Total                                              86,000      84,719
=================================================  ==========  =================

The counts per unit come from a second synthesis of the same RTL that keeps
the module boundaries. Its total is 665 below the flat netlist's count of
section 14.6. The response crossbar has no boundary of its own there and is
counted with the top-level logic. The units beside the tracker are about
13,000 above the plan, mostly because each bank holds 1,861 flops (the valid
bits and four pipeline registers of up to 150 bits) and the four miss queues
hold 32 records. At 96 entries the tracker alone took 52,485 instances.

14.12 Outline for 62% utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arm width is fixed by the macro rows. The sizing tries the heights in
their steps, with the west arm within one step of the south band, and keeps
the outline whose cells come nearest 62% of the area left after the macros,
their halos and the channels. The cells are counted after the scan swap,
which replaces every flop of the chains by the larger scan flop. The figures
for the trial outline are derived below.

==================================================================  =========
Item                                                                um2
==================================================================  =========
Core area of the L                                                  56,006.8
Macros with their 2 um halos, and the channels                      -33,752.5
Left for cells                                                      22,254.3
Synthesized cells                                                   11,956.6
Scan swap of 24,140 flops                                           1,759.8
Cells after the scan swap                                           13,716.4
==================================================================  =========

The cells fill 61.63% of the area left for them.

14.13 Throughput
~~~~~~~~~~~~~~~~

The peak is one resolution per lane per cycle, four in all, for hits without
bank conflicts. The sustained figure is taken at 95% hits, spread evenly over
banks. The limits and the measured figures are given below. The reference
model's figures are those of *Throughput and latency*, section 3. The
testbench figures were measured at 24 entries, the sustained one by the
bench's workload run and the others by its peak and latency runs.

=================================  ============  ===============  ===========
Figure                             Limit         Reference model  Testbench
=================================  ============  ===============  ===========
Sustained resolutions per cycle    at least 2.4  2.481            2.507
Peak resolutions per cycle         at least 4.0  4.0              4.0
Hit latency in cycles              at most 9     8                8
=================================  ============  ===============  ===========

14.14 SRAM clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin must arrive 20 ps before the mean register arrival of
``core_clk`` at SS, within 15 ps either way, on the routed extraction. The
tolerance is half a pad step (9 ps, see below) and the scatter of the
global-route estimate against the routes. The lead follows from the SRAM
slacks of the whole run signoff-5, given below. Every SRAM input needs
50 ps of hold at every corner, and the write inputs had the least hold slack
of the block at FF, while reads and writes kept over 80 ps of setup at SS.
A lead of 20 ps at SS, about 12 ps at FF, goes to the hold side and costs
the writes 20 ps of their setup.

==========================================  =====================  =========
Path class (signoff-5)                      Worst SRAM             Slack ps
==========================================  =====================  =========
Read, SRAM output to register, setup at SS  u_bank1.u_way1         +102.2
Write, register to SRAM input, setup at SS  u_bank3.u_way1         +81.5
Write, register to SRAM input, hold at FF   u_bank3.u_way0         +3.1
==========================================  =====================  =========

The branch of each SRAM is built in three steps. The clock-tree stage hangs
the branch on the tree buffer whose arrival plus the branch delay comes
nearest the target less an early margin of 50 ps, searching within 120 um
of the SRAM's clock buffer and then within 240 um. The feed buffer stands
beside its tap, so the branch delay grows with the tap's distance from the
SRAM's clock buffer. The stage therefore times every branch again after
each choice, in up to four passes, and takes the delay of a branch from a
tap at another distance from the SRAM's own measurements. Each tree buffer
feeds at most one SRAM, because each feed delays the buffer's own
registers by 3 to 5 ps on a BUFx4. The margin covers
the placement estimate of the long branch wire, which differed from the
routes by up to 58 ps (``u_bank1.u_way3`` on the first build with spare
cells, whose branch then landed 22.5 ps late with the earlier margin of
35 ps). The global-route stage then puts pad buffers between
the SRAM's clock buffer and its pin, in the clock strip, as many as bring
the pin nearest its target on the global-route estimate (a pad adds about
17 ps on the routes). The ECO adds pads to a branch that is still early on
the routed extraction. Pads cannot correct a branch that lands late. The
routed clock table holds every SRAM clock to the target.

These figures were measured again on the release 1.1 layout, with the
router's extraction at context depth 1 (section 14.15). A pad moves its
SRAM clock by 16.6 to 17.6 ps on the routes. After the global-route
stage, the branches landed 24.6 ps early to 13.1 ps late of their target
on the routed extraction, and after the ECO's trim the SRAM clocks arrive
at 364.7 to 384.8 ps at SS, against a register mean of 392.2 ps and a
target of 372.2 ps, so the latest keeps 2.4 ps to the late limit. The lead
and the tolerance stand. Sign-off reads the longest feeds up to 10.7 ps
slower than the router's extraction, which delays those SRAM clocks, takes
hold slack from their inputs and gives it to their write setup. The ECO's
margin for SRAM inputs covers that (section 14.15).

On the release 1.2 layout, with the early margin of 50 ps, the ECO took
one pad out of each of the three branches that still landed late, and
the SRAM clocks arrive at 357.0 to 374.0 ps at SS, against a register mean
of 385.4 ps and a target of 365.4 ps, so every SRAM clock lies within
8.6 ps of its target (run signoff-8).

14.15 Hold margin of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired in full only on the routes, by the ECO, which repairs on
the router's extraction. Sign-off extracts the same wires again with
another extractor, which reads less wire capacitance and lumps the coupling
of each long routed segment at its far end. The router's extraction counts
neighbours one layer away only (context depth 1), which brought its total
wire capacitance to within 2.7% of sign-off's on the release 1.0 layout.
The flow's hold at FF less sign-off's, over all 53,422 hold endpoints of
that layout (run hold-0), is given below in ps.

====================  ======  =====================  =====================
Endpoints             Count   Default depth          Context depth 1
                              mean / P99 / max       mean / P99 / max
====================  ======  =====================  =====================
Scan SI               25,082  0.83 / 3.32 / 11.56    0.45 / 2.76 / 5.69
Register D            24,933  1.39 / 6.03 / 16.82    0.49 / 3.08 / 7.51
SRAM inputs           2,688   5.27 / 14.68 / 18.47   3.25 / 12.75 / 14.13
Other                 719     2.07 / 6.56 / 9.78     0.40 / 2.03 / 3.31
====================  ======  =====================  =====================

No setting of the router's extraction closes the difference. What is left
has two causes, so the margin is set for two classes. At the SRAM inputs
the capture clock runs through a long clock feed, whose far-end coupling
sign-off reads up to 10.7 ps slower. Everywhere else the remaining
difference comes from the load capacitance of the data cells. The hold
uncertainty of 8 ps is in the constraints of both and is not counted again.

===========================================================  =========  =====
Item                                                         Registers  SRAM
===========================================================  =========  =====
Largest hold difference, router's extraction over sign-off   7.5        14.1
Hold slack that sign-off must keep above zero at FF          5          5
ECO hold margin (rounded up)                                 13         20
===========================================================  =========  =====

The ECO repairs to 13 ps, and a hold uncertainty of 15 ps on the SRAM clock
pins, set in the ECO alone, stands in for the clocks' 8 ps there and brings
the SRAM inputs to 20 ps. The new wires of a round are repaired on
estimates and read up to 7 ps less once routed, so rounds repeat on the
extraction of the last, at most four, until routed hold is within 1 ps of
the margin. Repair keeps nothing in hand above the margin.

The tree stage and global route repair hold only where an end misses the
ECO's margin by more than their estimates can read worse than the routes.
On the routed netlist of release 1.0, the routes read hold at a register
end up to 15 ps better than the placement estimate and up to 19 ps better
than the global-route estimate, so the tree stage repairs to -2 ps and
global route to -6 ps. Global route also repairs to 0 ps once ahead of its
setup repair, because that repair takes back every change that costs hold
at an end that misses hold. After each repair, a series chain of delay
cells is replaced by the one or two delay cells of least area that keep its
ends at the margin.

Hold repair pads the first driver along a failing path whose loads miss
hold. At an input port that driver feeds the port's input buffer alone, so
a pad there delays every sink of the port, the clock gate enables of the
lanes included, whose clocks arrive about 160 ps before the registers'
mean. Every hold repair therefore keeps 30 ps of setup at SS
(``hold_setup_guard``), which moves such pads onto the branch to the late
registers.

Paths that global route leaves with slack on its estimates can lose up to
60 ps once routed, mostly the lanes' output words (-8 ps at SS on the
first build of release 1.2 without it). Each ECO round therefore repairs
setup on the routes' extraction first, to 10 ps, without removing buffers,
and then hold.

On the release 1.1 layout the ECO ended after three rounds at +13.1 ps,
and sign-off read +8.5 ps at FF, at a scan input (run signoff-7). The final
netlist holds 8,231 cells that hold repair put in, 8,061 of them delay
cells (*Runs hold-0 and hold-1*). On the release 1.2 layout the ECO ended
after four rounds at +12.5 ps, and sign-off read +7.9 ps at FF, at a scan
input (run signoff-8), with 8,113 hold cells, 7,779 of them delay cells.
Measured again on that layout, the flow read hold up to 7.8 ps better than
sign-off at registers, within the register margin, and up to 18.8 ps
better at SRAM inputs, in the clock wire of the longest feeds, past the
15 ps that the SRAM margin allows. The SRAM input with the least hold at
sign-off kept +12.5 ps (*Run signoff-8: release 1.2*, section 6).

14.16 Spare cells
~~~~~~~~~~~~~~~~~

The layout holds spare cells so that a late logic fix can be made in the
metals alone. They stand in groups on a square grid of 20 um pitch over
the rows that logic may take, in the south-west corner and in both arms.
A grid point takes no group in a channel between way macros, in a halo, in
a clock strip above a way row or in a payload macro's mouth, nor within
1 um of any of them. Where the group does not fit at its point, it is
placed at the nearest fit within 6 um, and a point with no fit is dropped.
Of the 144 grid points inside the core of the L, 68 keep a group, which
gives one group to each 342 um2 of the 23,223 um2 left for cells. The
groups by region are given below (build spares-1, whose spare list equals
that of release 1.2).

=====================  ======
Region                 Groups
=====================  ======
South-west corner      38
West arm               14
South arm              16
All                    68
=====================  ======

The mix follows what a fix needs, not the netlist's proportions. Every
master is on the approved list. XOR2 and XNOR2 are taken in LVT, because
the flow bars their RVT cells (section 16). Each group holds the cells
below, on two rows, 8.856 um of row in all.

=========  ========  =======================  =====  =========
Name       Function  Master                   Count  Area um2
=========  ========  =======================  =====  =========
inv1       inv       INVx1_ASAP7_75t_R        2      0.0875
inv2       inv       INVx2_ASAP7_75t_R        1      0.0583
buf2       buf       BUFx2_ASAP7_75t_R        1      0.0729
buf4       buf       BUFx4_ASAP7_75t_R        1      0.1021
nand2      nand2     NAND2x1_ASAP7_75t_R      3      0.2624
nor2       nor2      NOR2x1_ASAP7_75t_R       3      0.2624
and2       and2      AND2x2_ASAP7_75t_R       1      0.0875
or2        or2       OR2x2_ASAP7_75t_R        1      0.0875
aoi21      aoi21     AOI21x1_ASAP7_75t_R      1      0.1166
oai21      oai21     OAI21x1_ASAP7_75t_R      1      0.1166
xor2       xor2      XOR2x1_ASAP7_75t_L       1      0.1750
xnor2      xnor2     XNOR2x1_ASAP7_75t_L      1      0.1750
delay      delay     HB2xp67_ASAP7_75t_R      1      0.0729
dff        dff       SDFHx1_ASAP7_75t_R       1      0.3645
icg        icg       ICGx1_ASAP7_75t_R        1      0.2624
tiehi      tie       TIEHIx1_ASAP7_75t_R      1      0.0437
tielo      tie       TIELOx1_ASAP7_75t_R      1      0.0437
Group                                         22     2.3911
=========  ========  =======================  =====  =========

The block therefore holds 1,496 spare instances of 162.6 um2, 1.0% of the
cell area. The tie cell ``tielo`` holds the group's inputs, and ``tiehi``
is itself a spare. The scan flop is the kit's SDFHx1, which both domains
use. The three groups whose half pitch holds at least an eighth of
``cmd_clk`` flops carry their flop for that domain. They stand above the
corner of the L, beside the west-facing inner edge of the notch, where the
command unit and the FIFOs of ``asr_cmd_cdc`` are placed. The other 65
flops are meant for ``core_clk``.

The utilization against the frozen outline is given below. The outline does
not move, and the spares take area left for cells (section 13.1).

==========================================  =========  =====================
Cells                                       um2        Share of 23,223 um2
==========================================  =========  =====================
Netlist after the scan swap, release 1.1    14,289.4   61.53%
The same with the spares                    14,452.0   62.23%
Final cells of release 1.1                  16,124.7   69.43%
Final cells of spares-1, spares aside       16,134.0   69.47%
Final cells of spares-1 with the spares     16,296.6   70.17%
Final cells of release 1.2 with the spares  16,281.9   70.11%
Netlist after the scan swap, release 1.4    14,339.5   61.75%
==========================================  =========  =====================

Each drive must meet the slew limit of 320 ps over the pitch, driving
20 um of wire (3.5 fF) and four loads (2.4 fF). The slowest output at SS
from the kit's tables is that of the delay cell, at 132 ps, and the
slowest logic output is that of SDFHx1, at 99 ps. The clock gate's output
gives 54 ps at TT into a flop of its group or of the next, within the
60 ps limit at clock pins.

Every input of a spare, the clock pins of the flop and the clock gate
included, is held low by the group's ``tielo`` cell, never by a rail, and
every output is left open. The gate stays closed and the flop is never
clocked. Spare instances are named ``spare_gNNN_<name>`` and the tie net
``spare_gNNN_tielo_net``. The spare flops stay off the scan chains, with SI
and SE on the tie net. The stitch, the chain order of the tree stage, the
floorplan check and the chain checks skip every ``spare_*`` flop and count
it apart, so the chains keep their lengths (section 12). A spare flop that
an ECO takes into use keeps SI and SE tied and is not scanned. Its state
can then be neither loaded nor observed through the chains, so the faults
of the logic that it captures and of the logic that it drives are covered
only through the scanned flops around it, and each such flop lowers the
coverage of the cone behind it.

The groups are placed after the stitch on the globally placed block, on
legal sites, and fixed there (``FIXED`` in the DEF). Every gate and tie cell
is ``dont_touch``, and so is every tie net, so that no repair, resize or
buffering step changes them. The flops are not ``dont_touch``, because the
tree builder refuses a flop that is, and nothing times them. The layout
writes a spare list beside its databases (``spares.txt``), with each
instance, master, function, group, domain of the flop, region, place and
the net of each pin. The spare check holds the final database to that list
(count, master, place, orientation, connections, fixed placement and
``dont_touch``), and the hold census and the cell audit count the listed
cells apart, so that a spare delay cell or buffer is never counted as one
that repair put in. In spares-1 every spare of the list stood unchanged on
the final database. Sign-off's structure and constraint checks need no
entry for the spares, because no spare drives a net, and the structure,
constrained, clocks, electrical and placement checks passed on spares-1
with none.

------------------
15 Protocol models
------------------

The ordering of fill, replay, retry and invalidation was model-checked,
message by message and cycle by cycle, before the tracker and the command
unit were written. The models and what they leave out are described in
*Protocol Models*. They found the five faults below in the rules as first
drafted, and each decision is part of this specification. Each finding is
listed in *seim_asr Test Plan*, section 5, with the run that exercises it.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Fault
     - Decision
   * - F1
     - An invalidation cancelled a fill buffer whose install marker was still
       in a miss queue, and the buffer was freed at once. A new fill could
       then take the buffer, and the old marker would stop it matching before
       its own install was written, so a miss could fetch the key again.
     - A buffer whose install a bank has taken is held until its marker has
       passed the merge port, cancelled or not, and a cancelled buffer's
       marker has no effect (section 8).
   * - F2
     - The bank took an install with no condition on miss-queue space, so
       its marker could find the queue full.
     - An install counts as a miss-queue record. The bank takes it only when
       the queue has room, and it goes ahead of any grant, so it is never
       starved (section 3.1).
   * - F3
     - The act came in the cycle in which a fill was registered. The fill
       wrote a live buffer and woke its waiters at the act edge, while the
       broadcast, working on the values held in that cycle, sent the waiters
       to retry and marked the consumed fetch stale. A stale ID was left with
       no fill outstanding, beside a live buffer of the old epoch.
     - The broadcast acts on what is written at its own edge. Waiters woken
       at that edge go to retry, the primary's fetch state returns to none,
       and a fetch issued at that edge becomes stale. A buffer written in the
       act cycle is matched in the next cycle, in which no install is
       offered (sections 8 and 9).
   * - F4
     - An install entered IS in the act cycle of INV_ALL and wrote the old
       word, valid, one cycle after the clear. The clear of an epoch wrap had
       the same race.
     - No install may be in a bank at the act. Installs are held from the
       hold step, and the act waits until the banks and the miss queues are
       empty (section 9).
   * - F5
     - Requests held in the ingress registers through the stop entered the
       windows ahead of the retries. With every tracker entry held by a
       retry, the new request at the head of each window waited for a
       reservation that only the retries behind it could free, and the
       command never completed.
     - For each bank a lane offers its oldest retry, else its oldest new
       request, and it accepts no new request while the tracker holds a
       retry of it (section 3.3).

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
included. The non-inverting AO and OA cells are judged by the same rule,
because their first stage is the AOI or OAI stage with the same stacks. Of
these families only AOI21, AOI22, OAI21, OAI22, AO21, AO22, OA21 and OA22
remain.

The rule names AOI and OAI cells only, so NAND3 and NOR3, and the wider NAND
and NOR gates, keep their stacks of three or more and stay approved. The xp25 and xp2 drives are not xp33 and
stay approved too. Of the 606 cells of the three libraries, 216 are banned
and 390 approved.

Synthesis also leaves out some approved cells, as listed below. These are
flow bars, not yield rules.

* flops without a scan twin (DFFHQx4, DFFLQx4),
* the scan flops and latches that the layout adds,
* the HB delay cells, which the layout uses for hold repair.

DFFASRHQNx1 has no scan twin either, and stays allowed for the reset
synchronizers only.

Synthesis, repair and the ECO also leave out the six RVT cells XOR2xp5,
XOR2x1, XOR2x2, XNOR2xp5, XNOR2x1 and XNOR2x2. Their FF view holds an
unconditional A-to-Y timing group that their SS view lacks, and a timing
session with both corners loaded drops that group at FF, so hold through
pin A was not timed there as the FF view gives it. The bar stands in the
flow settings beside the approved list, which it leaves unchanged, and the
audit fails a netlist that holds any of the six. The LVT and SLVT views of
these cells agree between corners and stay in use.

No netlist may hold a banned instance, through clock tree synthesis, hold
repair and ECO. SLVT cells may be at most 28% of the instances, and LVT cells
are not limited.

----------------------
17 Constraints by mode
----------------------

The block has two sign-off modes, ``func`` and ``shift``. Their clocks are
listed below with their setup and hold uncertainties, for the 1.05 GHz
part. The 1.2 GHz grade has core_clk at 0.833 ns in ``func`` and every
bound that follows from it (section 21).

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

The layout flow reads a third file, ``seim_asr_flow.sdc``, which holds neither
``scan_en`` nor ``test_mode`` by case analysis, so that repair sees the shift
paths and every clock gate passing edges. It bounds both ports like the resets,
by one period of ``core_clk`` with the output delays included. A path from
``test_mode`` through the reset multiplexer of a synchronizer to a gated ready,
valid or credit output then has 952 ps less the port's budget, which is 432 ps
for the fetch and fill outputs. Sign-off never times these paths, because each
mode holds ``test_mode`` constant, and the functional paths through the same
gates start at the synchronizer's last stage with about 400 ps of slack.

The flow does not make this bound hold by construction. A buffer tree of
fixed cells on the ``test_mode`` wire, built once like the broadcast trees
(section 14.10) and kept out of repair, would do so, but it has not been
built. The wire runs from the west edge to both reset synchronizers, and
only the timing-driven sizing of its buffers keeps it inside the bound.
The slew repair, which does not time paths, buffers the wire anew wherever
a limit breaks on it. On the
global routes of the release 1.1 netlist that added 160 ps to the path into
``cpl_valid``. The global-route stage therefore repairs hold to 0 ps before
setup, so that setup repair takes back no change for the sake of hold, and its
setup repair removes no buffer, so that the slew repair after it finds no
fault on the wire. The ECO's setup repair removes no buffer either, and
its timing report at SS lists the bound under the path delay group.

-----------
18 Sign-off
-----------

Sign-off is the installed ``signoff`` command, run as
``signoff run signoff/seim_asr.toml`` for the 1.05 GHz part and
``signoff run signoff/seim_asr_1200.toml`` for the 1.2 GHz grade. Each
configuration includes the locked limits of its grade unchanged. The level is flat, so its own timing is its
flat timing and no budget is shared with another level. CI runs the groups
lock, design, bench, coverage and mutants, and the early check on the placed
layout of each grade. The whole run reads the filled DEF and the GDS that the flow streams
with the kit's cell layouts, and takes the supply bumps as the grid's power
sources.

The goals of the level are the three figures of section 14.13, each checked
against its limit by the testbench run given below. The testbench prints each
figure without the ``bench_`` prefix (``FIGURE resolutions_per_cycle``).

=================================  =========================
Figure                             Run
=================================  =========================
bench_resolutions_per_cycle        test=workload
bench_peak_resolutions_per_cycle   test=peak,install_clear
bench_hit_latency_cycles           test=latency,output_slot
=================================  =========================

The limits set a ceiling of 170,000 cells, twice the planned size, and the
project measures the planned size itself. The project's own scripts cover the
scan shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, the cell-list audit of every netlist
(no banned instance, SLVT at most 28%), the floorplan targets
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers), the clock table of insertion delay and skew, and the testbench runs
with the RTL assertions evaluated. Every target not met is listed in
``signoff/pending`` with its figure. ``make signoff`` runs the whole
sign-off and these scripts on one build, and on a clean checkout of
release 1.2 it ends in SIGNOFF PASS with every script passing (run
signoff-8). The scan scripts check the routed netlist against the chain
order of the clock-tree stage.

--------------
19 RTL freeze
--------------

The RTL is frozen at commit 98c2dbf, the last change under ``rtl/``. The
constraints and the sign-off configuration list what the layout needed
instead of RTL changes, such as the crossings and the unread fields of the
fill word. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit, and the outline of section 13.1 is
then sized again only if the cell area moves the utilization out of its
tolerance.

-------------------------
20 Metal-only changes
-------------------------

A late logic fix is made in the metals alone, on the spare cells of
section 14.16, so that the base masks of a release stay valid. The ECO
stage (``make eco-stage``) takes a release's final database after fill and
a change list, and writes its own database, netlist, DEF and GDS under
build/eco/NAME (build/grade_1200/eco/NAME for the 1.2 GHz grade). It never
writes into the release build.

20.1 Masks
~~~~~~~~~~

The layers of the block and what a metal-only change may do to each are
listed below. The base layers are every cell and fill instance with its
master, place and orientation, as the COMPONENTS of the DEF hold them.

=================  ==============================  ==============================
Layers             Content                         Metal-only change
=================  ==============================  ==============================
Base layers        cells, spares, taps, fill       never
M1, V1             cell pins, landings of routes   the landings at the pins that
                                                   the change connects
M2 to M7, V2       signal and clock routes         the wiring of the nets that
to V6                                              the change touches
M8, M9, V7, V8     supply straps                   never
Pins               block pins (M4, M5)             never
=================  ==============================  ==============================

A change takes the fewest of M1 to M7 and their vias that the router
allows, and the stage reports which layers changed and by how many shapes.
Those layers are the masks that the spin needs. A net that gains, loses or
moves a pin is routed anew, so its old wiring leaves every layer that it
used, and such a layer counts as changed even where the new wiring stays
lower. The stage does not route only the stub to a new pin.

20.2 Change list
~~~~~~~~~~~~~~~~

A change is written by hand as a gate-level change list, one command a
line, with ``#`` starting a comment. The commands are listed below. Names
are those of the DEF, with or without the backslashes before brackets.

==============================  ==============================================
Command                         Effect
==============================  ==============================================
``use INSTANCE MASTER``         takes a spare for new logic; the spare must
                                be on the spare list with exactly that master
``net NAME``                    creates a net
``connect INSTANCE PIN NET``    moves the pin from its present net or tie
                                onto the net
``disconnect INSTANCE PIN``     takes the pin off its net
==============================  ==============================================

A net can also be named by a pin of the start, as ``pin:INSTANCE/PIN``,
which is the net on that pin before the change. Registers keep their names
through a resynthesis, and the nets that synthesis names do not, so a list
that names its nets by register pins stays valid on a rebuilt layout
wherever the register is kept.

A spare's inputs start on its group's tie net, so its ``connect`` lines
take them off that net, which is then routed again as well. A spare flop
takes its clock from a leaf net of the routed tree near it and keeps SI and
SE tied.

20.3 Operation
~~~~~~~~~~~~~~

The stage checks the change list, reads the start's DEF into a database of
its own and extracts it, applies the changes, and removes the wiring of
every touched net. It then routes the touched nets in two ways:

* incremental: incremental global route and detailed route on the
  database, where the router may also move untouched neighbours and clock
  trunks, whatever their wire type;
* held: the changed layout is written as DEF, the wiring of every
  untouched net is written as special wiring in a scratch copy, the
  touched nets are routed there, and their wiring is spliced into the
  changed DEF.

The route that changes the fewest layers is kept, then the one that moves
the fewest untouched nets, then the one with the fewest changed shapes. A
route that changes the base layers or leaves a router violation is never
kept. Both are reported.

The result is read back from its DEF, extracted, and timed in both modes
at SS, TT and FF, one corner in each session, as sign-off times them. The
start is timed in the same way, because the same wiring extracts to
different RC networks from the router's records and from DEF. Their total
capacitance is equal, but worst hold at FF moved by 3.1 ps on the first
layout with spares. A touched end whose hold the change takes below 12 ps
(the ECO margin of section 14.15 less its 1 ps of slack), or an SRAM input
below that floor and the SRAM class's extra margin (the SRAM pins' hold
uncertainty in the ECO less the clocks' 8 ps: 19 ps in the 1.05 GHz part,
25 ps in the 1.2 GHz grade), gets the nearest
unused spare delay cell or buffer between its pin and its net, written into
the change list by the same commands, and the stage starts again from the
start with the longer list, for at most two rounds. Setup is not
repaired, because sizing or moving a cell changes the base layers. The
stage fails where the change takes the worst setup slack of a mode and
corner, or the setup of a touched end, below 0 ps (section 20.5 gives the
rule for a start that already fails).

20.4 Checks
~~~~~~~~~~~

The stage fails on each condition listed below. A refusal of the change
list names its file and line, and every refusal is seen to fail on its case
under tests/cases (``make eco-guard-test``).

===========================================  ==================================
Condition                                    Case
===========================================  ==================================
a command other than use, net, connect or    eco_bad_command.txt
disconnect (place, move, resize and the
like change the base layers)
use of an instance not on the spare list     eco_bad_not_spare.txt
use with another master than the list's      eco_bad_spare_master.txt
spare of a master off the approved list      eco_bad_unapproved.txt
spare of a master barred by the flow         eco_bad_barred.txt
connect on a spare that no use line takes    eco_bad_untaken.txt
connect of an output of a non-spare cell     eco_bad_output.txt
connect to a supply net                      eco_bad_supply.txt
unknown instance, pin or net                 eco_bad_unknown_instance.txt,
                                             eco_bad_unknown_pin.txt,
                                             eco_bad_unknown_net.txt
a net named by a pin that is on no net       eco_bad_pin_net.txt
a start of another grade than the one        eco-grade-test, also with
given, or whose design file has changed      eco_grade_stale.txt
a net left with two drivers                  eco_bad_two_drivers.txt
COMPONENTS, PINS or SPECIALNETS of the       the stage's report
result not equal to the start's
a shape changed on a frozen layer            eco-stage-test, with M2 and M3
                                             frozen on the one-gate change
router violations left                       the stage's report
setup that the change took below 0 ps, in    the stage's report,
the worst slack or at a touched end          eco-grade-test
hold that the change broke, still below      eco-hold-test
12 ps (SRAM inputs 19 or 25 ps) after the
spare rounds
===========================================  ==================================

Sign-off then judges the ECO's layout as a variant of its own
(``signoff/seim_asr_eco_NAME.toml``): its ``frozen`` check compares the
result with the release's final DEF (base layers, pins, pin order, outline
and the frozen wire layers), ``equiv`` proves the ECO netlist against the
patched RTL resynthesized, and ``rtl`` against the patched RTL.

20.5 Speed grades
~~~~~~~~~~~~~~~~~

A change is timed at the clock periods of the grade that its start was
built for. The finish stage writes grade.txt beside final.odb, holding the
grade, its design file and the file's SHA-256, and writes it only when the
finish stage's input stamp holds that design file with that content. The
stage copies the file into its output and gives its design file to every
timing session as DESIGN_FILE, which constraints/periods.sdc reads. Before
it writes anything, the stage refuses a start without the file, a start
of another grade than the GRADE given to make, and a design file whose
content has changed since the start was built. A change on the 1.2 GHz
grade therefore runs with GRADE=1200 on build/grade_1200/layout and is
timed at 0.833 ns.

The first 1.2 GHz layout fails setup at SS (-66.08 ps in func on the
stage's extraction). At a corner whose worst setup is already below 0 ps
before the change, only the touched ends are judged, and a touched end
that already fails may lose at most 1 ps. The rerouted wiring moves the
coupling of untouched critical nets, so the one-gate change of the tests
moved the worst SS slack of that layout to -67.06 ps with every touched
end above 0 ps. On a start that meets setup, both rules equal setup below
0 ps.

The tests of a grade other than 1050 take change lists of their own
(tests/cases/eco_empty_1200.txt, eco_one_gate_1200.txt and
eco_hold_1200.txt), because the cells stand elsewhere, while the spare
groups are those of the 1.05 GHz part. ``make eco-grade-test GRADE=1200``
runs the two refusals (GRADE=1050 on the grade's layout, and
tests/cases/eco_grade_stale.txt) and the setup case
tests/cases/eco_setup_1200.txt, which puts spare_g008_buf2 into the data
net of u_fill_link.fill[91], whose input budget is fixed in ns. The stage
must fail it on setup alone, and
the same routed result, timed again with design.json, must pass. The
setup of that flop's D pin in func at SS on the release layout of the
grade is listed below.

============================  ===========  ==========  ==================
Periods                       Before (ps)  After (ps)  Report
============================  ===========  ==========  ==================
design.json (0.952 ns)        +134.30      +79.32      PASS
design_1200.json (0.833 ns)   +15.30       -39.68      FAIL, setup at the
                                                       touched end
============================  ===========  ==========  ==================

---------------
21 Speed grades
---------------

The block is built in two speed grades from the same RTL, outline, pins and
interfaces. The 1.05 GHz part is the one that the sections above describe.
The 1.2 GHz grade serves the chiplet's fast bin, whose floorplan keeps the
resolver's slot, pins and port budgets. The grades differ only as listed
below.

======================  ==========================  ==========================
Item                    1.05 GHz part               1.2 GHz grade
======================  ==========================  ==========================
core_clk in ``func``    0.952 ns                    0.833 ns
Design file             ``design.json``             ``design_1200.json``
Limits                  ``seim_asr.limits.toml``    ``seim_asr_1200.limits.toml``
Sign-off configuration  ``seim_asr.toml``           ``seim_asr_1200.toml``
Build                   ``make ...``                ``make ... GRADE=1200``
Build folder            build/                      build/grade_1200/
Layout settings         ``settings.tcl``            ``settings.tcl``, then
                                                    ``settings_1200.tcl``
Timing models           views/                      views/1200/
Macro power for IR      4.0, 2.5 and 1.5 mW         4.572, 2.858 and 1.715 mW
======================  ==========================  ==========================

Each grade writes its clock periods once, in its design file, which the
testbench and the power check read too. The constraints read the periods
from the design file that ``DESIGN_FILE`` names (``periods.sdc``), and every
bound that follows the period takes it from there: the crossings, the
resets and the flow's ``test_mode`` bound are bounded by one period of the
faster clock in mode ``func``. ``cmd_clk`` at 800 MHz, scan shift at
100 MHz, the uncertainties, the port budgets in ns, the drop limit, the
routing layers, the SLVT cap and the goals are the same in both grades.
``make design-check`` holds ``design_1200.json`` equal to ``design.json`` but
for the core clock's period and target.

21.1 Period budget
~~~~~~~~~~~~~~~~~~

At 0.833 ns every path loses 119 ps against the 1.05 GHz part, while the
SRAM's clock-to-output (218 ps, in its typical view with a 10% derate) and
the port budgets in ns stay. The classes that had less than about 120 ps of
setup on the release 1.2 layout are budgeted below. The table is written by
``make path-budget GRADE=1200`` from the worst path of each class at SS on
sign-off's parasitics of the grade's release layout. Launch is the clock
arrival at the launching register or SRAM, or for a port its budget from
the reference register. Output is the register's or SRAM's
clock-to-output. Capture is the capture clock's early arrival, and the last
column holds the capture register's setup, or the output budget, with the
uncertainty of 30 ps and less the pessimism removed on the common clock
path (ps).

===================  ======  ======  ======  =====  =====  =======  ======================
Class                Slack   Launch  Output  Cells  Wires  Capture  Setup, budget,
                                                                    uncertainty
===================  ======  ======  ======  =====  =====  =======  ======================
Lane output word     +19.3   408.2   64.1    561.8  88.9   362.1    53.0
Response ready       +23.2   855.2   0.0     227.6  24.2   347.6    50.3
Fill gate enable     +28.9   951.7   0.0     28.3   12.8   256.8    68.2
Output gate enable   +17.7   858.9   0.0     153.0  32.2   295.5    66.8
Request gate enable  +19.7   812.8   0.0     182.4  8.3    258.8    68.7
Context SRAM read    +26.8   388.1   239.8   481.8  8.7    344.8    32.7
Way SRAM write       +28.5   395.8   80.4    555.5  50.6   334.8    57.0
Reset gate           +32.1   22.2    0.0     215.5  43.1   n/a      bound 833,
                                                                    budget 520
Command stop         +119.0  397.2   104.3   169.5  6.8    346.1    budget 380
===================  ======  ======  ======  =====  =====  =======  ======================

The ends are ``u_lane1.out_word_q[59]``, ``u_lane0.win_bank_req_q[0]``,
the fill gate, lane 0's output gate, lane 3's request gate,
``u_lane2.win_set_q[26]``, ``u_bank2.u_way1.u_ram/we_in``, ``fil_credit``
and ``req3_ready``, on the release layout of the grade (build
rel13b-g). The reset gate's path is bounded by a maximum delay without
clock latency, so it has no capture clock. Its slack equals sign-off's
(+32.1 ps); the other ends are not among the paths that sign-off reports,
whose worst end is a fill link data input at +7.7 ps, a class that the
table does not hold.

The classes are closed as follows.

* Lane output words (``queued_q`` to ``out_word_q``) and the other register
  paths with 9 to 17 stages: the global-route stage repairs on the routes'
  estimates, and the ECO may resize routed cells (section 21.5).
* Port paths into clock-gate enables: the gates are placed towards their
  ports, built in SLVT and clocked later (section 21.2).
* Context SRAM reads and way-SRAM writes: the SRAM clocks keep their targets
  (section 21.6), and setup repair sizes the logic after the SRAM.
* Reset gate and ``test_mode``: fixed buffer trees (section 21.3).
* The command unit's stop into the ready outputs: setup repair alone.

21.2 Clock-gate enables from ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate's clock pin arrives ahead of its registers by the subtree below
it, 110 to 150 ps on the first layout of the grade, while the port budget
counts from the mean register arrival. A port's path into the gate's enable
therefore has about 140 ps less than a path into a register, and the
5% derates of ``func`` widen the gap by 20 to 40 ps. The 14 gates whose
enable a port drives (the four lanes' output and request gates, the fill
gate, the command words' gates and the completion data gate) are found by
the timing graph before the tree and built as follows.

1. Each gate is moved 70% of the way towards the pin of its port, and the
   tree is then built from its new place. The tree builder moves clock
   gates back towards their registers (the fill gate from (163.5, 24.0) to
   (151.7, 64.3) um on the released placement), and it keeps its way: held
   where the move put it, the fill gate drove a longer clock wire, was
   clocked earlier (its enable read -112 ps after the tree, against -40)
   and ended at -13 ps after the ECO. The fill gate's enable comes from
   ``fil_valid`` through the input buffer.
2. After the tree, each gate takes the SLVT master of the same footprint,
   whose enable setup is 23 to 30 ps shorter than the RVT one's. Swapped
   before the tree, the gates made the whole tree 50 ps longer (latency 388
   to 422 ps against 338 to 369).
3. The tree builder balances each gate's registers against the mean with
   the buffers it picks below the gate: BUFx4 in three levels for the fill
   gate's 120 registers, which clocked that gate 167 ps ahead of the mean
   on placement seed 2. The buffers below each gate (the subtree's root
   buffer excepted) therefore take BUFx16f, and the registers, now earlier
   and closer together, leave the pads more room.
4. Each gate whose enable still has less than 20 ps of setup on the tree's
   estimates gets BUFx2 pads ahead of its clock pin, one at a time, about
   25 ps each, as far as its registers, which sit on port paths, stay
   within 30 ps of the register mean (the clock check allows 41.7 ps).

With the larger subtree buffers the fill gate takes two pads where it took
one. On placement seed 2 its enable, which had missed by 2.8 ps at
sign-off, read +13.9 ps in mode ``func`` at SS on the flow's extraction
after the ECO (run subtree-2). The fill link's data inputs, whose
registers the second pad makes later, then carry the least setup of the
block at sign-off: +7.7 ps on seed 1 (against +10.5 ps at lane 0's output
gate without the change) and +6.2 ps on seed 2 (*Run record: release 1.3*,
section 3.5).

A hold pad on a port's stem delays the enable too. Hold repair keeps 8 ps
of setup at SS in the grade, which keeps such pads off the stem of
``fil_valid``. A setup uncertainty of
20 ps more on the gates' clock pins for the length of each repair was tried
and dropped: while any enable read below the guard, the repair padded no
end at all, and the fill link's input registers kept +7.3 ps of hold where
the same repair without it reached +11.9 ps.

21.3 Resets and test controls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ready, valid and credit output is gated by the asynchronously
asserted reset of its domain (section 11). Sign-off bounds ``core_rst_n`` to
these outputs by one period with the output budget, 313 ps to ``fil_credit``
and ``fet_valid`` at 0.833 ns. The flow bounds ``test_mode``, through the
reset multiplexers of the synchronizers, to the same outputs the same way
(section 17). Both inputs stand on the west edge, their multiplexer and
gate logic near the middle of the block at x = 110 um, and the fill and
fetch outputs on the south edge at x = 163 and 192 um.

Slew repair had buffered both wires every 15 to 20 um with no regard to
their delay (12 buffers, 250 ps from ``test_mode`` to its multiplexer on the
first layout). At placement, both wires are therefore built as fixed trees
(``port_trees.tcl``). The buffers that placement put on the wire are
removed, the loads are grouped within 30 um, each group gets one
BUFx12f, and a trunk of BUFx12f every 70 um runs from the pin, first along
the pin's edge and then across, to the group nearest the pin. Buffers and
nets are dont_touch, so that no later repair changes them. The trunk took
the arrival at the multiplexer from 272 ps to about 150 ps.

21.4 Threshold voltages and leakage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps at 0.833 ns over all three Vts, with the leakiest twin
priced as in the 1.05 GHz part, and repair swaps Vts where timing needs it.
The audit holds every netlist to 28% SLVT.

A leakage recovery step then returns data cells to RVT where the routed
setup allows (``leakage.tcl``), after the ECO and before fill, since each
Vt has its own fill. It swaps LVT to RVT, then SLVT to RVT, then SLVT to
LVT, in batches by slack at SS, keeping 25 ps of setup on the flow's
constraints, and takes back the swapped cells near any end that fell below
its margin. Only a cell whose twin of the same footprint is approved and not
barred by the flow is swapped, so the compare trees' LVT XNOR2 keep their
Vt. The clock network, the SRAM clock feeds, the registers and clock gates,
the hold delay cells and hold buffers, the ties, the spares and every
dont_touch cell stay out, and so do the cells on port paths: the fan-out
of every input to the first registers and the fan-in of every output, the
clocks, resets, ``scan_en`` and ``test_mode`` excepted, about 5,500 cells.
The flow's constraints, read with both corners, take other reference
registers for the port budgets than sign-off's mode ``func`` at SS alone;
on placement seed 2 the recovery took ``req1_ready`` from +57.7 to
-2.9 ps in mode ``func`` at SS while the flow read it above its margin.
Every swap keeps its footprint, so no wire moves.
A higher Vt also slows the cell's edges where its paths keep their slack.
On the release 1.4 layout the RVT twin of an SLVT INVx3 that drives 268 um
to four SRAM write-data inputs read 329.7 ps at SS at sign-off, over the
limit of 320 ps. The step therefore holds every pin to its slew limit less
the ECO's slew margin of 10%, unless the pin read higher before the step,
and takes back the swapped cells on a net whose slew rose over that, or
else the swapped drivers of its driver's inputs. It fails where it finds
none.
The step then times each mode at SS, TT and FF with the mode constraints in
a session of its own, and fails where setup at SS or hold at FF fell below
the lower of its margin and its slack before.

21.5 Repair on the routes
~~~~~~~~~~~~~~~~~~~~~~~~~

Three findings of the first build of the grade changed the repair. They are
given in the runs of *Run record: release 1.3*, section 2.

* The global-route stage legalizes the SRAM clock pads before its repair,
  and legalization leaves placement estimates on the nets of the cells that
  it moved, which read far less wire than their routes. The repair then
  took the lanes' output-word paths to have up to 110 ps of slack that they
  lacked, and they read -72.9 ps after the stage. The grade estimates every
  net on the routes again before the repair.
* The ECO locked every routed cell through its repair, so setup repair
  could add buffers and resize no cell, and it changed nothing on the
  paths that missed (-62.6 ps). The grade's ECO locks the unchanged cells
  only around its legalization, and the same repair then reached -6.3 ps
  with 54 resized cells on the same routes.
* Setup repair gives up a path whose steps cost more area than their gain
  is worth. The grade prices 1% of the period at up to 10% of cell area
  (the tool's default is 1.2), because the ends that miss are few and the
  core has room, and closes the ends within reach when the worst cannot be
  met. Setup repair may also swap pins and rebuild logic in the grade.

21.6 Margins
~~~~~~~~~~~~

Each margin is given below for both grades, with the measurement that sets
it. The register and SRAM differences are those of the flow's extraction
over sign-off's at FF, measured by ``make hold-correlation`` on the grade's
build g12 (*Run record: release 1.3*, section 4).

==============================================  ========  =======  =============================
Margin (ps)                                     1.05 GHz  1.2 GHz  Set by
==============================================  ========  =======  =============================
SRAM clock lead before the register mean at SS  20        20       SRAM input hold (14.14)
SRAM branch early margin at the tree stage      50        50       branch estimates (14.14)
SRAM clock tolerance on the routes              15        15       half a pad and the scatter
ECO hold margin, registers                      13        13       difference up to 7.8 (1.05)
                                                                   and 6.8 (grade), and 5 ps
ECO hold uncertainty at SRAM clock pins         15        21       difference up to 18.8 (1.05)
                                                                   and 18.4 (grade)
Hold margin at SRAM inputs that this gives      20        26
ECO setup repair on the routes                  10        10       setup lost on stale estimates
                                                                   (21.5)
Setup that hold pads keep at SS                 30        8        fill link input registers
                                                                   (21.2)
Leakage recovery, setup kept at SS              none      25       port budgets of mode func
                                                                   (21.4)
Port gates' registers, within the mean          none      30       clock check, 41.7 at 0.833 ns
Metal-only stage, hold floor at touched ends    12        12       ECO margin less 1 ps
Metal-only stage, hold floor at SRAM inputs     19        25       the SRAM class's extra margin
==============================================  ========  =======  =============================

The SRAM class is the one that sign-off reads worse by most: its difference
lies in the clock wire of the longest feeds (15.5 ps of 18.4 on
``u_bank1.u_way3`` in the grade), where sign-off's extractor lumps the
coupling at the far end. Its cause is not removed. The grade's margin is
restated from the measurement, and the 1.05 GHz part's ECO margin of 15 ps
stays as released, below its measured 18.8 ps; its SRAM input with the least
hold kept +12.5 ps at sign-off (run signoff-8).

21.7 RTL
~~~~~~~~

The grade runs the RTL of the 1.05 GHz part, frozen at commit 98c2dbf
(section 19). No path of the grade's layout called for an RTL change, so the
hit latency stays at 8 cycles.
