.. ----------------------------------------------------------------------
.. protocol_models.rst : model checking of misses, fills and invalidation
.. ----------------------------------------------------------------------

===============
Protocol Models
===============

--------
1 Design
--------

The rules of the replay tracker, the fill buffers, the bank installs, the
invalidation sequence, the output slots and the lane share of the tracker
(*seim_asr Specification*, sections 3.2 and 7 to 9) are checked by two Murphi
models in ``model/murphi``. The message model (``asr_messages.m``) takes
every step of the protocol as one atomic rule and explores every interleaving
of them. The pipeline model (``asr_pipeline.m``) has one rule per core_clk
cycle, holds every table that the rules read and write, and has only the
stalls and bypasses of the specification. Both are run by ``make model``,
outside continuous integration.

Both models follow descriptor data by age, the number of memory writes to a
key since a copy was read. Software writes the descriptor before it sends the
command, and a fill may carry memory as it was when its fetch left, the oldest
data the fabric can return. Each request takes a limit at CX, the age of the
version that was current then. A result built from a copy older than that
limit is an error, so a request that passes CX after an invalidation has
acted must see the new descriptor. This is stronger than the requirement,
which counts from the completion. At the act every result still in the block
is marked old, and a completion while an old result remains is an error.

Fields of a free entry, an empty buffer, a free slot or an invalid way are
undefined, so that equal states are found equal and a read of a stale field
stops the run.

A lane requests a bank only while two of its output slots are free, so one
stays for a replay, and for a new request only while fewer than half of the
tracker entries hold its requests. A request counts from its grant until its
result is written into a slot. A replay needs a free slot. When a ready entry
cannot replay for want of a slot and every fill buffer is in use, the entry
yields its buffer and stays parked. Once its lane shows a free slot, it is
fetched again under its own ID, and that fill serves the entry alone. Both
models check these rules against an output that stops being taken.

----------------
2 Message model
----------------

The message model exchanges the protocol's messages between the lanes, the
tracker, the fill buffers, one bank set, the fabric and the command unit. A
lookup reads the set and either fills a slot of the lane or queues its miss
in one step, and the miss gives its slot back. The slots of a lane are
counted, as results without and with the drain flag. A fill takes a buffer
and wakes its waiters in one step, and the key clear is done at the act.
Every receive rule checks the state it finds, and a message that state does
not expect stops the run with an error. The sizes are listed below.

=============================  ==============================================
Size                           Message model
=============================  ==============================================
Lanes, front end               2, one request between ingress and bank each
Output slots                   2 per lane
Tracker entries                3, at most 2 requests of a lane in flight
Fill buffers                   1
Fetch credits                  2, fills return in any order
Keys, ways                     1 key, 2 ways of one set
Miss queue                     2 records
Epochs                         2, the second advance wraps
Commands                       INV_KEY and INV_INDEX, one queued behind the
                               running one
=============================  ==============================================

With one key INV_ALL acts exactly as INV_KEY, so it is not sent. Software
sends a command once the one running has acted, so a key has at most one
memory write that no invalidation has covered. The act waits only for the
front, the misses in the queue and the retries, as first drafted, so markers
and installs may still be under way. The specification waits for more, so
every order it allows is explored here too.

A lane can hold more parked requests than free slots only when some other
result takes a slot. The last request of a lane before the inputs stop may
therefore be of a PASID without a context, and its fault is written from the
front into a slot, keeping one free for a replay as an issue does. With one
key, every ready entry of a lane waits on one buffer, so the model has a
single fill buffer, and a stalled lane can then hold every buffer. The
entries, the lanes and the keys are scalarsets.

-----------------
3 Pipeline model
-----------------

The pipeline model holds, per lane, the ingress register, a two-entry issue
window, two output slots with their drain flags, the count of requests in
flight and a replay path; the bank's TC, EC and XR registers, its valid ways,
tags and epochs and its miss queue; the tracker entries with their park and
fetch states, the reservation count, the fill buffers with their match,
install and marker state, the fill port register, the fetch and fill credits
and the command unit. In one cycle the parts below act on the registered
state and their results are written at the
edge, in the order listed, so that a later part can see what an earlier one
writes at the same edge.

==============  ===============================================================
Part            Work in one cycle
==============  ===============================================================
Output          a slot is taken if the event says so, and the slot of a miss is
                freed one cycle after XR
Merge port      one record from the miss queue: a marker retires its buffer, a
                miss parks by the three rules of *seim_asr Specification*,
                section 7.1
XR, EC          a clean hit fills its slot and returns its reservation or frees
                its retried entry; a miss or an ECC error releases its slot
                and joins the miss queue; a marker joins the miss queue
TC              a lookup compares the word read at IS with the valid flops; an
                install chooses its way and writes it; a key clear clears
                its ways
Fetch           the lowest queued fetch issues when a credit is held, and
                takes that lane's CX cycle
Fill port       a stale fill is dropped, an outstanding one takes a buffer and
                wakes its waiters, a merge of this edge included
Replay          one write and one selection per lane while the lane shows a free
                slot, which takes the first free slot
IS              key clear, else install, else one lane in round robin that
                shows two free slots and, for a new request, holds fewer than
                half of the entries; the grant takes the next free slot
Front end       ingress register to window through CX, then a retry or a new
                request into the ingress register
Command unit    stop, hold, act, clear, reopen and complete
==============  ===============================================================

The environment gives at most one event per cycle: a request arriving in a
lane, the output of one slot taken, a fill returned for any outstanding
fetch, a command, an ECC error on the hit in EC, or a cycle in which the
merge port serves another bank. The sizes are listed below.

=============================  ==============================================
Size                           Pipeline model
=============================  ==============================================
Lanes, window                  2, two entries each
Output slots                   2 per lane
Tracker entries                2, at most 1 request of a lane in flight
Fill buffers                   2
Fetch credits                  2, fills return in any order
Keys, ways                     1 key, 2 ways of one set in one bank
Miss queue                     2 records
Epochs                         2, the second advance wraps
Commands                       INV_KEY, INV_INDEX and INV_ALL, one at a time
=============================  ==============================================

With three tracker entries the state space passed 20 million states before the
time limit, so the pipeline model has two. The message model keeps three. With
two entries a lane has one request in flight at most, which was granted with
two free slots and so always finds a slot for its replay. The pipeline model
therefore leaves out the yield and the fetch again, and a replay and a grant
of one lane never meet in one cycle there.

----------
4 Checks
----------

The checks of both models are listed below. An invariant holds in every
state, an assertion at the step named.

=====================  ==========================================================
Property               Check
=====================  ==========================================================
Ownership              a fetch is issued only on an idle id, and an id is out in
                       the fabric or the fill port exactly while its fetch is
                       outstanding or stale; a new miss finds a free entry and a
                       reservation; a retried miss or hit finds its entry in
                       flight; reservations never exceed free entries; fetch and
                       fill credits are conserved
Slots                  every result and every reservation finds a free or
                       reserved slot; a lane's count of requests in flight
                       equals the requests of that lane found in the block, so
                       each request resolves once; the fill of a fetch again
                       finds its entry waiting on it (message model)
Lane share             no lane has more than half of the entries, rounded up,
                       in flight
Data                   no hit and no replay from a copy older than the request's
                       limit; no replay from a cancelled buffer or one of
                       another key
R2                     no current fetch of a key beside a live fill buffer of it;
                       one current fetch per key; no new primary for a key whose
                       valid way of the current epoch is in the set; no set with
                       two valid ways of one tag (a fetch again is matched by
                       no miss and is not counted)
R7                     a waiting entry always waits on a current fetch
Order and drain        a completion only when no drain flag is left and no retry
                       is in flight, with no old result in a slot, a replay path
                       or the bank pipeline; completions in command order
                       (message model)
Deadlock               see below
=====================  ==========================================================

Deadlock is checked by letting the environment stop sending at any state.
From then on outputs are taken and the fabric answers. In the message model
every step must then lower a measure of the work left, and a state with no
step that is not quiescent is an error, so every accepted request resolves and
every command completes. A result written or taken outweighs the other steps
in the measure, because a taken output lets yielded entries of its lane be
fetched again. In the pipeline model outputs are taken in every cycle and the
fabric answers one outstanding fetch per cycle, and a cycle that changes
nothing is an error. A livelock through several states is not caught there.
The checker's own liveness property was tried on an earlier message model: its
23.8 million states were explored in 375 seconds, and the liveness pass that
followed proved about ten thousand of them a second.

When the inputs stop, the environment may also stop taking the outputs of one
lane. Both models must then come to rest with every other lane's requests
resolved and taken, with no fetch, fill or queued record left and with no
fill buffer in use. Only the stalled lane may keep results, parked requests
without a buffer, retries and a request in its front. A drain waits for the
window of the stalled lane too, so the running command may keep every lane
stopped until that output resumes, with a request waiting in an ingress
register.

Each model also has cover points on the situations the rules are there for,
and a cover point never reached fails the run. They are listed below with the
count of the final runs (a dash where the point is not in that model).

=================================================  ==========  ==========
Situation                                          Message     Pipeline
=================================================  ==========  ==========
miss parked on a live fill (after its install)     402,104     48,256
merge woken in its fill cycle                      \-          10,576
retried primary queued behind its stale fetch      100,112     454,440
stale fill after the new fill of its key           \-          688,296
stale fill ahead of the new fetch of its key       311,492     121,216
marker of a cancelled buffer                       217,712     \-
fill written at the act edge                       \-          29,856
retry granted past a new request                   \-          48,840
ECC error turns a hit into a miss                  \-          145,236
drain waits for a replay                           105,888     163,020
old result queued at the snapshot                  66,176      31,680
epoch wrap clears the set                          14,608      9,600
entry of a stalled lane yields its buffer          46,336      \-
fetch again queued behind a stale fetch            30,964      \-
fill of a fetch again wakes its entry              9,120       \-
yielded entry sent to retry                        9,648       \-
fetch again made stale by the act                  3,200       \-
stalled lane at rest with a yielded entry          116         \-
stalled lane settled with a filled slot            \-          1,060
=================================================  ==========  ==========

With a single buffer a stale fill can only arrive after the new fill of its
key has left its buffer, so the message model does not reach that point.

Every check was seen to fail with the rule it guards taken out of a copy of
the model: the live-buffer match, the stale mark, the stale-queued hold, the
buffer cancel, the retry of ready entries, the drain flags, the reservation
check and the reservation held to XR, the IS stall after an install, the
retries-first rule and each of the decisions F1 to F5. The checks of the slot
rules failed as listed below, each on a copy with one change.

=====================================  ========  =========================================
Copy                                   Model     Failure
=====================================  ========  =========================================
no lane share                          both      share invariant, after 836 and 2,404
                                                 states
replay not counted off its lane        both      count invariant, after 479 and 20,948
                                                 states
replay without a free slot             message   no free slot for the result, after
                                                 10,361 states
no yield                               message   stalled lane at rest holding the only
                                                 buffer (deadlock), after 25,684 states
fetch again not made stale by the act  message   its fill finds the entry in retry, after
                                                 159,411 states
grant that ignores the free slots      pipeline  reservation finds no free slot, after
                                                 121,495 states
slot of a miss never released          pipeline  deadlock, after 26,553 states
grant waits for a lane without slots   pipeline  other lane starves behind the stalled
                                                 lane (deadlock), after 144,148 states
=====================================  ========  =========================================

Some rules could not be seen to matter. With two entries the pipeline model's
miss queue never fills, so the install credit (F2) rests on the message model.
The agreed act condition (bank pipeline and miss queues empty) also keeps any
marker of a cancelled buffer and any lookup out of the bank at the act, so F1
and the drain of the bank pipeline show only in the message model or with that
condition removed. In the pipeline model a lane never has two requests in
flight, so a replay without a shown free slot passed, and a copy that grants
with one free slot ran past 15 million states without an error. With one key a
miss never meets a fetch again without also meeting its live buffer or its
installed way, so merging onto that fetch or installing its fill passed in the
message model, and a copy that kept yielded entries parked through an act
failed only its cover point. A message model copy without the lane share and
its invariant ran past 7.9 million states without a deadlock, because two
lanes and three entries leave the other lane an entry.

-----------
5 Results
-----------

The final runs were made with ``make model`` on four threads, the C compiled
with ``-O2 -mcx16``, on a machine shared with other jobs. Their figures are
listed below. Neither run found an error.

==================  ============  ==============  ===========  ==========  ========
Model               States        Rules fired     Time (s)     State bits  Memory
==================  ============  ==============  ===========  ==========  ========
Message model       4,842,808     21,091,066      74           200         0.23 GB
Pipeline model      4,430,896     10,716,064      36           365         0.39 GB
==================  ============  ==============  ===========  ==========  ========

-----------
6 Findings
-----------

The runs found the five faults below in the draft rules. Each decision is
part of *seim_asr Specification* (F3 to F5 in the form the specification
gives, which the pipeline model checks) and each counterexample is a case of
*seim_asr Test Plan*.

====  ======================================================  ======================================================
No.   Counterexample                                          Decision
====  ======================================================  ======================================================
F1    An invalidation cancelled a buffer whose install        A buffer whose install a bank has taken is held until
      marker was still in the miss queue, and the buffer was  its marker has passed the merge port, cancelled or
      freed at once. A new fill could then take it, and the   not, and the marker of a cancelled buffer has no
      old marker would stop it matching before its own        effect.
      install was written, so a miss would fetch again.
F2    The bank took an install with no condition on the miss  An install is a miss-queue record for the credit and
      queue, and its marker found the queue full.             goes ahead of a grant in IS. A key clear goes first.
F3    The act came in the cycle in which a fill was           The broadcast acts on what its own edge writes: a
      registered. The fill wrote a live buffer and woke its   buffer written then is cancelled if it matches, the
      waiters while the broadcast, working on the values of   waiters woken then go to retry, the primary's fetch
      the cycle, retried them and marked the consumed fetch   state goes to none and a fetch issued then is stale.
      stale, leaving a stale id with no fill out and a live   The specification matches such a buffer one cycle
      buffer of the old epoch.                                later and starts no install in that cycle.
F4    An install took IS in the act cycle of INV_ALL and      No install may be in a bank at the act: installs are
      wrote the old word, valid, one cycle after the clear.   held from the hold step, and the act waits until the
      An epoch wrap has the same race.                        bank pipelines and miss queues are empty.
F5    Requests held in the ingress registers during the stop  A lane offers for each bank its oldest retry, else its
      entered the windows ahead of the retries. With every    oldest new request, and accepts no new request while
      entry in retry none could get a reservation, and the    it has retries.
      head of each window blocked the retries behind it.
====  ======================================================  ======================================================

For F4 a TC write enabled only while its buffer is not cancelled was checked
first and closed the race as well. For F5 offering the oldest entry that can
be granted was checked first and passed as well.

---------------------
7 Modelling choices
---------------------

Where the specification leaves a choice, the models take the one below. The
RTL must agree with each, or the models must change with it.

* In one edge the merge port comes before the fill wake-up, and the
  invalidation broadcast after the fill, fetch and merge updates.
* The fetch states are none, queued, outstanding, stale and stale-queued. A
  broadcast turns stale-queued into stale, and a stale fill wakes nobody.
* An entry that only holds a stale fetch keeps no key and ignores later
  broadcasts.
* A lookup takes the word at the IS edge and the valid flops in TC. An
  install write and an ECC clear of one way at one edge leave the installed
  word.
* The drain's front is the windows, the bank pipeline's lookups and the miss
  queue's misses. A request held in the ingress register is outside it and
  passes CX after the reopen. The act comes one cycle after the front is seen
  empty at the earliest, and the snapshot and the broadcast share its edge.
* A fetch again is matched by no miss at the merge port, neither by its ID
  nor by its buffer, and its fill wakes its own entry only.
* A yielded entry is fetched again in any step, or in any cycle, in which its
  lane shows a free slot.
* Once the inputs stop, the pipeline model takes every filled slot of every
  lane that is not stalled in each cycle.
* Lowest index first wherever the specification leaves the pick open (free
  entry, queued fetch, ready entry, retry, empty buffer, pending install).
* A stale fill holds a fill credit until it is dropped at the end of its
  port cycle, and a fetch credit returns when the fabric answers.

-------------
8 Left out
-------------

The message model leaves out fill errors and unmapped fills, which multiply
its states by about four, ECC errors, context faults but that of a lane's last
request, a retry that faults, a second key, a second fill buffer and INV_ALL.
The pipeline model leaves out fill errors, unmapped fills, context faults, the
yield and the fetch again, a second key and so the victim choice, a third
tracker entry, a second command in the queue, and the settling cycles of the
command unit's waits. Its CX and CK are one step from the ingress register
into the window, its ECC clear is at the end of XR rather than EC, and two
events never share a cycle. Both models leave out the payload, the words
themselves, resets and the clock-domain crossing, and model CTX_WRITE and
CTX_CLEAR as the INDEX invalidation they run.

-----------
9 Running
-----------

``make model`` calls ``make -C model/murphi``. The checker comes from the
Debian package ``rumur``. The generated C and the verifiers are written to
``build/model``, and each run's report is kept there as ``<model>.log``. A run
has a limit of 300 seconds, and a run that reaches it fails like a run that
finds an error.
