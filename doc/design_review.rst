.. ----------------------------------------------------------------------
.. design_review.rst : review findings and their fixes
.. ----------------------------------------------------------------------

======================
seim_asr Design Review
======================

----------
1 Findings
----------

The plan was reviewed against the requirements before design work. The
review worked concrete cases through it, recomputed its budgets and reported
findings R1 to R12, each with a failing case. Every fix is part of *seim_asr
Specification* and *seim_asr Interface*. Where the design as now specified
differs from the fix first adopted in the plan, the fix column says why. The
findings, their fixes and the test or run that covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one entry free and nothing in flight, four lanes passed the
       admission test in one cycle and missed on four new keys, so three
       misses had no entry. A hit that became a miss through a double-bit
       error was not counted at all.
     - serious
     - Every grant reserves an entry, and the allocator accepts no more new
       requests than there are unreserved entries. The reservation is now
       held until XR rather than returned at EC, because the SEC-DED result
       is known only at XR (second review, case 4).
     - test=pressure, test=ecc
   * - R2
     - A request that read its set after the fill was registered but before
       the install was visible either merged onto the finished primary and
       was never replayed, or fetched again and installed a second way with
       the same tag.
     - serious
     - A miss that matches a live fill buffer is parked ready on it. The
       buffer keeps matching until its install marker reaches the merge port,
       after which every lookup sees the installed way.
     - test=miss, with an assertion that no set holds two valid ways with
       one tag
   * - R3
     - The fill was installed with the epoch stored in memory, so after two
       invalidations of a PASID every access to the installed key missed and
       fetched again. The region-table base for the fetch was kept nowhere.
     - serious
     - The primary keeps the epoch read at CX, the fill path writes it into
       the word and re-encodes the check bits, and the fetch reads the base
       from a context copy when it issues.
     - test=invalidate (two PASID invalidations, miss, fill, then a hit)
   * - R4
     - With three lanes idle and one lane holding requests for all four
       banks, every bank granted that lane, and four results met one return
       path in one cycle. With four output slots a throwaway model gave only
       2.27 to 2.39 resolutions per cycle.
     - serious
     - Request-grant-accept allocation, one grant per lane per cycle,
       pointers that move only on acceptance, and eight output slots per
       lane.
     - *Throughput and latency*, section 3, test=workload, test=peak
   * - R5
     - The hit was decided before the SEC-DED check. A flipped epoch bit let
       a stale way hit after its invalidation had completed, and a flipped
       tag bit let a way of another granule hit.
     - serious
     - A result is resolved only from a clean word. The plan corrected a
       single-bit error, wrote it back and retried. The design now clears
       the way at the end of EC on any error and treats the request as a
       miss, because correct-and-retry never ends on a stuck bit (second
       review, case 4).
     - test=ecc
   * - R6
     - The drain snapshot was taken when nothing lay between CX and TC, so a
       hit in EC or XR with its output stalled entered the queue after the
       snapshot and left after the completion. Ready tracker entries escaped
       both the count and the retry.
     - serious
     - The sequence waits until nothing lies between CX and the output
       queues, nor in the windows, miss queues, merge port or replay paths.
       It then flags every filled slot and retries every matching parked
       entry, ready ones included.
     - test=invalidate, *Protocol Models*, test=random (seeds 1 and 2)
   * - R7
     - An entry owned an outstanding fetch when its key was invalidated.
       Freeing it let the old fill install a retired descriptor under a
       reused ID, and keeping it let the retried key merge onto a fetch whose
       fill would be discarded, which hung.
     - serious
     - A stale fetch ID stays reserved and outside merging until its fill
       returns. Merges go only to current fetches, and a retried primary's
       new fetch waits until the stale fill is back.
     - test=invalidate (stale and new fill in both orders), *Protocol
       Models*
   * - R8
     - A core reset alone reset one side of a crossing FIFO, so the command
       side delivered stale entries as completions, and a command reset alone
       re-executed old commands. Credits held by the fabric across a core
       reset overran the fill buffers.
     - serious
     - Each reset is synchronized into the other domain and flushes both
       sides of both FIFOs. ``cmd_ready`` and ``cpl_valid`` stay low until
       both domains are out of reset. A reading side opens only after a
       synchronizer has shown it the writing side held in the same reset and
       released, so a short reset cannot leave an old pointer on one side.
       Both credit links start empty and grant credits by pulses, the first
       after a start-up time counted from the release of the core reset
       (second review, case 6).
     - test=core_reset, test=cmd_reset, make cdc-reset-test
   * - R9
     - With synchronous resets, ``reqN_ready``, ``cmd_ready`` and
       ``fil_credit`` kept their values at the first edge after the reset
       was asserted.
     - minor
     - Every ready, valid and credit output is gated by the asynchronously
       asserted reset of its domain.
     - test=core_reset, test=cmd_reset, with assertions that no handshake
       completes in reset
   * - R10
     - All 267 signal pins of a way SRAM sit on M4 along one 84 um edge.
       Eight macros and four channels fill a 160 um arm, a 10 um halo does
       not fit, and each channel must carry about 396 nets on 420 vertical
       tracks.
     - serious
     - Rows of R0 and MY pairs facing routing channels, read data nearest
       the logic strip and routed over the macros on M5 to M7, 2 um halos,
       arm width fixed and the outline sized by its heights, completion pins
       at the mouth of the first channel.
     - floorplan global route with channel congestion, and placement of the
       trial outline (*seim_asr Specification*, section 13)
   * - R11
     - EC with syndrome, correction and checks in series came to about
       1,080 ps, and IS with the window pick and 370 um of wire in the same
       cycle to about 1,035 ps, against 952 ps.
     - minor
     - SEC-DED is off the hit path and there is no correction. The window's
       per-bank request bits are registered, which leaves IS at about
       800 ps.
     - placed timing at SS (*seim_asr Specification*, section 14.10), not
       yet met
   * - R12
     - Parking four misses a cycle needed four merge ports at about 580
       cells per entry, about 107,000 cells for the block, next to the
       sign-off machine's limit of about 110,000.
     - minor
     - Per-bank miss queues feed one allocation and merge port, and each
       bank's grant counts the room in its queue.
     - *Run synth-01: first synthesis, tracker depth*, which counted the
       cells per unit and set ``TRACKER_ENTRIES``

The review found the word widths, the 7-bit fetch ID, the 8-cycle hit
latency, the macro sizes, the pin counts, the TC and broadcast estimates, the
port budgets and the SLVT share sound. IR drop above M7 could not be judged
then, because the plan gave no bump pitch. The pitch is now stated in
*seim_asr Specification*, section 13.4.

---------------
2 Second review
---------------

A second review of the plan reported six cases. Each held for the plan, and
each is fixed in the specification as listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Held
     - Fix as now specified
     - Covered by
   * - 1
     - A fill that had returned but was not yet installed survived an
       invalidation of its key, so a retried request resolved from the old
       descriptor and the pending install then wrote it as valid. A PASID
       invalidation had the first half of this fault, since buffers match
       without the epoch.
     - yes
     - The broadcast reaches every fill buffer. A matching buffer is
       cancelled, stops matching, drops its pending install, and is freed
       once its waiters have left.
     - test=invalidate (INV_KEY and INV_PASID against a buffered fill),
       *Protocol Models*
   * - 2
     - With the tracker full, an invalidation of everything retried every
       parked entry while new requests refilled the windows. No entry was
       unreserved, so the windows waited for the tracker and the tracker
       waited for the ingress.
     - yes
     - Retries enter the ingress ahead of new requests and use their own
       entries as reservations, and a lane takes no new request while the
       tracker holds a retry of it. In the window a retry goes ahead of new
       requests for its bank. Replays run until the front has drained. The
       next invalidation starts only when every retry has resolved or parked
       again.
     - test=pressure, *Protocol Models*, test=random (seeds 1 and 2)
   * - 3
     - The context valid bits are in SRAM, and no reset cleared them. After
       a core reset a PASID configured earlier still resolved, and at power
       up each lane accepted PASIDs that were never configured.
     - yes
     - After every core reset, 256 cycles write all four context copies to
       zero, with ``reqN_ready`` low and no command executed.
     - test=core_reset, test=context
   * - 4
     - Correct-and-retry never ended on a stuck bit, so the request and the
       next invalidation waited forever. An uncorrectable hit returned its
       reservation at EC and could find no entry at XR.
     - yes
     - The block never resolves from a corrected word. Any error clears the
       way, and the request misses and resolves from a fresh fill. The
       reservation is held until XR.
     - test=ecc (stuck bit, double-bit error with the tracker full)
   * - 5
     - Two PASIDs shared one context index. After the epoch wrapped, the
       clear walk removed only the current PASID's ways, and a descriptor of
       the other PASID hit again once the epoch came back to its old value.
     - yes
     - An epoch wrap clears every valid bit of all four banks in the same
       step.
     - test=context
   * - 6
     - The block and the fabric leave ``core_rst_n`` through their own
       synchronizers. A credit pulse sent while the other side was still in
       reset was lost, and with enough lost no fill ever arrived.
     - yes
     - Each receiver waits a start-up time after the block's reset
       synchronizer releases the core reset before its first credit pulse,
       and both sides must be out of reset by then (*seim_asr Interface*,
       section 7.5).
     - test=core_reset

-----------------------------------
3 Review of the 1.2 GHz grade plan
-----------------------------------

The plan of the 1.2 GHz grade (*seim_asr Specification*, section 21) was
read against the flow before its runs. The five serious findings, R23 to
R27, are listed below with their fixes and the run or test that closes
each. The run names are those of *Run record: release 1.3*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Failing case
     - Fix
     - Closed by
   * - R23
     - A leakage recovery that returns cells to RVT where slack allows takes
       the compare trees' LVT XOR2 and XNOR2, whose RVT twins the flow bars,
       and moves the clock trees and SRAM clock targets after the last hold
       round.
     - Only data cells with an approved RVT twin that the flow does not bar
       are swapped. The clock network, the SRAM clock feeds, the hold cells,
       the spares, the ties and the registers stay out. The step runs after
       the ECO and before fill, and times both modes at FF after it.
     - ``make leakage-test`` (five named cells refused), the cell audit of
       the recovered netlist, the stage's report of hold at FF in both
       modes, sign-off of the grade
   * - R24
     - The reset paths to the gated outputs and the flow's ``test_mode``
       bound follow the period, and neither was budgeted.
     - Both classes are budgeted in section 21.3. ``test_mode`` and
       ``core_rst_n`` get fixed buffer trees at placement.
     - Sign-off's output setup from ``core_rst_n`` at SS, the path-delay
       group of the ECO's report at SS, ``make path-budget``
   * - R25
     - A copied design file keeps the 1.05 GHz period, so the testbench and
       the power check run at the wrong clock.
     - ``design_1200.json`` holds the grade's periods, and the constraints
       read them from the grade's design file. ``make design-check`` holds
       the rest of the file to ``design.json``.
     - ``make design-check`` and ``design-check-bad``, the grade's power and
       drop checks
   * - R26
     - The grade's models beside the released ones break the released
       rebuilt check, or overwrite the released models.
     - The grade's models stand in ``views/1200``, written by
       ``make views-update GRADE=1200``. The abstract and the notch pin
       order are shared.
     - The rebuilt check of each grade
   * - R27
     - The metal-only ECO stage reads the mode constraints by a fixed name,
       so a change on the grade's layout is timed at 0.952 ns.
     - The stage takes the grade from the build that it starts from and
       refuses a mismatch. The grade has change lists of its own.
     - The stage's tests on the grade (section 20)
