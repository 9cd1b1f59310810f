.. ----------------------------------------------------------------------
.. throughput.rst : throughput and hit latency of the pipeline
.. ----------------------------------------------------------------------

======================
Throughput and latency
======================

1 Model
=======

The throughput and latency figures of seim-asr are taken from a cycle model of
the pipeline (``model/asr_throughput.py``), which was written before the RTL.
It steps the four lanes, the request-grant-accept allocator, the four banks,
the tracker and both fabric links through one core_clk cycle at a time, with
the stage timing, reservations and stall rules of the specification. It
models occupancy and timing only. Resolved words are computed by the
functional model (``model/asr_model.py``), which this model does not use.

The figures are estimates of the architecture, not of the RTL. The
sustained-workload run of the testbench measures the RTL against the same
limits.

2 Assumptions
=============

2.1 Sizes
---------

Table 1 lists the sizes with which the figures were made. Each can be changed
on the command line (``--window-depth``, ``--output-slots`` and so on), and
``--stalled-lane`` names a lane whose output is never taken.

.. table:: Table 1. Sizes

   ==================  ==========  ==================================================
   Parameter           Value       Note
   ==================  ==========  ==================================================
   Lanes, banks        4, 4
   Issue window        4           Per lane, counting the requests in CX and CK
   Output slots        8           Per lane, held from the grant until the take, or
                                   until one cycle after XR for a miss
   Miss queue          8           Records per bank
   Tracker entries     24          ``TRACKER_ENTRIES`` of the block
   Fill buffers        4           One fill credit each
   Fetch credits       16          Granted by the fabric
   Fill latency        40 cycles   From the fetch transfer to the fill transfer
   Replay              3 cycles    From selection to the result in its slot
   ==================  ==========  ==================================================

2.2 Slots and lane share
------------------------

The lanes follow the slot rules of the specification. A lane requests banks
only while its registers show two free slots, and for a new request only
while fewer than half of the tracker entries (12 of 24) hold its requests,
counted from the grant until the result is written. A replay is selected
only while the lane shows a free slot, so a replay and a grant of one cycle
both find a slot. When a lane's next ready entry finds no free slot and all
four fill buffers are in use, the entry yields its buffer. It is fetched
again once its lane shows a free slot, and that fill is not installed.

2.3 Timing
----------

A hit follows the stages of the specification. It is accepted at edge 0, is
granted in IS (cycle 3), is offered on ``rspN_valid`` in cycle 7 and is taken
at edge 8. The model fixes the timing below where the specification leaves it
open.

.. table:: Table 2. Timing chosen by the model

   ==============  =============================================================
   Step            Timing
   ==============  =============================================================
   Ingress         ``reqN_ready`` is computed from registers. The request in RQ
                   moves into CX only when CX, CK and the window held fewer than
                   4 requests at the start of the cycle.
   Fetch           One fetch per cycle, when a credit is held. The fetch word is
                   transferred 2 cycles after the fetch is selected. The context
                   read holds the front end of the request's lane for one cycle.
   Fabric          Fills return in fetch order, one per cycle, each one only
                   with a fill credit. A fetch credit is returned with each fill.
   Fill            Waiters are ready in the cycle after the fill register. The
                   install enters IS 2 cycles after the fill register at the
                   earliest, and takes priority over requests in its bank.
   Install         The bank grants nothing in the install's IS and TC cycles.
                   Its marker enters the miss queue 4 cycles after IS.
   Fill credit     Returned to the fabric in the cycle after the buffer is freed.
   Fetch again     Queued in a cycle in which the lane shows a free slot, one
                   entry per lane and cycle.
   Merge port      One record (miss or install marker) per cycle, round robin
                   over the banks.
   Output          ``rspN_ready`` is held at 1 unless stated. Each lane sends
                   first the result that reached its slot first.
   Start           The 256 cycles of context initialization and the credit
                   pulses from cycle 16 fall inside a 2,000-cycle warm-up.
   ==============  =============================================================

2.4 Workloads
-------------

Three workloads are run. Every figure counts the outputs taken in the measured
cycles, summed over the four lanes, and divides by the number of those cycles.

Sustained
   Every lane offers a request in each cycle that it is ready. The bank is
   drawn uniformly, and a request hits with probability 0.95. Every miss has a
   key of its own, so no miss merges and each one costs a fetch, a fill buffer,
   an install and a replay. Measured over 60,000 cycles.

Peak
   Request n of lane l goes to bank (l + n) mod 4 and hits, so the lanes never
   meet at a bank. Measured over 60,000 cycles.

Latency
   Every 16 cycles each lane offers one request as in the peak workload. The
   figure is the largest latency seen over 4,000 cycles, from the edge that
   accepts the request to the edge that takes its output.

3 Results
=========

The figures in table 3 were printed by the run below. Every setting not
named is at its default.

.. code-block:: sh

   python3 model/asr_throughput.py --seed 1

.. table:: Table 3. Figures of the model

   ==============================  =======  ==========================
   Figure                          Model    Limit
   ==============================  =======  ==========================
   ``resolutions_per_cycle``       2.481    At least 2.4, 95% hits
   ``peak_resolutions_per_cycle``  4.000    At least 4.0
   ``hit_latency_cycles``          8        At most 9
   ==============================  =======  ==========================

The same run gave a mean hit latency of 11.0 cycles and a mean miss latency of
58.8 cycles under the sustained workload. All 24 tracker entries were reserved
or held at times, at most 12 of them by one lane, and all four fill buffers
were in use at times, but no entry had to yield its buffer. With 96 entries
the figure is 2.482, so the depth of 24 costs 0.001. Seeds 2 to 5 gave 2.469
to 2.486 resolutions per cycle.

The sustained figure is 3% above its limit. Bank conflicts cost more than the
misses do, because the lanes meet at random banks with few requests to choose
from in their windows. The sustained workload with every request hitting
gives 2.645.

At 2.48 resolutions per cycle and 5% misses, 0.124 fetches are issued per
cycle and each holds its credit for about 43 cycles, so about 5 of the 16
fetch credits are in use on average. The fabric must grant at least the miss
rate times its round trip in credits. With 8 credits and an 80-cycle fill
latency the sustained figure fell to 1.941, with the tracker full.

With the output of lane 0 never taken (``--stalled-lane 0``), the other three
lanes resolve 2.135 per cycle under the sustained workload and 3.000 in the
peak workload, so a stalled output stops only its own lane.

3.1 Largest tracker
-------------------

The largest accepted depth, 112 entries, was run with a fill latency of 224
cycles, as listed in table 4. The rate meets its limit once the fabric grants
enough fetch credits. Each fetch then holds its credit for about 227 cycles,
so 0.124 fetches per cycle need 28 credits, and 16 credits cap the misses at
about 0.07 per cycle.

.. table:: Table 4. Sustained figures with a 224-cycle fill latency

   ===============  =============  =========  ====================
   Tracker entries  Fetch credits  Sustained  Entries in use, peak
   ===============  =============  =========  ====================
   112              16             1.432      112
   112              28             2.478      112
   112              32             2.483      63
   24               32             1.547      24
   ===============  =============  =========  ====================

The run at 112 entries and 32 credits gave a mean miss latency of 251 cycles,
at most 24 entries of one lane, and 2.474 to 2.490 with seeds 2 to 5. With
outputs taken in 70% of the cycles it gave 2.433, and with lane 0 stalled the
other three lanes gave 2.137. At 24 entries the tracker fills and holds the
rate to 1.547.

4 Sensitivity
=============

Table 5 gives the figures when one setting differs from tables 1 and 2. Each
row is the run of section 3 with the option named. The last column adds
``--output-ready 0.7``, under which an offered output is taken in 70% of the
cycles.

.. table:: Table 5. Sensitivity to output slots and window depth

   ============================  ==========================  =========  ======  ===============
   Change                        Option                      Sustained  Peak    Outputs at 70%
   ============================  ==========================  =========  ======  ===============
   None                                                      2.481      4.000   2.434
   4 output slots                ``--output-slots 4``        2.112      2.400   1.890
   6 output slots                ``--output-slots 6``        2.481      4.000   2.352
   3-entry window                ``--window-depth 3``        2.248      3.000   2.240
   5-entry window                ``--window-depth 5``        2.606      4.000   2.513
   Same-cycle ready              ``--ready-sees-issue 1``    2.585      4.000   2.500
   ============================  ==========================  =========  ======  ===============

A slot is held for at least five cycles, from the grant in cycle 3 to the take
at edge 8, and a lane keeps one slot free for a replay, so four slots cap a
lane at 0.6 resolutions per cycle and the peak at 2.4. Six slots meet both
limits while every output is taken at once, but give 2.35 when outputs are
taken in 70% of cycles. Eight slots give 2.43 there.

The window counts the requests in CX and CK, and the ingress sees it from
registers, so each entry can take a new request only every four cycles. Three
entries cap a lane at 0.75 per cycle and the peak at 3.0. Four entries is the
smallest window that meets both limits, and a fifth adds 0.13 to the sustained
figure.

The last row lets ``reqN_ready`` see the grant of its own lane in the same
cycle, which frees the window entry one cycle earlier. It gains 0.10 per cycle
but puts the allocator on the path to a port, and is not assumed.

5 Not modeled
=============

The model leaves out miss merging, ECC errors, context faults, fill errors,
invalidations, retries and stale fills, none of which occur in the workloads.
Every stage takes the one cycle that the specification gives it, and no
placed timing or SRAM timing enters the figures.
