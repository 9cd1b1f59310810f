.. ----------------------------------------------------------------------
.. interface.rst : seim_asr ports, words and transfer outcomes
.. ----------------------------------------------------------------------

==================
seim_asr Interface
==================

-----------
1 Transfers
-----------

The block takes requests on four lanes and returns one resolved word for each
request on the output of the same lane. Descriptors that miss are fetched from
the memory fabric over a fetch link and return on a fill link, both credit
links. Commands arrive in order on a command channel in the ``cmd_clk``
domain, and each returns one completion, in command order.

The request lanes, resolved outputs, command channel and completions use
valid and ready. A transfer happens at a rising edge at which valid and ready
are both 1. Valid never depends on ready, and once asserted, valid holds with
its data until the transfer. The block keeps this rule on its outputs and
expects it on its inputs.

The fetch and fill links have no ready. A transfer happens at every rising
edge at which the valid is 1, and the sender must hold a credit for it. Each
cycle in which a credit input or output is 1 grants one credit.

The block has no software-visible registers besides the context table, which
only commands write and which cannot be read from outside.

-------
2 Ports
-------

The ports are listed below. N is 0 to 3. Each interface has one budget for
its inputs and outputs alike, given as the delay outside the block against
the clock of the port.

=====================  ===  =====  ========  =========  =========================================
Port                   Dir  Width  Clock     Budget     Edge of the outline
=====================  ===  =====  ========  =========  =========================================
reqN_valid             in   1      core_clk  380 ps     west
reqN_data              in   96     core_clk  380 ps     west
reqN_ready             out  1      core_clk  380 ps     west
rspN_valid             out  1      core_clk  430 ps     south
rspN_data              out  104    core_clk  430 ps     south
rspN_ready             in   1      core_clk  430 ps     south
fet_valid              out  1      core_clk  520 ps     south, middle
fet_data               out  64     core_clk  520 ps     south, middle
fet_credit             in   1      core_clk  520 ps     south, middle
fil_valid              in   1      core_clk  520 ps     south, middle
fil_data               in   136    core_clk  520 ps     south, middle
fil_credit             out  1      core_clk  520 ps     south, middle
cmd_valid              in   1      cmd_clk   440 ps     notch, west-facing inner edge
cmd_data               in   64     cmd_clk   440 ps     notch, west-facing inner edge
cmd_ready              out  1      cmd_clk   440 ps     notch, west-facing inner edge
cpl_valid              out  1      cmd_clk   440 ps     notch, south-facing inner edge
cpl_data               out  32     cmd_clk   440 ps     notch, south-facing inner edge
cpl_ready              in   1      cmd_clk   440 ps     notch, south-facing inner edge
core_clk               in   1      own       none       west
core_rst_n             in   1      none      none       west
cmd_clk                in   1      own       none       notch inner corner
cmd_rst_n              in   1      none      none       notch inner corner
scan_en                in   1      none      2.5 ns     west, south of the lanes
test_mode              in   1      none      2.5 ns     west, south of the lanes
scan_in                in   17     both      2.5 ns     west, south of the lanes
scan_out               out  17     both      2.5 ns     west, south of the lanes
=====================  ===  =====  ========  =========  =========================================

The resets are low-active and asynchronous. ``scan_en`` and ``test_mode`` must
be 0 in functional operation, and their budget applies in shift only. Bits
[15:0] of ``scan_in`` and ``scan_out`` are the ``core_clk`` chains and bit
16 is the ``cmd_clk`` chain. ``scan_out`` is 0 until the chains are stitched
in layout.

-------
3 Words
-------

3.1 Request word
~~~~~~~~~~~~~~~~

The request word ``reqN_data`` has the layout below.

========  ==========  ====================================================
Bits      Field       Meaning
========  ==========  ====================================================
[19:0]    pasid       PASID
[76:20]   va[56:0]    virtual address
[88:77]   rtag[11:0]  requester tag, returned with the result
[89]      attr[0]     read requested
[90]      attr[1]     write requested
[91]      attr[2]     execute requested
[95:92]   attr[6:3]   passed through unchanged
========  ==========  ====================================================

The granule is G = va[56:21] (36 bits), the page is va[20:12] (9 bits) and the
offset is va[20:0]. The key of a request is the pair (pasid, G).

3.2 Bank, set and tag
~~~~~~~~~~~~~~~~~~~~~

The key selects one bank and one set as follows.

.. code-block:: text

   h[9:0]   = pasid[9:0] ^ pasid[19:10] ^ G[19:10] ^ G[29:20] ^ {4'b0, G[35:30]}
   idx[9:0] = G[9:0] ^ h[9:0]
   bank     = idx[1:0]
   set      = idx[9:2]
   tag[45:0] = {G[35:10], pasid[19:0]}

Because h depends only on tag bits, G[9:0] = idx ^ h can be recovered from
bank, set and tag.

3.3 Way word
~~~~~~~~~~~~

The way word (128 bits) is held in the descriptor SRAMs and carried by a fill.
Its layout is given below.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[19:0]      tag pasid    PASID
[45:20]     tag granule  G[35:10]
[53:46]     epoch        context epoch of the install
[55:54]     home         0 host, 1 device-local, 2 peer, 3 reserved
[67:56]     target       target ID
[98:68]     base         PA[51:21], physical base of the 2 MB granule
[107:99]    lower        first valid 4 KB page
[116:108]   upper        last valid 4 KB page
[117]       perm[0]      read allowed
[118]       perm[1]      write allowed
[119]       perm[2]      execute allowed
[127:120]   ecc          SEC-DED check bits c[7:0]
==========  ===========  ==================================================

A word with home 3 resolves as a descriptor fault. It is installed like any
other word and stays a valid cached answer until it is invalidated.

3.4 SEC-DED code
~~~~~~~~~~~~~~~~

The code is a (128,120) extended Hamming code over data bits d[119:0] =
word[119:0]. Data bit j is placed at Hamming position p(j), the (j+1)-th
integer from 1 to 127 that is not a power of two, so d[0] is at 3, d[1] at 5,
d[2] at 6, d[3] at 7 and d[4] at 9. Check bit c[i], for i from 0 to 6, is the
XOR of every d[j] whose p(j) has bit i set. c[7] is the XOR of d[119:0] and
c[6:0]. Check bit c[i] is stored at word bit 120 + i.

The syndrome s[6:0] is the recomputed c[6:0] XOR the stored c[6:0], and the
overall parity is the XOR of all 128 stored bits. A word is clean when s = 0
and the overall parity is 0. Any other value is an error, and the block never
resolves a request from a word with an error. It does not correct either
(*seim_asr Specification*, section 5).

3.5 Resolved word
~~~~~~~~~~~~~~~~~

The resolved word ``rspN_data`` has the layout below.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
[11:0]      rtag        requester tag of the request
[14:12]     status      section 4.1
[16:15]     home        home of the descriptor
[28:17]     target      target ID
[31:29]     perm        permissions of the descriptor
[83:32]     pa[51:0]    {base, va[20:0]}
[90:84]     attr        attributes as requested
[103:91]    reserved    0
==========  ==========  ===================================================

rtag and attr are always given. When the status is not 0, home, target, perm
and pa are 0.

3.6 Context entry
~~~~~~~~~~~~~~~~~

The context table has 256 entries of 64 bits, one at each index pasid[7:0],
in the layout below.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
[0]         valid       entry in use
[12:1]      ctag        pasid[19:8] of the PASID that owns the entry
[20:13]     epoch       current epoch of the index
[60:21]     table       region-table base, PA[51:12]
[63:61]     zero        0
==========  ==========  ===================================================

3.7 Fetch word
~~~~~~~~~~~~~~

The fetch word ``fet_data`` has the layout below.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
[6:0]       id          fetch ID, 0 to TRACKER_ENTRIES - 1
[54:7]      address     PA[51:4] of the 16-byte descriptor
[63:55]     zero        0
==========  ==========  ===================================================

The descriptor address is PA = {table, 12'b0} + {G, 4'b0}, modulo 2^52, with
the table base that the context holds when the fetch issues.

3.8 Fill word
~~~~~~~~~~~~~

The fill word ``fil_data`` has the layout below.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
[127:0]     word        way word as stored in memory
[134:128]   id          fetch ID of the fetch that it answers
[135]       error       the fabric could not read the descriptor
==========  ==========  ===================================================

The block ignores the epoch and ecc fields of the word. It writes the epoch
of the request that caused the fetch and encodes the check bits itself.

3.9 Command word
~~~~~~~~~~~~~~~~

The command word ``cmd_data`` has the opcode in bits [3:0]. The fields of each
opcode are given below.

======  ==========  =======================================================
Opcode  Command     Fields
======  ==========  =======================================================
1       CTX_WRITE   [23:4] pasid, [63:24] table
2       CTX_CLEAR   [23:4] pasid
3       INV_KEY     [23:4] pasid, [59:24] G[35:0]
4       INV_PASID   [23:4] pasid
5       INV_ALL     none
others  unknown     none
======  ==========  =======================================================

Bits that an opcode does not use are ignored.

3.10 Completion word
~~~~~~~~~~~~~~~~~~~~

The completion word ``cpl_data`` has the layout below.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
[23:0]      seq         number of the command, counted from 0 after the
                        later of the two resets, modulo 2^24
[27:24]     opcode      opcode as received
[31:28]     status      0 done, 1 unknown opcode
==========  ==========  ===================================================

----------------------------
4 Requests and their results
----------------------------

4.1 Resolution
~~~~~~~~~~~~~~

Every accepted request returns exactly one resolved word on the output of its
own lane, unless a core reset intervenes. The result is decided by the first
of the rules below that applies.

1. The context entry at pasid[7:0] is invalid or its ctag differs from
   pasid[19:8]. The status is context fault.
2. A valid, clean way of bank(K) at set(K) has the request's tag and the
   epoch of the context entry. The request hits, and rule 4 applies to that
   way's word.
3. Otherwise the descriptor is fetched, or a fetch already under way for the
   key is shared. A fill with its error bit set gives fill error. A fill whose
   tag differs from the key's gives unmapped. Neither is installed. Any other
   fill is installed and rule 4 applies to its word. A parked request may
   instead resolve from a later fetch of its key, made after it gave up its
   fill buffer (section 6).
4. The descriptor is checked in this order. Home 3 gives descriptor fault. A
   page below lower or above upper gives bounds fault. A requested attr[2:0]
   bit that perm does not allow gives permission fault. Otherwise the status
   is ok.

The status codes are listed below.

======  =====================  ================================================
Status  Name                   Cause
======  =====================  ================================================
0       ok                     resolved, with home, target, perm and pa
1       context fault          rule 1
2       bounds fault           page outside lower to upper
3       permission fault       requested access not in perm
4       fill error             error bit of the fill
5       unmapped               fill tag differs from the key
6       descriptor fault       home 3
======  =====================  ================================================

A word found with a SEC-DED error is treated as absent. Its way is cleared,
and the request resolves from a fresh fill.

4.2 Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit is offered on ``rspN_valid`` after the seventh edge following the
edge that accepted it at the earliest, and is taken at the eighth when it
meets no conflict. The limit is 9. Counted from the edge that accepted it, a
hit meets no conflict when all of the following hold.

1. Its lane's output is ready at each of the eight edges, and no other
   result of the lane waits for the output in the cycle after the hit's
   result is written into its slot.
2. No earlier request of its lane waits in the lane's window, and the
   lane's output slots let it issue (*seim_asr Specification*, section 3.2).
3. In the cycle after that edge, no fetch for a miss of its lane reads the
   lane's context entry.
4. In the second cycle after that edge, no other lane requests its bank,
   and no install, key clear or full miss queue holds the bank.
5. At that edge, no command is outstanding, accepted and not yet completed.
6. At that edge, the requests in flight on all lanes, other than those
   accepted at that edge, together with the fetches made stale by an
   invalidation whose fills are outstanding or were taken at the third edge
   before it or later, number at most ``TRACKER_ENTRIES`` - 4.
7. At that edge, fewer than ``TRACKER_ENTRIES`` / 2, rounded down, other
   requests of its lane are in flight.

Here a request is in flight from its acceptance up to and including the
edge that takes its result. Conditions 5 to 7 can be seen at the ports.
Otherwise a new request, a hit included, may wait in its window. While every
tracker entry is reserved, or its lane has half of them, it waits until an
entry is freed or a result of its lane is written. Each lane accepts at most
one request per cycle, so the peak is four results per cycle when the four
lanes' hits go to four different banks.

Results of a miss leave when its fill has returned, with no bound set by the
block. A parked request whose lane has no other request in flight, and whose
output is ready, is offered on ``rspN_valid`` after the seventh edge following
the edge that takes its fill, and is taken at the eighth.

4.3 Transfers
~~~~~~~~~~~~~

The outcome of every transfer is given below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Transfer
     - Outcome
   * - request accepted
     - One resolved word on the same lane, as in section 4.1. A lane accepts
       while it has room, no invalidation has stopped it, context
       initialization is done, and no retry of that lane is left after an
       invalidation (section 5.2).
   * - resolved word taken
     - Its output slot is free for another result.
   * - fetch sent
     - Uses one fetch credit. The fabric must return exactly one fill with
       the same ID. Fills may return in any order.
   * - fet_credit
     - Grants the block one fetch. The fabric must never have more than 255
       credits granted and not yet used.
   * - fill taken
     - Uses one fill credit. The fill wakes every request waiting on its ID
       in the next cycle, and is installed when its status is ok, unless it
       was fetched again for a request that gave up its buffer. A fill
       whose fetch was made stale by an invalidation is discarded, resolves
       nothing and returns its credit.
   * - fil_credit
     - Grants the fabric one fill. The block has four fill buffers and grants
       one credit for each free buffer, from start-up as in section 7.5.
   * - command accepted
     - Executed in command order, one at a time, with one completion.
   * - completion taken
     - None beyond the transfer.

The fabric must not send a fill without a credit, nor with an ID that has no
fetch outstanding. The block does not check either.

----------
5 Commands
----------

5.1 Outcome of each command
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each command and its outcome are given below. An epoch advance adds 1 modulo
256 to the epoch of the entry at pasid[7:0], whatever PASID the entry holds.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Command
     - Effect
     - Requests affected
   * - CTX_WRITE
     - Entry at pasid[7:0] becomes valid with ctag pasid[19:8] and the new
       table. The epoch advances.
     - every request whose pasid[7:0] is equal
   * - CTX_CLEAR
     - Entry at pasid[7:0] becomes invalid. The epoch advances.
     - every request whose pasid[7:0] is equal
   * - INV_KEY
     - Every valid way holding key (pasid, G) is cleared, whatever its epoch.
     - every request of that key
   * - INV_PASID
     - The epoch advances, so every descriptor cached under the old epoch
       of that index stops hitting.
     - every request whose pasid[7:0] is equal
   * - INV_ALL
     - Every valid bit of the descriptor cache is cleared.
     - every request
   * - unknown
     - Nothing. The completion has status 1.
     - none

When an epoch advance wraps from 255 to 0, every valid bit of the descriptor
cache is cleared as well. Every command but an unknown one is an invalidation.

5.2 Invalidation guarantee
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each invalidation takes effect at one point between its acceptance and its
completion. A request accepted before ``cpl_valid`` rises for the command may
resolve with the old or the new state, so that order is free. A request
accepted after ``cpl_valid`` rises resolves with the new state. Every result
computed from the old state, of an affected request or not, has been taken at
its output before ``cpl_valid`` rises for the command. Parked requests that
the command affects are resent with a fresh context read and may fetch again.

Every lane's ``reqN_ready`` is low from the cycle in which the block starts an
invalidation until one cycle after it acts, or after its key clear for
INV_KEY. The lanes accept no requests while the invalidation drains, so
``reqN_ready`` can stay low for as long as the outputs are stalled. After
that, a lane's ``reqN_ready`` stays low until every request of that lane
that the command retried has entered the lane again. An unknown opcode does
not stop the lanes.

--------------------
6 Requests that meet
--------------------

The outcome where requests meet on one key, bank, set, tracker entry, fill
buffer or output is given below. Where the table says the order is free, a
testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - two lanes, same key, same cycle
     - Both resolve from the same descriptor. A bank takes one of them per
       cycle, and which goes first is free. When both miss, the key is
       fetched once and both resolve from that fill.
   * - two requests of one lane, same key
     - As for two lanes. Their results may leave in either order.
   * - a miss and the fill of its key in one cycle
     - The miss resolves from that fill and causes no second fetch. A miss
       that arrives later, until every later lookup sees the installed way,
       also resolves from the fill. A set never holds two valid ways with
       one tag.
   * - a hit and an install in one set
     - The bank takes no request in the two cycles in which the install reads
       and writes the set. A request that read the set before resolves from
       what it read, even when the install then replaces its way. A request
       that reads after sees the installed word.
   * - requests and an install in one bank
     - An install offered to a bank goes ahead of any new request there, and
       the bank takes it only while its miss queue has room for the install's
       marker. An install is never starved, and a miss queue never holds more
       than 8 records.
   * - a request and an invalidation of its key
     - Section 5.2. The order is free until the completion, and every old
       result leaves first.
   * - two invalidations
     - They run one at a time in command order. The second takes effect after
       the first has completed internally. Completions leave in command
       order, each after its own drain.
   * - a fill and an invalidation of its key
     - The fill's descriptor is never installed or used once the invalidation
       has taken effect. A fill still outstanding is discarded on return. A
       fill already returned but not installed is cancelled, and so is one
       taken into a buffer in the cycle in which the invalidation acts. An
       installed one is cleared or stops hitting. Requests that waited for it
       are resent and fetch again. A stale fill and the new fill of the same
       key may return in either order.
   * - results of one lane
     - They may leave in any order, and the requester tag identifies them.
       The block does not check that tags in flight differ.
   * - requests to one bank from four lanes
     - The bank takes one lane per cycle in round-robin order, and the
       others wait in their windows. None is lost or starved, and the order
       between lanes is free.
   * - one lane with requests for several banks
     - The lane issues to one bank per cycle. Its results may leave in any
       order.
   * - a tracker entry
     - A new miss takes an entry reserved at its issue, so it never finds the
       tracker full. A resent request keeps its own entry. An entry whose
       fetch went stale is not reused until its stale fill has returned. One
       lane holds at most half the entries, counting its requests from issue
       to result.
   * - a fill buffer
     - At most one buffer serves a key's new misses at a time. A fill fetched
       again for a request that gave up its buffer serves only that request.
       A buffer's credit returns only after its install, if it has one, is
       visible and its waiters have resolved or given it up. Once
       a bank has taken its install, the buffer is not reused until the
       install's marker has passed the merge port, even when an invalidation
       has cancelled the buffer.
   * - an output slot
     - Each result has a slot reserved before it is computed. An output held
       by ``rspN_ready`` low stops only the issue of its own lane, never a
       bank or another lane. Its lane's parked requests keep up to half the
       tracker entries meanwhile, so the other lanes' misses then share the
       other half, and it delays an invalidation until its old results are
       taken (section 5.2).
   * - a parked request whose lane has no free slot
     - When its fill has returned and its lane has no free output slot while
       every fill buffer is in use, it gives up its buffer. A stalled or slow
       output causes this, and so can, for a cycle, a lane whose new requests
       and replays hold all eight slots while its output has nothing to
       offer. Its key is fetched again under its own ID once the lane has a
       free slot, which a taken result or a miss leaving its slot makes, and
       again each time it gives up its buffer. No other miss shares that
       fetch, and its fill is not installed.
   * - a word with an error and a later access
     - The way is cleared and the request resolves from a fresh fill. A
       request right behind it in the same set can read the same word and
       misses too, and both resolve from one fetch. A stuck bit costs one
       fetch per access and never stops a request.

--------
7 Resets
--------

7.1 Ports in reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. Every
ready, valid and credit output goes low as soon as the reset of its domain is
asserted, without waiting for a clock edge. The state of each port is given
below.

=============  ==================================  ===============================================
Port           While in reset                      After release
=============  ==================================  ===============================================
reqN_ready     0 during core reset                 0 until context initialization is done
rspN_valid     0 during core reset                 1 when a result is queued
rspN_ready     ignored during core reset           as in section 1
fet_valid      0 during core reset                 1 when a fetch is queued and a credit is held
fet_credit     ignored during core reset           section 7.5
fil_valid      ignored during core reset           may be 1 only with a fill credit held
fil_credit     0 during core reset                 section 7.5
cmd_ready      0 while either reset is asserted    0 until both domains are out of reset
cmd_valid      ignored while cmd_ready is 0        as in section 1
cpl_valid      0 while either reset is asserted    0 until both domains are out of reset
cpl_ready      ignored while cpl_valid is 0        as in section 1
=============  ==================================  ===============================================

7.2 Core reset alone
~~~~~~~~~~~~~~~~~~~~

The outcome of ``core_rst_n`` asserted alone, at any time, is given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - State
     - Outcome
   * - requests accepted and not yet taken at the output
     - Lost, with no result.
   * - descriptor cache, tracker, fill buffers, queues, credit counters
     - Cleared at once. Every way is invalid and every credit is gone.
   * - context table
     - Zeroed by the initialization after release (section 7.4).
   * - commands accepted whose completion has not been taken
     - Lost, with no completion. Both FIFOs are flushed on both sides.
   * - command channel and completions
     - ``cmd_ready`` and ``cpl_valid`` are 0 until both domains are out of
       reset.
   * - completion numbering
     - seq restarts at 0.
   * - fetch and fill links
     - Both start empty (section 7.5). Fills for fetches sent before the
       reset must not be delivered, so the fabric's side of both links
       resets with ``core_rst_n``.

7.3 Command reset alone
~~~~~~~~~~~~~~~~~~~~~~~

The outcome of ``cmd_rst_n`` asserted alone, at any time, is given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - State
     - Outcome
   * - command being executed
     - Finishes, and its effect on the cache and the context takes place.
       Its completion is dropped.
   * - commands accepted and not yet executed
     - Flushed with the command FIFO. They are not executed and get no
       completion.
   * - completions not yet taken
     - Dropped.
   * - command channel and completions
     - ``cmd_ready`` and ``cpl_valid`` are 0 until both domains are out of
       reset.
   * - completion numbering
     - seq restarts at 0.
   * - requests, parked requests, fetches, fills, cache, context
     - Not affected.

7.4 Context initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~

After every release of the core reset, the block writes all 256 entries of
all four context copies to zero (invalid, epoch 0). This takes 256 cycles,
during which no command is executed, and commands accepted meanwhile wait in
the command FIFO. ``reqN_ready`` rises after the 256th rising edge after the
release. After initialization every request resolves as a context fault
until a CTX_WRITE for its index has taken effect (section 5.2).

7.5 Credit-link start-up
~~~~~~~~~~~~~~~~~~~~~~~~

Both credit links start empty after ``core_rst_n``, and the receiver of each
link grants its credits by pulses. Start-up is counted from the release, the
``core_clk`` edge at which the block's reset synchronizer releases the core
reset, which is the second rising edge after ``core_rst_n`` is deasserted.
The rules below apply to both links.

* The block sends its first ``fil_credit`` pulse at least 16 ``core_clk``
  cycles after the release, then one pulse a cycle until it has granted one
  credit for each of its four fill buffers. Later it sends one pulse each
  time a buffer is freed.
* The fabric must not send its first ``fet_credit`` pulse earlier than 16
  ``core_clk`` cycles after the release.
* The fabric's side of both links must be out of reset by then, so that no
  pulse is lost between two sides that leave reset in different cycles.

A credit pulse is counted at the rising edge that samples it, so the block's
first ``fil_credit``, and the fabric's first ``fet_credit``, is sampled at the
16th rising edge after the release at the earliest.

-----------
8 Test mode
-----------

``test_mode`` at 1 bypasses the reset synchronizers, so the reset ports drive
the resets directly, and holds every clock gate open. ``scan_en`` at 1 shifts
the chains at up to 100 MHz in both domains, with ``test_mode`` also at 1.
Both must be 0 for functional operation. The chain lengths are given in
*seim_asr Specification*, section 12. Note that every chain inverts at each
flop, so a pattern shifted through a chain of odd length leaves inverted.
