# seim-asr

seim-asr is the PASID address-space resolver of a coherent accelerator
chiplet. It resolves a PASID and a 57-bit virtual address into a home, a
target ID and a physical address, four requests per clock, in front of the
chiplet's memory fabric. Each of four request lanes reads its own copy of
the PASID context table, hashes PASID and 2 MB granule to one of four
descriptor banks (4 ways of 256 sets, one 256x128 SRAM per way) and resolves
a hit in 8 cycles. Misses park in a shared replay tracker that fetches
descriptors over credit links and replays its requests on fill.
Invalidations and context writes arrive on an in-order command channel in
their own clock domain and complete only after every result of the old
descriptor has left the block. The block is one flat level, `seim_asr`, on
ASAP7, with 24 SRAM macros on an L-shaped outline whose north-east notch
holds the coherence agent. It is built in two speed grades from the same
RTL, outline and pins: the 1.05 GHz part (core_clk 0.952 ns) and the
1.2 GHz grade (core_clk 0.833 ns, `GRADE=1200`), both with cmd_clk at
1.25 ns.

<img src="doc/layout_routed.png" alt="routed seim_asr, 1.05 GHz" width="400"> <img src="doc/layout_routed_1200.png" alt="routed seim_asr, 1.2 GHz" width="400">

The pictures are the routed block after the ECO stage, both grades built
on the RTL of 98c2dbf with the flow of e2e48ce, the layouts of runs
rel15-p2 and rel15-g2 (`make routed-image` and `make routed-image
GRADE=1200`): way SRAMs along the north
edge of the west arm and under the notch, each row with its clock strip
above it, context SRAMs beside the lanes on the west edge, payload SRAMs at
the south edge and the mouth of the south arm.

## Release 1.5

Release 1.5 lifts the cap that release 1.4's output-slot rule put on the
tracker. A miss kept its slot until its replay, so a lane had at most eight
requests in flight and the tracker never held more than 32 entries at any
depth. In the RTL of 98c2dbf, frozen there (specification, section 19), a
miss frees its slot after XR again, and two rules keep a stalled output from
holding what other lanes need: each lane offers new requests only while
fewer than half the tracker entries hold its requests, and a ready entry
that finds no free slot while all four fill buffers are in use gives up its
buffer and is fetched again, without an install, once its lane has a free
slot (specification 3.1, 3.2, 7.2 and 14.6; interface 4.1 to 4.3 and 6). The runs
are recorded in [runs/release_1_5.rst](runs/release_1_5.rst).

| Figure (RTL of 98c2dbf) | Result | Run |
|---|---|---|
| Sustained resolutions per cycle, 24 entries | 2.516 (limit 2.4) | sign-off bench, build-rtl15 |
| Peak, hit latency | 4.0, 8 cycles | sign-off bench |
| Fetches before the lanes stop, 112 entries, fills held | 112 (32 on e4b6872) | `make tracker-depth-test` |
| Sustained, 112 entries, 224-cycle round trip | 2.596 (1.713 on e4b6872) | `make tracker-depth-test` |

New tests: `tracker_depth` and `deep_workload` at 112 entries (`make
tracker-depth-test`, in CI), and `pending_retries` and `window_parked` in
the bench runs, which check again that a lane's ready stays low while its
retries wait behind a stalled output and that a lane can park more misses
than it has slots. The models follow the new rule (e115897 to 845c02d). Interface 4.2 lists
the conditions under which a hit is taken at the eighth edge, among them at
most `TRACKER_ENTRIES` - 4 requests in flight on all lanes and fewer than
`TRACKER_ENTRIES` / 2 on its own lane; they were checked by directed and
random runs recorded in the run record, section 5.

The flow changed at the causes of three misses of release 1.4 (e2e48ce):
the tree stage times each SRAM branch again after each tap choice and hangs
one SRAM feed on a tap; tree nets longer than 150 um that drive no register
take double spacing; the leakage stage holds every pin to its slew limit
less 10%. The routed clock table is back at 60 ps of register skew, and the
model check at 6 ps of model pessimism, now that the models and the flat
side of the check are timed with the same timer settings (82c2f0b).

Sign-off on the RTL of 98c2dbf, layouts of e2e48ce, views of 5057029:
both grades end in SIGNOFF PASS (29 passed) with every own check passing
on 2a52511, each run in about 50 minutes on 8 threads. `make signoff` of
the part (run rel15-p2): setup +9.9 ps, hold +9.0 ps, cell area
16,683 um2, power 179.2 mW. `make signoff GRADE=1200` (run rel15-g2):
setup +8.6 ps, hold +8.9 ps, cell area 16,896 um2, power 204.5 mW. The
layouts are those of the earlier whole runs rel15-p (3fa8650) and rel15-g
(ef71be4), which also passed. The RTL and the flow did not change between
those runs and these; the testbench's stalled_lane did, to catch a mutant
that had survived both (a given-up entry that stays ready, 2431e0c), and
the documents and records did.

## Release 1.4

Release 1.4 mends five faults that directed tests showed at the ports of
the RTL frozen at d001f05, with inputs that the interface allows; the RTL
is now frozen at e4b6872 (specification, section 19). Each fault has a test
in the testbench that failed on the old RTL and passes on the new, and the
runs are recorded in [runs/release_1_4.rst](runs/release_1_4.rst).

| Fault | Mend | Test |
|---|---|---|
| An invalidation over a full tracker could hang the allocator | no new request is granted while every tracker entry is reserved | `full_tracker` (run pressure) |
| A stalled output stopped the misses of every other lane | a miss keeps its output slot until its replay, which never waits for the output | `stalled_lane` (run latency,output_slot) |
| A fill error or unmapped fill answered later misses of its key | a same-key miss takes the record ahead's buffer only while it still matches | `fill_refetch` (run miss) |
| A fetch waiting for a credit was not dropped by an invalidation | a fetch takes its credit as it leaves the tracker | `queued_fetch` (run invalidate) |
| A short core reset could replay old commands | each FIFO side opens only after a synchronized acknowledgment that the other side was held in that reset | `reset_replay` (run core_reset), `make cdc-reset-test` |

A lane now has at most eight requests in flight, since a miss holds its
slot. The bench's sustained figure on the new RTL is 2.507 resolutions per
cycle (2.593 before), within the limit of 2.4; peak and hit latency are
unchanged at 4.0 and 8 cycles. `cmd_clk` may run at any frequency up to
800 MHz in mode `func`.

Both grades were laid out again from synthesis. Three flow changes came
from what the new layouts showed: the part's global-route repair now works
on the routes' estimates, as the grade's did, because the ECO had buffered
the lanes' output-word paths into the corner east of the south payload
pair and could not close its route there; the part's ECO repairs the SRAM
inputs with 30 ps of hold uncertainty, because sign-off's extraction
clocks u_bank1.u_way3 34 ps later than the flow's; and the grade's leakage
stage ends with a setup touch-up timed as sign-off times mode `func` at SS,
which took one hold pad of a fill-link data input to LVT. The outline,
pins, abstract LEF and notch pin order are those of release 1.2, and the
views' timing models of both grades were written again (9d07dee).

The rehearsal ECOs ([eco/](eco/README.rst)) and the grade's
`leakage-test` case were made on the layouts of releases 1.2 and 1.3 and
run at commit 9045459; their change lists name nets and cells of those
layouts. No target of the build or of CI calls them.

`make signoff` of the part ran on a checkout of 396dd7f in a build folder
that a clean checkout had started empty at a48fde8, every stage whose
inputs had changed since being built again (run rel14-p, 49 minutes on 8
threads): SIGNOFF PASS (29 passed), and every own check but the routed clock table passed, whose limit on the register skew the part then exceeded by 1.1 ps (see Status). `make signoff GRADE=1200` ran the same way on 20ca3ed
(run rel14-g, 51 minutes): SIGNOFF FAIL (28 passed): the electrical check found rebuffer10886/Y at 329.7 ps of slew at SS, against 320 ps, and the routed clock table found payload SRAMs 2 and 3 clocked 15.8 and 24.9 ps from their target; every other check and own check passed. The part's final DEF passed
sign-off's slack check at +49.8 ps of setup and +8.7 ps of hold
(rel14-p3), the grade's at +12.1 and +7.0 ps (rel14-g4).

## Release 1.3

Release 1.3 is commit e9883e9. It adds the 1.2 GHz grade of the block,
core_clk at 0.833 ns, on the RTL (frozen at d001f05), outline, pins,
abstract, notch pin order and spares of release 1.2, as a build of its own
(`make ... GRADE=1200` into build/grade_1200), with its own design file,
locked limits, sign-off configuration and timing models (views/1200).
Each grade writes its clock periods once, in its design file, from which
the constraints and every bound that follows the period read them. The
grade's plan and budgets are in the specification, section 21, and its
runs in [runs/release_1_3.rst](runs/release_1_3.rst). The 1.05 GHz part is
built as released: its final DEF equals release 1.2's byte for byte, and
its committed models changed only in their first line. `make signoff` of
the part on a clean checkout of 5e6e845 (run rel13-p, 41 minutes) ended in
SIGNOFF PASS (29 passed) with every own check passing and the figures of
signoff-8. After the later flow changes, which touch the part only through
settings that it leaves empty, `make signoff` of the part on a clean
checkout of 74ef651 (run rel13c-p, 50 minutes) again gave release 1.2's
final DEF byte for byte, SIGNOFF PASS (29 passed), every own check
passing and the figures of signoff-8.

Release 1.3 was first cut at bad3019 (runs rel13-g and rel13-r, SIGNOFF
PASS, setup +10.5 ps). Built with placement seed 2, that flow missed setup
by 2.8 ps at the fill gate's enable, so the grade's closure rested on one
placement. Commit 1f8c20d gives the buffers below the 14 port gates
BUFx16f, so that the pads can clock the gates later, and keeps the cells
of port paths out of the leakage recovery; placement seeds 1, 2 and 3 then
pass sign-off's timing at +7.7, +6.2 and +15.8 ps (runs subtree-1, seed2-b,
seed3-b; *Run record: release 1.3*, section 3.5).

`make signoff GRADE=1200` was run once on a clean checkout of e9883e9 in an
empty build folder (run rel13b-g, 45 minutes on 8 threads): it rebuilt
every stage to the GDS, built the views, ran `signoff run
signoff/seim_asr_1200.toml --record` to SIGNOFF PASS (29 passed) and ran
the project's own checks, all of which passed. Its final DEF equals that of
the development build subtree-1 byte for byte. The release run with the
release bars (`signoff run signoff/seim_asr_1200.toml --release`) on the
same build also ended in SIGNOFF PASS (30 passed, the record compared,
run rel13b-r, 38 minutes). The main figures against release 1.2 follow.

| Figure | 1.05 GHz part (2997e9a, signoff-8) | 1.2 GHz grade (e9883e9, rel13b-g) |
|---|---|---|
| Setup slack SS / TT / FF (func) | +24.8 / +162.2 / +220.1 ps | +7.7 / +93.8 / +131.2 ps |
| Hold slack SS / TT / FF | +23.0 / +18.0 / +7.9 ps | +21.5 / +15.3 / +8.5 ps |
| Cell area, utilization of the scan netlist | 16,282 um2, 61.53% | 16,525 um2, 61.92% |
| RVT / LVT / SLVT of the final netlist | 84.6 / 12.0 / 3.3% | 89.0 / 7.9 / 3.1% (79.0 / 13.1 / 8.0% before leakage recovery) |
| Power and leakage at TT | 178.2 mW, 3.18 mW (workload) | 203.4 mW, 3.18 mW (workload); flow's report 177.48 -> 176.40 mW and leakage 3.228 -> 3.169 mW across the leakage recovery |
| Static drop | 1.64% (11.5 mV) | 1.88% (13.1 mV) |
| Hold cells, delay cells by repair | 8,113, 7,779 | 8,133, 7,478 |
| Clock insertion at SS, skew, port skew | 0.361 ns, 37.7 ps, 16.8 ps | 0.376 ns, 50.2 ps, 26.2 ps |
| Router violations, die area | 0, 78,397 um2 | 0, 78,397 um2 |

The grade closes by these steps, each set in flow/settings_1200.tcl or by
the grade's make variables so that the part's build stays as released:
the global-route stage repairs on the routes' estimates (stale placement
estimates after the SRAM clock pads had hidden up to 110 ps on the lanes'
output words); the ECO may resize routed cells, which it had locked; setup
repair prices 1% of the period at up to 10% of area and may rebuild logic;
the 14 clock gates that a port enables are moved towards their pins,
swapped to SLVT after the tree, given BUFx16f below them and clocked later
within the port window; `test_mode` and `core_rst_n` run on fixed buffer
trees; hold pads keep 8 ps of setup; the SRAM inputs are repaired with
21 ps of hold uncertainty, from the measured difference to sign-off's
extraction (18.4 ps); and a leakage recovery returns 12,322 data cells,
none on a port path, to a higher Vt after the ECO. The metal-only ECO
stage takes the grade from the layout that it starts from and refuses
another (specification, section 20.5).

Because the new limits file is locked, a commit before release 1.3 fails
the lock check when it is signed off beside today's locked files, and only
that check. An older release is reproduced with the limits files of its
own commit.

## Release 1.2

Release 1.2 is commit 2997e9a. It keeps the RTL, the outline, the
constraints' budgets and the testbench of release 1.1, and adds 1,496
spare cells in 68 groups on a 20 um grid over the rowed logic areas, fixed
after the stitch and kept out of every repair (specification, section
14.16), so that a late logic fix can be made in the metals alone. The flow
now reads the constraints after the parasitics in every stage, as sign-off
does, keeps hold pads off a port stem that also feeds a clock gate,
repairs setup on the routes in the ECO, and aims the SRAM branches 50 ps
early. A metal-only ECO stage takes a change list on the spares of a
released layout (specification, section 20), and two rehearsal ECOs prove
it. The runs are recorded in [runs/release_1_2.rst](runs/release_1_2.rst)
and the rehearsals in [eco/README.rst](eco/README.rst).

`make signoff` was run once on a clean checkout of 2997e9a in an empty
build folder (run signoff-8): it rebuilt every stage to the GDS, built the
views, ran `signoff run signoff/seim_asr.toml --record` to SIGNOFF PASS
(29 passed) and ran the project's own checks, all of which passed.
The release run with the release bars (`signoff run --release`) on the same
build also ended in SIGNOFF PASS (30 passed, the record compared, run
release-3). The main figures against release 1.1 follow.

| Figure | Release 1.1 (336e828, signoff-7) | Release 1.2 (2997e9a, signoff-8) |
|---|---|---|
| Final netlist instances | 109,220 | 110,796, of them 1,496 spares |
| Delay cells inserted by repair (census) | 8,061 | 7,779 (spares apart) |
| Cell area | 16,125 um2 | 16,282 um2, spares included |
| Power at TT (workload), leakage | 177.61 mW, 3.17 mW | 178.25 mW, 3.18 mW |
| Setup slack SS / TT / FF (func) | +20.9 / +161.2 / +221.3 ps | +24.8 / +162.2 / +220.1 ps |
| Hold slack SS / TT / FF | +17.5 / +17.9 / +8.5 ps | +23.0 / +18.0 / +7.9 ps |
| Router violations | 0 | 0 |
| die_area_um2 (goal 78,400) | 78,397 | 78,397 |

The rehearsal ECOs test the ECO flow and change no release: each patches
a copy of the RTL, builds by its own target (`make eco-tracker`, `make
eco-bank`) outside `make signoff`, and is signed off as a variant of its
own against the final DEF of release 1.2.

Both rehearsals were signed off with their own configurations,
`signoff/seim_asr_eco_tracker.toml` and `signoff/seim_asr_eco_bank.toml`,
with frozen, equiv, rtl, timing at SS, TT and FF in both modes, routing,
DRC and LVS among the checks. The tracker change (one spare AND2 on the
west arm) rerouted 5 nets on M1 to M7, and the bank change (nine spares,
one of them a flop clocked from a leaf of the routed tree) rerouted 21 nets
on M1 to M5. No cell was added, moved or resized in either. Bank: SIGNOFF
PASS, 29 passed (run eco-bnk-1). Tracker: SIGNOFF PASS, 29 passed (run eco-trk-2). The cell audit,
routed chain check, routed scan shift and routed clock table passed on
both ECO netlists.

## Release 1.1

Release 1.1 is commit 336e828. It keeps the RTL, the outline and the
constraints of release 1.0 and changes how the layout repairs hold: the
scan chains are re-ordered on the clock tree, so that consecutive flops
share a leaf clock buffer wherever they can; the earlier stages repair only
where the routes would still miss; repair keeps nothing in hand above its
margin; chains of delay cells are merged into fewer, larger ones; the flow
extracts closer to sign-off, and the ECO's hold margin is derived by class
from the measured difference and repeated until the routes meet it. The
causes, the fixes and their figures are recorded in
[runs/hold_01.rst](runs/hold_01.rst), and the release runs in
[runs/release_1_1.rst](runs/release_1_1.rst).

`make signoff` was run once on a clean checkout of 336e828 in an empty
build folder (run signoff-7): it rebuilt every stage to the GDS, built the
views, ran `signoff run signoff/seim_asr.toml --record` to SIGNOFF PASS
(29 passed) and ran the project's own checks, all of which passed. The
release run with the release bars (`signoff run --release`) on the same
build also ended in SIGNOFF PASS (30 passed, the record compared, run
release-2). The main figures against release 1.0 follow.

| Figure | Release 1.0 (f394c24, signoff-6) | Release 1.1 (336e828, signoff-7) |
|---|---|---|
| Final netlist instances | 126,722 | 109,220 |
| Delay cells (HB1 to HB4) in the final netlist | 25,476 | 8,061 |
| Cells that hold repair put in (census) | 25,750 | 8,231 |
| Cell area | 17,163 um2 | 16,125 um2 |
| Power at TT (workload), leakage | 177.83 mW, 3.17 mW | 177.61 mW, 3.17 mW |
| Setup slack SS / TT / FF (func) | +39.2 / +162.7 / +221.4 ps | +20.9 / +161.2 / +221.3 ps |
| Hold slack SS / TT / FF | +25.6 / +23.8 / +12.7 ps | +17.5 / +17.9 / +8.5 ps |
| Router violations | 0 | 0 |
| die_area_um2 (goal 78,400) | 78,397 | 78,397 |

## Release 1.0

Release 1.0 is commit f394c24; the repository holds no tag for it, so
the commit names it. `make signoff` on a clean checkout of it gave SIGNOFF
PASS with every own check passing (run signoff-6), and so did the release
run; both are recorded in [runs/release_1_0.rst](runs/release_1_0.rst).
It stays buildable from its commit.

## Hand-off views

The hand-off views are built by `make views` into `build/layout/views`
(`make views GRADE=1200` into `build/grade_1200/layout/views` for the
1.2 GHz grade): the GDS, the abstract LEF of the L, timing models at SS, TT
and FF, the final netlist, the SPEF and an SDC for each mode and corner.
The LEF and the notch pin order, which both grades share, and the part's
three models are committed in [views/](views), the grade's models in
[views/1200/](views/1200); each grade's rebuilt check holds its own models
and the shared files to its build. How to use them is written in the
integration notes ([doc/integration.rst](doc/integration.rst), section 12
on the grades).

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/runs.rst](runs/runs.rst) and [runs/release_1_5.rst](runs/release_1_5.rst).
Rel15-p2 and rel15-g2 are `make signoff` of the part and `make signoff
GRADE=1200` of the grade on 2a52511, both on the RTL of 98c2dbf and the
flow of e2e48ce, each with the whole `signoff run` and the project's own
checks on the same build. The figures of release 1.4 (rel14-p, rel14-g) are
in [runs/release_1_4.rst](runs/release_1_4.rst).

| Target | Limit | 1.05 GHz part (rel15-p2) | 1.2 GHz grade (rel15-g2) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| Sign-off slack, func, SS / TT / FF setup | not negative | +9.9 / +141.1 / +202.6 ps | +8.6 / +86.9 / +126.0 ps |
| Hold at SS / TT / FF, both modes | not negative (ECO aims at +5 ps at FF) | +18.8 / +16.4 / +9.0 ps | +14.4 / +16.2 / +8.9 ps |
| Sustained throughput at 95% hits (bench, test=workload) | at least 2.4 per cycle | 2.516 | 2.516 |
| Peak throughput (test=peak,install_clear) | 4.0 per cycle | 4.0 | 4.0 |
| Hit latency (test=latency,output_slot) | at most 9 cycles | 8 | 8 |
| Die area (bounding box of the L) | at most 78,400 um2 | 78,397 (321.192 x 244.080 um, frozen outline) | the same |
| Standard-cell instances | about 85,000 | 92,492 synthesized, 115,037 placed in the final layout | 91,569 synthesized, 113,833 placed in the final layout |
| Cell area of the final netlist | none beyond the utilization | 16,683 um2 | 16,896 um2 |
| Utilization of the scan netlist | 62 +- 1.5% | 62.59% | 62.36% |
| Line and branch coverage | at least 90% | 99.0% lines, 98.1% branches | 99.0% lines, 98.1% branches |
| Mutants caught | at least 85% of all, 70% of control | 96.7% of all, 90% of control | 96.7% of all, 85% of control |
| Router violations, DRC markers judged | 0 | 0, 0 | 0, 0 |
| Workload power at TT, leakage | none | 179.2 mW, leakage 3.17 mW | 204.5 mW, leakage 3.21 mW |
| Static IR drop | within 3% | 1.65% (11.5 mV) | 1.90% (13.3 mV) |
| Clock insertion at SS, skew, port skew, clock slew | slew at most 60 ps | 0.381 ns, 48.4 ps, 16.8 ps, 35.0 ps | 0.395 ns, 57.9 ps, 31.6 ps, 44.8 ps |
| Routed clock table, register skew at SS / FF, SRAMs from their target | at most 60 ps, 15 ps | 49.2 / 39.7 ps, within 15 ps | 59.0 / 49.3 ps, within 15 ps |
| Scan chains | 16 core_clk chains, one cmd_clk chain, spare flops off them | shifted on the routed netlist (passed) | the same |
| Timing models against flat timing | within -6 and +1 ps a port | passed at SS, TT and FF, largest difference -0.80 ps | passed at SS, TT and FF, largest difference -0.79 ps |
| Committed views | equal to the rebuilt | equal (rebuilt pass) | equal (rebuilt pass) |
| Own checks of the release run | all pass | all passed | all passed |

## Status

The RTL is frozen at commit 98c2dbf (see the specification, section 19).
The outline of section 13.1, sized on the netlist of d001f05, stays: a
bounding box of 321.192 x 244.080 um with a notch of 160.056 x 123.120 um,
an L of 58,690 um2, and die_area_um2 = 78,397 as sign-off reports it.

Closed: the specification and interface, the two protocol models, the
reference model, the full RTL with the five faults of release 1.4 mended,
the self-checking testbench (twelve runs, carrying directed tests after
their own, and the reset unit bench), the approved cell list and its audit,
constraints for `func` and `shift`, synthesis, the L floorplan with its
power grid and clock strips, scan swap and stitch (16 core_clk chains, one
cmd_clk chain), spare cells, placement, clock trees with the SRAM clocks
built to a stated arrival, scan chains re-ordered on the clock tree, global
and detailed route, the ECO on the routed block in rounds, fill, the GDS,
the hand-off views, the integration notes, the metal-only ECO stage, and
the 1.2 GHz grade with its own design file, views, leakage recovery and
setup touch-up.

Both grades' whole sign-off ends in SIGNOFF PASS with every own check at
2a52511: the 1.05 GHz part in rel15-p2 and the 1.2 GHz grade in rel15-g2.

Open: the rows left in
[signoff/pending](signoff/pending) are the project's own and list the
known weaknesses of the testbench (mutants 20 and 94, and windows that the
ports cannot show) and the grade's other placement
seeds. What sign-off leaves out is written in its notes, of which these
matter most: the SRAM timing views are typical only, so paths through the
SRAMs are estimates; DRC runs on sampled windows; some compare points of
the RTL check rest on random simulation; the crossing of the asynchronous
reset assert into the synchronous resets is listed with a reason and not
verified, and the reset handshake of the FIFOs that the reason rests on is
tested by the reset unit bench and the core_reset run. The findings that
stay open are these:

- On the RTL of 98c2dbf the grade was built with placement seed 1 only.
  Seeds 2 and 3 passed sign-off's timing on release 1.3's RTL, where the
  flow's own `test_mode` bound to the gated outputs (specification,
  section 17), which sign-off does not time, read -30.3 ps on seed 2
  (signoff/pending, grade_1200_seed).
- The SRAM inputs of the longest clock feed, u_bank1.u_way3, read hold up
  to 28.9 ps better on the flow's extraction than on sign-off's, whose
  clock reaches that SRAM 34 ps later (part, rel14-p1); the grade measured
  18.4 ps on its build g12. The part's ECO takes 30 ps of hold uncertainty
  at the SRAM clock pins and the grade's 21 ps. The cause of the later
  clock at sign-off is not removed, and a new layout may need the margin
  set again.
- The flow's port budgets, read with both corners loaded, take other
  reference registers than a session of one corner. The grade's setup
  touch-up times mode `func` at SS alone and lowers Vt on the paths under
  10 ps, but the ECO and the leakage recovery still time on the flow's
  constraints, and the leakage recovery leaves the cells of port paths
  alone rather than timing each mode in its own session. The part has no
  touch-up.
- The lanes' slot words spread along the whole south band while their
  output registers stand by the rsp pins, so the paths between them are
  long and crowd the corner east of the south payload pair. Estimating
  them on the routes before the global-route repair closed the route of
  both grades; moving the slot words nearer their outputs was not tried.
- The part's setup at SS fell from +49.8 ps in release 1.4 to +9.9 ps
  (rel15-p2). Its worst end is the reset path from core_rst_n to
  req0_ready under its one-period bound, which arrives 75 ps later than in
  release 1.4 (rel14-p): 58 ps more in the reset stem's buffers and 17 ps
  more in the ready logic behind it. Why the stem grew was not studied.
- The leakage recovery leaves registers and clock gates at their Vt; the
  SRAMs hold most of the leakage.
- The grade's metal-only test cases, the leakage test's case and the
  rehearsal ECOs were chosen on the layouts of releases 1.2 and 1.3 and
  were not run on the layouts of release 1.4. The part's ECO stage tests
  run in CI on the new layout, with the hold case's source named by a
  register's pin (678f4ca).
- A metal-only change routes each touched net anew, so joining a long net
  takes all its old layers.
- The 9.3 ps of model pessimism at rsp3_ready on the layout of 4ad575c
  was not reproduced, that layout being gone; the cause found on the
  release 1.4 layouts (82c2f0b) is of the same port, edge and direction.
- The models cannot show two rules of the new slot scheme (the two free
  slots that a request needs, and that a fetch again is neither merged
  nor installed); the protocol models document lists them.
- At 112 entries and a 224-cycle round trip the throughput model needs at
  least 28 fetch credits for 2.4 resolutions per cycle; the fabric's credit
  count is not a stated requirement. While a command drains, a stalled
  output with a request in its window keeps every lane stopped until it
  moves.
- Mutants 20, 90 and 94, and 102 in the grade's run, survive within the
  bars (signoff/pending, bench_survivors_1_5). 90, in the command side's
  reset handshake, cannot be seen by a bench whose resets reach both
  synchronizers at once; 102, in the same handshake, was not analysed.
- Mutant 94 still survives the shorter mutant run of CI, so its row stays.

The figures of this README come from rel15-p2 and rel15-g2 (part and
grade, 2a52511) unless a row names another run; the figures of earlier
releases are kept in their sections and in the run records.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the check of the grade's design file against design.json (and a
drifted copy, which must fail), the reference-model tests, the cell-list
audit against a netlist
with banned and barred cells, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state check, the testbench
runs with the RTL assertions evaluated (and a planted fault, which must
fail), the reset unit bench of the command FIFOs, synthesis with the cell
audit, the layout through detailed
placement, the floorplan, bump and scan checks, the scan shift simulation
(and a cut chain, which must fail), `signoff run --early` on the placed DEF,
clock trees, global and detailed route and the ECO with a check of router
violations and routed slack, the spare check on the final database (and
spare lists with a moved or a dropped cell, which must fail), the
metal-only ECO stage on an empty and a one-gate change list, on a change
that breaks hold, and on twelve bad change lists, which it must refuse,
the routed scan chains against their order
on the clock tree, the scan shift simulation of the routed netlist (and
orders with flops swapped across chains or a first stage last, a cut chain
and wrong lengths, which must fail), the audit of the final netlist, the routed clock table, the
equivalence check of the synthesized and final netlists against the RTL,
the floorplan check against a swapped notch pin pair (which must fail), the
views with sign-off's rebuilt check, the notch pin table of the integration
notes, the timing models against flat timing (and the SS model taken as
FF, which must fail), and the 1.2 GHz grade's synthesis and layout through
placement with `signoff run --early` on it. Other targets:

| Target | What it does |
|---|---|
| `make ... GRADE=1200` | any target for the 1.2 GHz grade, in build/grade_1200 with design_1200.json and signoff/seim_asr_1200.toml; `PLACE_SEED=N GRADE_BUILD=DIR` builds another placement draw apart |
| `make design-check` | each grade's design file against design.json, periods aside |
| `make path-budget GRADE=1200` | the period budget of the planned path classes on sign-off's SS parasitics |
| `make leakage-test GRADE=1200` | the leakage recovery's refusal of cells that keep their Vt; its case names cells of release 1.3's layout and runs at 9045459 |
| `make cdc-reset-test` | the command FIFOs alone through short core resets, with the command side's reset synchronizer reached late |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make lint` | lint of the RTL |
| `make synth` | netlist, cell counts by unit and cell audit in build/synth |
| `make place` | floorplan, power grid, scan swap and stitch, placement in build/layout |
| `make eco` | clock trees with the scan chains re-ordered on them, global and detailed route and the ECO |
| `make scan-links` | routed wire and repair cells of every scan link after the ECO |
| `make hold-census` | cells that hold repair put in, by stage, master and endpoint class, and the scan links before repair, the spares counted apart |
| `make spares-check`, `make spares-table` | the spares of the final database against the spare list, and the table of spares by region |
| `make eco-stage ECO_START=... ECO_CHANGES=... ECO_OUT=...` | the metal-only ECO of a change list on a released layout, at the periods of the layout's grade, which must be GRADE ([doc/integration.rst](doc/integration.rst), section 11) |
| `make eco-grade-test GRADE=1200` | the stage's refusal of a start of another grade, and a change that passes at 0.952 ns and fails on setup at 0.833 ns |
| `make hold-estimates` | routed hold against placement and global-route estimates of the routed netlist |
| `make hold-correlation` | the flow's hold at FF on its own extraction against sign-off's (needs a `signoff run --only slack`) |
| `make gds` | fill, the final DEF and the GDS |
| `make views` | the hand-off views in build/layout/views; `make views-update` copies the committed ones into views/ |
| `make bumps` | the supply bumps that sign-off takes as power sources |
| `make layout-image`, `make routed-image` | the layout pictures in doc/ |
| `make eco-tracker`, `make eco-bank` | a rehearsal ECO: the patched RTL of eco/NAME, its synthesis, the metal-only ECO on build/layout into build/eco/NAME and the own checks on it; `make eco-signoff-NAME` signs it off ([eco/README.rst](eco/README.rst)); made on release 1.2's layout, they run at 9045459 |
| `make signoff` | the release run: every stage to the GDS, the views, the whole `signoff run --record`, and the scan shift, routed scan chain, four-state, cell audit, floorplan, routed clock table, bump and model checks on that build, with one summary (about 45 minutes on 8 threads) |

build/ is a working folder; each stage is redone when the content of its
inputs changes.

The two rehearsal ECOs test the metal-only ECO flow on the layout of
release 1.2 and change no release. They patch a copy of the RTL, build by
their own targets, are not part of `make signoff` or CI, and run at commit
9045459.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every result. The synthesis, layout, simulation and equivalence tools and
their versions are listed in [tools/README.rst](tools/README.rst); all
their commands stand in tools/. Open tools (OpenROAD for pictures, KLayout's
Python module for the GDS stream, Verilator for lint and the bench, Rumur
for the protocol models) and Python 3 do the rest.

## Documents

The specification is in [doc/](doc/index.rst): the design specification,
the interface, the integration notes, the design review, the protocol
models, the throughput model and the test plan.
