.. ----------------------------------------------------------------------
.. protocol_models.rst : model checking of misses, fills and invalidation
.. ----------------------------------------------------------------------

===============
Protocol Models
===============

1 Models
========

The ordering of misses, merges, fetches, fills, replays, retries,
invalidations and completions is checked by two Murphi models in
``model/murphi``, run by ``make model`` outside continuous integration. Idle
fields of free entries and empty slots are undefined, so that equal states
are found equal. Each run has a limit of 300 seconds, and a run that reaches
it fails like a run that finds an error.

The sizes of the two models are given below.

==================  =============================  ============================
Size                Message model                  Pipeline model
==================  =============================  ============================
File                asr_messages.m                 asr_pipeline.m
Lanes               2                              2
Tracker entries     3                              2
Fill buffers        2                              2
Keys                1                              1
Ways                2                              2
Miss queue depth    2                              2
Fetch credits       2, fills return in any order   2
Epochs              2, with wrap                   2, with wrap
Commands            INV_KEY, INV_INDEX             INV_KEY, INV_INDEX, INV_ALL
==================  =============================  ============================

The message model exchanges the protocol's messages between lanes,
tracker, fill buffers, banks, fabric and command unit, and a message that a
state does not expect is an error. The pipeline model steps the tracker,
the fill buffers, one bank set, the miss queue, the reservation count and
the output slots cycle by cycle, with only the stalls and bypasses of the
design specification.

Both check ownership (a fetch id outstanding at most once, an entry owned
by one request), data (no result from a descriptor older than a completed
invalidation of its key, none from a cancelled buffer), order (completions
in command order, each after its drain) and deadlock. The pipeline model
also checks that no set holds two valid ways with one tag, that a miss
which read its set before an install is neither stranded nor fetched
twice, and that a stale fetch id is not reused before its fill returns.

2 Findings
==========

Each counterexample below changed the specification and is a case of the
testbench.

====  =====================================================  ==================================================
Case  Counterexample                                         Decision
====  =====================================================  ==================================================
F1    A cancelled fill buffer was freed while its install    A buffer whose install was taken is held until its
      marker was still in the miss queue, so a new fill      marker passes the merge port, cancelled or not.
      in that buffer could stop matching too early.
F2    An install marker found its miss queue full, since     An install counts against the miss-queue credit
      the bank took installs without a credit.               like a lookup, and has priority over a grant.
F3    An invalidation acting at the edge that wrote a fill   The broadcast also acts on what is written at its
      buffer left a live buffer of the old descriptor and    own edge; in the design no fill is written in the
      a stale id with no fill outstanding.                   act cycle, since installs and replays are held and
                                                             a new buffer is matched again a cycle later.
F4    An install already in IS at INV_ALL wrote the old      No install may be in IS or TC when the command
      word back after the clear.                             acts; the command unit holds installs first.
F5    Retries sat behind new requests that had waited in     Each bank's window candidate is the lane's oldest
      the lane's ingress during the invalidation, with no    retry, and new requests wait while retries are
      tracker entry free, and the block stopped.             pending; the design already did both.
====  =====================================================  ==================================================

Every check of the message model was seen to fail on a rule taken out
(live-buffer match, stale id freed at the act, merge onto a stale fetch,
buffer cancel, retry of ready entries, drain flags, reservation check, F1
and F2 reverted, retries first).

3 Runs
======

In the last run made for this document (``make model`` with three threads),
the message model explored 9,389,416 states in 229 seconds and found no
error. The pipeline model had explored 17.25 million states when it reached
the 300-second limit, so that run failed. It must be cut down further, and
its result is listed as open.

4 Left out
==========

Fill errors are not in the message model, since they multiply its states
by about four. Both models have one key, so INV_ALL acts as INV_KEY in the
message model, and collisions of two keys in one set are not modelled.
Context writes are modelled as INDEX invalidations, and the context table's
own contents are not.
