.. ----------------------------------------------------------------------
.. test_plan.rst : seim_asr testbench runs and what they check
.. ----------------------------------------------------------------------

====================
seim_asr Test Plan
====================

-----------
1 Testbench
-----------

The testbench ``asr_tb`` drives the whole ``seim_asr`` block, instanced once
as ``dut``, at its ports only. It was written from *seim_asr Interface* and
*seim_asr Specification* and keeps its own reference of the hash, the SEC-DED
code and the result rules, so a fault in the design's shared package shows
up as a mismatch rather than passing unseen. It overrides no parameter, uses
no DPI and writes no file. Every run prints ``BENCH PASS`` as its last line
when no check has failed, and ``BENCH FAIL`` with the cycle and the request
otherwise.

Sign-off allows twelve runs, so ``+test`` can name several tests separated by
commas (``+test=ecc,retry_window``). They follow each other on the same block
after one start-up, each once the block is quiet, and the checks at the end
of a run are made once, after the last.

The testbench is made of the units below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tb/asr_tb.sv``
     - top with the clocks, resets, the design, port mirrors, checks at
       reset assertion, the unknown-output check and the watchdog
   * - ``tb/asr_tb_pkg.sv``
     - reference functions (hash, SEC-DED, words, result rules), the versioned
       descriptor and context model, the scoreboard, the shared controls
   * - ``tb/asr_tb_tests.sv``
     - the sequences of every run, as static methods of one class
   * - ``tb/asr_tb_driver.sv``
     - request driver of one lane, holding valid with its data until the
       transfer and through a reset
   * - ``tb/asr_tb_sink.sv``
     - output sink of one lane with a ready policy (always, a percentage,
       stalled) and the hold check on ``rspN_valid`` and ``rspN_data``
   * - ``tb/asr_tb_fabric.sv``
     - memory fabric on the fetch and fill links, with the descriptor memory,
       credit counts, fill delay, order, holds and error injection
   * - ``tb/asr_tb_command.sv``
     - command driver and completion checker on ``cmd_clk``
   * - ``tb/models/asr_sram_fault_pkg.sv``
     - one-shot flips and stuck bits in the SRAM models (unchanged)
   * - ``tb/asr_cdc_reset_tb.sv``
     - unit bench of ``asr_cmd_cdc`` under a skewed core reset (section 8),
       not part of the sign-off runs
   * - ``tb/asr_tb_deep.sv``
     - top that builds ``asr_tb`` with a deeper tracker (section 9), not
       part of the sign-off runs

The files are compiled in this order: the fault package, the three SRAM
models (as macro models), the design, then ``asr_tb_pkg.sv``,
``asr_tb_tests.sv``, the driver, sink, fabric and command units, and
``asr_tb.sv``. ``core_clk`` takes the period given by ``+period_ns``
(0.952 ns in the runs), ``cmd_clk`` runs at 1.25 ns with a 0.311 ns offset so
that its edges drift across the core edges, and ``+seed`` seeds the bench's
own random generator.

The sign-off command compiles the testbench without the immediate
assertions of the RTL, so the twelve runs are also made by ``make
bench-assert`` with every assertion evaluated. A run fails there if an
assertion fires, and CI runs both. A copy of the tracker that replays
without a free output slot must fail on the lane's ``replay_only_with_slot``
(``make bench-assert-bad``).

------------------------------
2 Stimulus and reference model
------------------------------

2.1 Keys and tables
~~~~~~~~~~~~~~~~~~~

A key is steered to a chosen bank and set by computing the low ten granule
bits from the hash, so a run can place keys without bank conflicts or keep
misses out of the sets that hold its hot keys. Each PASID gets a region table
at ``{slot[11:0], 28'h0}``, so every (table, granule) pair has its own
descriptor address. A PASID keeps its table across a reset unless a run
writes a new one.

2.2 Versions
~~~~~~~~~~~~

The fabric's descriptor memory and the model of the context table are kept as
histories. Every change opens a new version, and the command that publishes
it carries the version that was current when it was queued. The completion
of that command makes its version the oldest legal one. A change of a
descriptor address that no fetch has read yet joins the current version
without a command.

A result taken at an edge is legal when it equals the result computed from
some context version and some descriptor version, each between the oldest
legal version and the newest. Context and descriptor versions are chosen
separately, because the context is read at CX and the region-table base
again at fetch issue. A fill error is also legal when the fabric sent a fill
with the error bit for that address after the request was accepted. From
these rules follow the invalidation checks. A request accepted before a
command may resolve from either state, and no result of the old state may
leave after the completion.

2.3 Fabric
~~~~~~~~~~

The fabric reads the descriptor memory when a fetch arrives and returns the
word after a delay drawn between a minimum and a maximum. It fills only with a
credit, at most one fill a cycle, oldest first or in a random order, and a run
can also space the fills a set number of cycles apart. A run can hold the
fills of one address or of all addresses, mark one fill of an address with the
error bit, or give every fill an error with a set probability. Each fill
carries random epoch and check bits, which the design must ignore. The fabric
side of both links is reset with ``core_rst_n``, also by a pulse that falls
between two clock edges, and leaves reset a set number of cycles after it (5,
and 9 in the core reset run). It grants 16 fetch credits, the first one 20
cycles after release (16 in the core reset run), and returns each credit a set
number of cycles after its fetch or, in the credit exhaustion case, only with
its fill. The command driver also drops its expected completions on a core
reset pulse between two clock edges.

--------
3 Checks
--------

3.1 Checks in every run
~~~~~~~~~~~~~~~~~~~~~~~

The checks below run in every run. Each one fails the run at its first
violation.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Rule
     - Interface
   * - every accepted request resolves exactly once, by requester tag
     - no result without an open request, and none open at the end of a run
     - 4.1, 4.3
   * - result value
     - section 2.2 of this plan, with reserved bits 0
     - 3.5, 4.1, 5.2
   * - completions
     - one per command, in command order, seq from 0 after either reset,
       opcode as sent, status 1 for opcodes 0 and 6 to 15
     - 3.10, 5.1
   * - valid holds on ``rspN`` and ``cpl``
     - a result or completion offered is taken unchanged
     - 1
   * - ports in reset
     - 50 ps after ``core_rst_n`` falls, ``reqN_ready``, ``rspN_valid``,
       ``fet_valid`` and ``fil_credit`` are low, and stay low at every edge
       in reset. ``cmd_ready`` and ``cpl_valid`` are low 50 ps after
       ``cmd_rst_n`` falls and from the fourth ``cmd_clk`` edge of a core
       reset on
     - 7.1
   * - fetch link
     - no fetch without a credit, bits [63:55] zero, fetch id below the
       tracker depth, no fetch id sent again while its fill is outstanding
     - 3.7, 7.5
   * - fill link
     - no ``fil_credit`` pulse within 16 cycles of ``core_rst_n`` rising,
       none while the fabric is in reset, never more than 4 credits held,
       and all 4 held again once the block is idle at the end of a run
     - 7.5
   * - control outputs known
     - no unknown value on a ready, valid or credit output from the fifth
       cycle after a reset (four-state simulators only)
     - 7.1
   * - idle links at the end
     - once every request has resolved, 24 misses of new keys with their
       fills held are fetched under 24 distinct ids below the tracker
       depth, then resolve, and all 4 fill credits are back
     - 3.7, 4.3
   * - watchdog
     - no run goes past 60,000 core cycles, and every wait has its own limit
     -

3.2 Directed checks
~~~~~~~~~~~~~~~~~~~

The checks below are made inside one run each, at a state that the run sets
up for them. A test named after a comma runs in the run that lists it in
section 4. Section references starting with S are to *seim_asr
Specification*, the others to *seim_asr Interface*.

.. list-table::
   :header-rows: 1
   :widths: 30 44 14 12

   * - Rule
     - Check
     - Run
     - Section
   * - fill buffer turnaround
     - four fills back to back into an idle block (installed, errored,
       unmapped) have every credit back within 20 cycles of their own fill.
       The sizing assumes about 12, and the design takes 15.
     - miss
     - S8, S14.4
   * - stale fill and refetch of every fetch id
     - 24 misses fetched under ids 0 to 23 with their fills held, then a
       PASID invalidation. The completion comes with every fill still held
       and no id sent again. The stale fills return in a random order, and
       each key is fetched once more, under its own id, after its stale
       fill. With a context clear instead, no key is fetched again and all
       24 ids serve new misses afterwards.
     - invalidate
     - S7.1, 6
   * - errored fill in the act cycle
     - the fill sweep of 0 to 19 cycles after an INV_KEY or INV_PASID is
       repeated with the error bit set on the fill. Every request resolves
       once, as a fill error only if that fill came after it was accepted,
       and the key is fetched exactly twice in both sweeps.
     - invalidate
     - 6
   * - stalled output in an invalidation's drain
     - a lane sends 14 to 21 requests of five keys with their fills held.
       It parks 12 of them, half the tracker, and the rest fill its window
       and ingress or wait at its port. Its output is stalled and a context
       clear is sent, and the fills are released once the command is taken,
       so replays fill all eight slots. With 14 requests the two in the
       window issue before the slots fill, and the retries of the act then
       wait behind the output. With more, the window cannot issue and holds
       the drain. For 200 cycles the lane's ready stays low and the command
       does not complete. Once the output runs again the command completes,
       and the next lane's ready rises before the completion is seen.
     - invalidate
     - 5.2, S3.1, S3.2, S9
   * - ``reqN_ready`` low while retries are pending
     - a lane's stalled output holds k hit results (k from 1 to 6), and the
       lane then parks 12 misses of new keys with their fills held. A
       context clear follows. The free slots, window and ingress take 12 - k
       of the faulting retries, so k stay in the tracker. For 200 cycles
       the lane's ready stays low and the command does not complete, while
       the next lane's ready falls at the stop and rises after the act.
       Once the output runs, the command completes with every fill still
       held. A copy of the lane whose ready ignores the retries left in the
       tracker fails in every round.
     - pending_retries
     - 5.2, S3.3, S7.2, S9
   * - window candidate rule
     - the next lane parks seven misses of another PASID and the two lanes
       after it seven misses each, all with their fills held. The lane then
       sends nine misses to one bank, of which three park and the rest fill
       its window and ingress. A PASID invalidation follows, and four of the
       next lane's fills are released in the drain to let the window empty
       into the tracker. With 24 fetches held and one new request of the
       lane left in its ingress ahead of its retries, which the run checks,
       the invalidation must complete with every fill still held. Every lane
       and bank.
     - pressure
     - S3.3
   * - window candidate rule with more misses than slots
     - the next lane parks four misses of another PASID and the two lanes
       after it six misses each, all with their fills held. The lane then
       sends 14 misses to one bank, of which eight park, five fill its
       window and ingress, and one waits at its port. A PASID invalidation
       follows, and the next lane's four fills are released in the drain,
       so the lane parks 12 misses, four more than its slots. With 24
       fetches held, 12 of them the lane's, and one new request of the lane
       in its ingress ahead of its retries, which the run checks, the
       invalidation must complete with every fill still held. Every lane
       and bank. A lane whose misses keep their slots until the replay
       fails the set-up check, and one whose window takes retries oldest
       first fails the completion.
     - window_parked
     - S3.1, S3.2, S3.3
   * - retries in the window by bank order
     - on each lane, 12 rounds of five misses parked with their fills held,
       so that the window fills with retries to banks B, B, C, B, for every
       pair of banks. Seven hits fill the stalled output and leave the
       lane's acceptance pointer on C, and a PASID invalidation turns the
       misses into retries. The output then drains at 10% or 20% ready, so
       the retry to C leaves first and the next retry takes its entry while
       the last retry to B waits. Every request resolves once. A retry
       taken as a new request keeps a tracker reservation, which the 24
       misses of the idle check at the end then find missing.
     - retry_window
     - S3.3, S7.2
   * - install at the act of INV_ALL
     - a parked miss of a key whose descriptor changes, with its fill
       released 0 to 27 cycles after the INV_ALL handshake. After the
       completion the key resolves on the three other lanes from its new
       descriptor and has been fetched exactly twice. A copy of the fill
       link whose installs ignore ``install_hold`` fails at 11 and 12
       cycles.
     - install_clear
     - S9, 5.2
   * - install at the act of an epoch wrap
     - the same with the CTX_CLEAR that takes an index from epoch 0xff to 0,
       for a key of that index, released 11 cycles after the handshake. The
       key's retry faults. The index is written again and advanced to 0xff,
       where the key must miss and resolve from its new descriptor. The copy
       of the fill link above fails here too.
     - install_clear
     - S9, 5.1
   * - context fault beside an issue or replay
     - on each lane, a context fault and a hit sent back to back, in both
       orders, with the output stalled, ready at 50% and always ready, so
       that the hit is issued in the cycle after the fault takes its slot.
       Then a parked miss whose fill is released 0 to 11 cycles before such
       a pair, so that its replay meets the fault. Every result comes out
       once.
     - output_slot
     - S3.2, 4.3
   * - command reset release
     - 16 ``cmd_rst_n`` pulses of one or two ``cmd_clk`` cycles at eight
       phases. ``cmd_ready`` is low after the first ``cmd_clk`` edge
       following the release and high after the second, and the next
       command completes with seq 0.
     - cmd_reset
     - 7.1, 7.3, S11
   * - short core reset after a command handshake
     - ``cmd_clk`` at 2.4 ns. Two CTX_WRITEs complete, then ``core_rst_n``
       falls 20 ps after the ``cmd_clk`` edge that takes an INV_PASID and
       rises 260 to 400 ps later, 40 ps before a ``core_clk`` edge. After
       initialization no completion may be presented and no ``reqN_ready``
       may fall for 400 cycles, and a request of a PASID written before the
       reset resolves as a context fault with no fetch.
     - reset_replay
     - 7.2, S11
   * - INV_ALL over a full tracker
     - 255 fetch credits and every fill held while the four lanes offer a
       new key in every cycle for 120 cycles, so the 24 entries park and the
       windows and ingress registers fill behind them. INV_ALL is sent, and
       30 cycles later the fabric returns every fill in fetch order, one
       every 26 cycles. The command must complete and every request
       resolve. Then one fetch credit, fills 13 to 34 cycles after their
       fetch in any order, new keys on every lane in every cycle, and four
       INV_ALLs 120 to 240 cycles apart. A command has hung when no fetch,
       fill or result has moved for eight fill spacings and 200 cycles (400
       cycles with one credit).
     - full_tracker
     - 4.1, 4.3, S3.1, S15
   * - stalled output beside other lanes
     - ``rsp0_ready`` held low while lane 0 sends 16 misses of new keys
       over 30 cycles, with each fill 20 cycles after its fetch. A miss of
       lane 1 sent 300 cycles later resolves within 400 cycles. Lane 0 is
       then stalled again behind 24 misses to bank 0, and lanes 1 to 3,
       each streaming hits to its own bank, keep at least 0.9 results a
       cycle against 1.0 with the output ready. Lane 0's installs stay out
       of those banks, so only something shared with the stalled lane can
       slow them. Last, in four rounds, misses of lanes 1 to 3 with held
       fills shift the entries of 12 parked misses of a stalled lane 0,
       context faults take its slots, and its fills, released in forward or
       reverse order, hold all four buffers until they are given up. Every
       entry gives up at least once. The other lanes' misses resolve while
       lane 0 stalls, a new miss of lane 1 within 100 cycles, and each key
       given up is fetched again under its own ID and resolves only after
       that fill.
     - stalled_lane
     - 6, S3.2
   * - misses after an errored or unmapped fill
     - a miss of K on lanes 0 and 1 with its fill held, then K on both
       lanes in every cycle. The fill is released 8 or 12 cycles later with
       the error bit or with another key's word, the lanes go on for 40
       cycles, and memory then holds a good descriptor. K is fetched again,
       and every request of K accepted 20 or more cycles after the fill
       resolves ok.
     - fill_refetch
     - 4.1, S8
   * - queued fetch at the act of an invalidation
     - one fetch credit, held by the fetch of X with its fill held. K of
       PASID P misses and its fetch waits for the credit, and CTX_CLEAR of
       P completes. Once X's fill has returned the credit, K is never
       fetched. With INV_PASID instead, K is fetched exactly once, by its
       retry.
     - queued_fetch
     - 7.1, S7.2, S9

------
4 Runs
------

The twelve runs, in the order in which they are listed for sign-off, are
given below with the rules and review cases each one covers. R1 to R12 are
the findings in *seim_asr Design Review*, S1 to S6 the cases of its second
review, and F1 to F5 the findings of the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 18 52 16 14

   * - Run
     - Contents
     - Interface
     - Covers
   * - ``+test=workload``
     - 128 hot keys spread evenly over the banks, then 95% hits and 5% misses
       to new keys on all four lanes. Prints ``resolutions_per_cycle`` over
       1,500 cycles of steady traffic, and the window as
       ``window_start_ns`` and ``window_end_ns`` for the power analysis.
       Fails below 2.4.
     - 4.2
     - R4
   * - ``+test=peak,install_clear``
     - Each lane streams hits to keys of its own bank. Prints
       ``peak_resolutions_per_cycle`` over 400 cycles. Fails below 4.0.
       Then a fill of a changed key released 0 to 27 cycles after an INV_ALL
       handshake, and once at the act of an epoch wrap.
     - 4.2, 5.1, 5.2
     - R4, F4
   * - ``+test=latency,output_slot,stalled_lane``
     - Single hits on each lane, then four lanes at once on four banks.
       Prints ``hit_latency_cycles``, the longest count from the accepting
       edge to the edge where the output is taken. Fails above 9. Then
       context faults next to issues and replays on every lane, misses
       and hits of other lanes beside a stalled output, and fill buffers
       given up behind it.
     - 4.2, 4.3, 6
     -
   * - ``+test=miss,fill_refetch``
     - Four fills back to back in four rounds (installed, errored, unmapped),
       twelve merged misses of one key (one fetch), four keys in every way
       of one set in each bank (all hit again), 44 pairs of keys one PASID
       or granule bit apart missed together (one fetch each, none served
       from its twin's fill), a key streamed on all lanes across its own
       fill at four fill delays (one fetch each), a
       fill error held in memory and a single errored fill (not installed),
       unmapped fills (no word, or another key's word), two PASID
       invalidations then miss, fill and hit, a reserved home installed as a
       cached descriptor fault, bounds and permission at their edges. Every
       status code must occur. Then a key streamed across an errored and an
       unmapped fill, which must be fetched again.
     - 4.1, 6
     - R2, R3
   * - ``+test=invalidate,queued_fetch,pending_retries``
     - INV_KEY, INV_PASID and INV_ALL against hits held in stalled outputs
       (no completion while old results wait), ready tracker entries whose
       output is full, a stale fetch whose stale
       fill returns first, a stale fetch next to a new fetch with the new
       fill first and then last, a fill released 0 to 19 cycles after an
       INV_KEY or INV_PASID with and without the error bit, a stale fill of
       every fetch id, a context clear held by a stalled lane whose replays
       fill its slots, three fill buffers held busy while a fourth
       serves an invalidated key at 12 offsets, INV_ALL with changed
       descriptors, unknown opcodes, and a burst of commands with traffic and
       a slow completion port. Then CTX_CLEAR and INV_PASID acting on a
       fetch that waits for the only fetch credit, and a context clear
       whose retries wait in the tracker behind a stalled output.
     - 5.1, 5.2, 6, 7.1
     - R6, R7, S1, S2, F1, F3
   * - ``+test=ecc,retry_window,window_parked``
     - Single flips in tag, epoch, data and check bits, double flips, two
       tag bits that turn a way into another key of the same set, an epoch
       flip that would make a stale way current, a stuck bit in every way of
       a set (one fetch per access, and an invalidation that still
       completes), and a word encoded with the specification's code forced
       into a way, which must hit without a fetch. Then retries of each
       lane held in its window behind a stalled output, 12 rounds a lane,
       and the window candidate rule on every lane and bank with 12 misses
       of the lane parked.
     - 3.4, 5.2, 6
     - R5, S4, F5
   * - ``+test=context``
     - Requests with no context entry or another PASID's entry, CTX_CLEAR,
       CTX_WRITE with the same and a new table, a PASID written over another
       at the same index, the epoch wrap after 256 advances with two PASIDs
       sharing index 0x12, and a context written before a core reset, plus
       entries set valid in the context SRAMs during reset, that must fault
       after it.
     - 5.1, 7.4
     - S3, S5
   * - ``+test=pressure,full_tracker``
     - Tracker full with all fills held and four lanes presenting new keys,
       then fills released one at a time, with a hit on a word with a
       double-bit error among them. Invalidate-all with the tracker full and
       new requests waiting. Two fetch credits, each returned with its fill.
       Misses to one bank that keep its miss queue near full while a fill
       for that bank arrives. Backpressure on every output, and all outputs
       stalled for 100 cycles. The window candidate rule on every lane and
       bank with the tracker full. Then INV_ALL over a full tracker with
       the fills returned slowly in fetch order, and with one fetch credit.
     - 3.3, 4.3, 6
     - R1, S2, S4, F2, F5
   * - ``+test=core_reset,reset_replay``
     - Three core resets in mid-traffic at different phases, with requests
       and commands waiting at the ports from the first cycle after release,
       ready low for the 256 cycles of context initialization and no
       command completed within them, the fabric released 9 cycles late with
       its first credit at cycle 16, then a one-cycle reset and misses
       through the restarted credit links. Then a core reset pulse of a few
       hundred ps just after a command handshake, with ``cmd_clk`` at 2.4 ns.
     - 7.1, 7.2, 7.4, 7.5
     - R8, R9, S3, S6
   * - ``+test=cmd_reset``
     - Four command resets of 60 ``cmd_clk`` cycles in mid-traffic of
       commands, with the completion port slow, stalled, or one output
       stalled. Requests must keep resolving during the reset, lost commands
       are sent again from the first cycle after release, and seq restarts
       at 0. Then 16 short pulses with the exact release of ``cmd_ready``.
     - 7.1, 7.3
     - R8, R9
   * - ``+test=random +seed=1``
     - Random lanes, rates and ready policies over 96 keys (descriptor faults,
       narrow bounds and permissions, unmapped and erroring keys among them),
       fill delays of 4 to 90 cycles in random order, 2% errored fills, and
       60 random steps of invalidations with changed descriptors, context
       writes, a PASID sharing an index, unknown opcodes and SRAM flips.
     - all
     - R6, R7
   * - ``+test=random +seed=2``
     - As above with another seed.
     - all
     - R6, R7

R10, R11 and R12 concern the floorplan, placed timing and the cell count.
They have no testbench case. The floorplan check, the layout's timing reports
and the synthesis cell counts judge them. F4 is reached by the install runs of
``+test=peak,install_clear``. A copy of the fill link whose installs ignore
the install hold failed them once, by hand, and is not part of CI.

---------------------
5 Review case mapping
---------------------

Each case of the reviews and of the protocol models is given below with the
run that exercises it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - Case
     - Failing case
     - Run
     - Seen from the ports as
   * - R1
     - four same-cycle misses with one free entry
     - pressure
     - every request resolves, none is lost
   * - R2
     - miss after its own fill
     - miss
     - exactly one fetch for a key streamed across its fill
   * - R3
     - installed way carries a stale epoch
     - miss
     - after two PASID invalidations, the second access makes no fetch and
       takes at most 9 cycles
   * - R5
     - hit decided before the SEC-DED check
     - ecc
     - every flipped word is fetched again, the twin key is never served
       from the flipped way
   * - R6
     - drain snapshot taken too early
     - invalidate
     - no completion while old results wait, no old result after it
   * - R7
     - stale fetch id reused or merged onto
     - invalidate
     - no id sent twice while outstanding, both fill orders resolve to the
       new descriptor
   * - R8, R9
     - reset of one domain alone
     - core_reset, cmd_reset
     - ports low in reset, seq from 0, first cycle after release
   * - S1
     - fill returned but not installed at the invalidation
     - invalidate
     - no old descriptor after the completion, swept over the fill time
   * - S2
     - retries deadlock with a full tracker
     - pressure, invalidate
     - invalidate-all with the tracker full completes and every request
       resolves
   * - S3
     - context valid bits survive a reset
     - context, core_reset
     - requests after a core reset fault and fetch nothing
   * - S4
     - stuck bit and uncorrectable hit
     - ecc, pressure
     - one fetch per access, double-bit hit with the tracker full resolves
   * - S5
     - epoch wrap leaves another PASID's descriptor
     - context
     - the old table's descriptor is not served after the wrap
   * - S6
     - credit pulses lost at start-up
     - core_reset
     - first ``fil_credit`` after 16 cycles, fabric released late
   * - F1
     - cancelled buffer freed with its marker queued
     - invalidate
     - the key filled into the next freed buffer is fetched once
   * - F2
     - install marker overflows a miss queue
     - pressure
     - the key filled into the busy bank is fetched once and every miss
       resolves
   * - F3
     - fill registered in the act cycle
     - invalidate
     - every request resolves, the key is fetched exactly twice and no old
       result follows the completion, swept over the fill time
   * - F4
     - install written after an INV_ALL or epoch-wrap clear
     - install_clear
     - the key's lookup after the completion resolves from its new
       descriptor and fetches again, with the fill swept over the act of
       INV_ALL and timed once at the act of an epoch wrap
   * - F5
     - retries blocked behind a new request in the window
     - pressure, window_parked, retry_window, full_tracker
     - the PASID invalidation with the tracker full completes on every lane
       and bank, also with 12 misses of the lane parked, retries of every
       lane pass a window held full by a stalled output
       without losing a request or a tracker reservation, and INV_ALL over
       a full tracker completes with the fills returned slowly

-----------------
6 Fault injection
-----------------

Flips and stuck bits are selected by two parts of a model's instance path.
The bench selects a bank by ``u_bankB`` and a way first by ``u_wayW``, the
name in the specification's instance list, and then by ``g_way[W]``, the
generate-loop form, using a flip with an empty mask to find which one the
design has. A one-shot flip is offered to the four ways of a set in turn,
and a lookup of a key in the same bank is sent if a way has not taken it
within four cycles, since a way whose clock is idle takes its flip only at
its next access. A stuck bit selects all four ways of the bank.

--------
7 Limits
--------

The testbench sees only the ports, so some rules are checked through their
symptoms only, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - How it is seen
   * - a set never holds two valid ways with one tag
     - no second fetch of a key while its fill is live, and no result of an
       old version after a completion
   * - a miss queue never holds more than 8 records
     - every request resolves, and a key filled into a busy bank is not
       fetched again
   * - the fill-buffer and install-marker windows (S1, F1) and the fill in
       the act cycle (F3)
     - swept over the fill arrival time, but whether a given offset met the
       window is not visible. The sweep parks one miss of its key and sends
       INV_KEY or INV_PASID, never INV_ALL
   * - no install in a bank at the act of an epoch wrap (F4)
     - through the key's lookup once its index is back at epoch 0xff, at
       one fill time only, since each wrap takes 255 commands before it and
       255 after it. The INV_ALL case is swept over 28 fill times
   * - ready entries retried at the invalidation (R6)
     - only through the result rule of *seim_asr Interface*, section 5.2. An
       entry replayed from the old fill must leave before the completion,
       and the slow output after the stall would expose one that does not
   * - a retry picked ahead of an older new request in the window (F5)
     - through the completion of an invalidation with the tracker full, and
       through the reservation that a retry sent as a new request keeps. A
       new request of a lane enters its window ahead of the lane's retries
       only from the ingress register at the stop, as in the window
       candidate rule
   * - a retry still in flight when the command completes
     - only while some entry of the lane is marked retry or in flight. The
       retry issue that loads a lane's retry stage marks its entry in
       flight at the same edge, and the entry stays so until the retry
       resolves or parks again, so the stage never holds ``retry_busy``
       alone and its own term there cannot be seen
   * - the cycle in which a freed fill buffer returns its credit
     - bounded at 20 cycles from the fill. A credit returned a cycle late
       breaks no rule and changes only the timing of later fills
   * - INV_ALL over a full tracker
     - the hang depends on the state that earlier traffic leaves in the
       block, not on the seed alone. The run therefore makes a round at a
       spacing of 6 cycles and then the one at 26, both from seed 24 after
       a core reset, and the one-credit case runs from seed 11. Both were
       chosen because they hung the RTL at every phase of ``cmd_clk``
       tried (12 and 8), where single rounds at 10 to 34 cycles started
       from a fresh reset hung in none of 320
   * - when a miss reaches the merge port after an errored or unmapped
       fill
     - not visible, so only requests accepted 20 or more cycles after the
       fill are held to the new descriptor. An unmapped result is legal for
       the others by section 2.2, since memory changes without a command

The context and payload SRAMs have no code and get no error injection, and
the scan ports are held at 0. In a four-state simulator every result that is
replayed from a fill leaves with an unknown requester tag, so every run fails
there. The two-state runs pass, also from a random initial state.

-----------------------------
8 Command crossing unit bench
-----------------------------

The unit bench ``asr_cdc_reset_tb`` drives ``asr_cmd_cdc`` alone, with each
reset released through ``asr_reset_sync`` as at the top. A reset tree can
bring the core reset to the command side later than to the core side, so
the bench drives the reset input of ``u_core_reset_cmd_sync`` with a copy of
the core reset delayed by a skew d, by a force on that port. This is its
only use of a name inside the unit.

Each trial resets both domains, passes one command, and then pulses the
core reset low for 50 ps. Both sides get 40 ``core_clk`` cycles and the
time to raise ``cmd_ready`` again, and no word may pop on the core side
meanwhile. The core side takes every word offered. A new command must then
pop exactly once. The trials are listed below, each setting with 21 offsets
of ``cmd_clk`` spread over its cycle and 18 reset phases spread over the
``core_clk`` cycle, so 378 trials each and 1,890 in all.

==============  =============  ================
core_clk (ns)   cmd_clk (ns)   Skew d (ps)
==============  =============  ================
0.952           1.25           600, 800, 950
0.833           1.25           580, 700
==============  =============  ================

``make cdc-reset-test`` runs the bench in the simulator and passes when its
last line is ``BENCH PASS``. It prints one line for each setting with the
trials that failed, and the first eight failures in full. CI runs it after
``make bench-assert``.

--------------------
9 Tracker depth runs
--------------------

The sign-off runs build the design at its default depth of 24 tracker
entries. Two more tests check that a deeper tracker absorbs more misses, as
*seim_asr Specification*, section 14.6, gives, and run at 112 entries, the
top of the accepted range.

The top ``asr_tb_deep`` instances ``asr_tb`` and sets ``TRACKER_ENTRIES`` of
its ``dut`` by a defparam from its own parameter of the same name, because
the simulator sets parameters of the top only. The ports do not show the
depth, so the run gives it to the bench as ``+tracker_entries`` (24 when
absent, 24 to 112 accepted). Every run checks each fetch id against that
depth, so a run told less than the build fails as soon as the design uses a
higher id.

The two tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test
     - Stimulus
     - Check
   * - ``tracker_depth``
     - A core reset with 200 fetch credits, four PASIDs with valid
       contexts and every fill held. Each lane offers a new key in every
       cycle for 300 cycles, and the fills are then released.
     - One fetch for each tracker entry before the lanes stop, then every
       accepted request resolves. The count follows the depth of the run.
   * - ``deep_workload``
     - A core reset with 255 fetch credits, then the 128 hot keys and the
       traffic of the workload run (95% hits, 5% misses of new keys, every
       output ready). The fabric returns each fill and its credit 224
       cycles after the fetch.
     - At least 2.4 resolutions per cycle over 40,000 cycles, taken from
       1,000 cycles into the traffic and printed as
       ``deep_resolutions_per_cycle``. At about 0.12 misses per cycle the
       round trip keeps about 27 entries busy. Fails at any depth but 112.

``make tracker-depth-test`` builds the bench at 112 entries with the RTL
assertions on and runs each test on its own. It prints one line per test,
with its time and either its figure or its first failure, and fails unless
every run exits 0 with ``BENCH PASS`` last. CI runs it after ``make
cdc-reset-test``. The tests are not sign-off runs, since sign-off builds the
design at 24 entries.
