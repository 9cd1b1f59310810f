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

The pictures are the routed block after the ECO stage, the 1.05 GHz part
built from commit 2997e9a (`make routed-image`) and the 1.2 GHz grade from
commit e9883e9 (`make routed-image GRADE=1200`): way SRAMs along the north
edge of the west arm and under the notch, each row with its clock strip
above it, context SRAMs beside the lanes on the west edge, payload SRAMs at
the south edge and the mouth of the south arm.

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
[runs/runs.rst](runs/runs.rst). Signoff-8 is the whole `signoff run` of the
release 1.2 build (commit 2997e9a), with `--record`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput at 95% hits | at least 2.4 per cycle | 2.593 | signoff-8 bench (test=workload), 2997e9a |
| Peak throughput | 4.0 per cycle | 4.0 | signoff-8 bench (test=peak,install_clear), 2997e9a |
| Hit latency | at most 9 cycles | 8 | signoff-8 bench (test=latency,output_slot), 2997e9a |
| Die area (bounding box of the L) | at most 78,400 um2 | 78,397 (321.192 x 244.080 um, frozen outline) | signoff-8 goals, 2997e9a |
| Standard-cell instances | about 85,000 | 89,432 synthesized (TRACKER_ENTRIES = 24), 110,772 in the final netlist, 1,496 of them spares | cell audit of every netlist, signoff-8 build, 2997e9a |
| Banned cells and cells barred by the flow | 0 | 0 in the synthesized, placed, clock-tree and final netlists | cell audit, signoff-8 build, 2997e9a |
| SLVT share | at most 28% | 3.33% of the final netlist | cell audit, signoff-8 build, 2997e9a |
| Utilization of the L | 62% | 61.53% of the area left for cells (62.23% with the spares) | floorplan check, signoff-8 build, 2997e9a |
| Spare cells | about 1% of the cell area | 1,496 cells, 162.6 um2, in 68 groups; all unchanged on the final database | spare check, signoff-8 build, 2997e9a |
| Delay cells inserted by repair | at most 10,000 | 7,779 (8,113 hold cells), the spares counted apart | hold census (`make hold-census`) of int-3, whose final database equals signoff-8's, 2997e9a |
| Cell area | at most 16,400 um2 | 16,282 um2 with the spares | signoff-8, 2997e9a |
| Detailed route and ECO | no violations | 0 router violations | signoff-8 build, 2997e9a |
| Sign-off slack, func and shift, SS, TT and FF | not negative | setup +0.025 ns (func, SS), hold +0.008 ns (FF); all 42 slack items pass (SRAM paths are estimates: typical-only views) | signoff-8, 2997e9a |
| ECO hold margin kept at sign-off | at least 5 ps at FF in both modes | +7.9 ps | signoff-8, 2997e9a |
| SRAM clock arrival | 20 ps before the register mean at SS, within 15 ps | 357.0 to 374.0 ps against a mean of 385.4 ps (mean offset -20.3 ps) | routed clock table, signoff-8 build, 2997e9a |
| Scan chains | 16 core_clk chains of 1,548 or 1,549, one cmd_clk chain of 313, spare flops off them | as listed; chain order, shift and cut chain checked on the routed netlist | scan checks, signoff-8 build, 2997e9a |
| Clock trees | clock-pin slew at most 60 ps at TT, port registers near the mean | slew 27.2 ps, skew 37.7 ps, port skew 16.8 ps, insertion 0.361 ns at SS; 16 of 16 items pass | signoff-8, 2997e9a |
| Slew, capacitance, port buffers | met | met | signoff-8, 2997e9a |
| Workload power | none | 178.2 mW at TT, leakage 3.18 mW, of which 151.4 mW is in the SRAMs (their Liberty power and the stated macro power) | signoff-8, 2997e9a |
| Static IR drop | within 3% | 1.32% VDD, 1.64% VSS (11.5 mV), fed at the 72 bumps | signoff-8, 2997e9a |
| DRC, LVS | clean | 0 judged markers on 165 of 825 windows; LVS traced clean, SRAMs as black boxes | signoff-8, 2997e9a |
| Line and branch coverage | at least 90% | 98.9% lines, 97.8% branches | signoff-8, 2997e9a |
| Mutants | caught | 29 of 30, 20 of 20 control (survivor listed in signoff/pending) | signoff-8, 2997e9a |
| Timing models against flat timing | within -6 and +1 ps a port | at most -0.61 ps (SS), -0.51 ps (TT), -0.37 ps (FF) | model check, signoff-8 build, 2997e9a |
| Committed views | equal to the rebuilt | LEF, three models and pin order equal (rebuilt, 5 of 5) | signoff-8, 2997e9a |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed, 5 not applicable) | signoff-8, 2997e9a |

The targets of the 1.2 GHz grade, from run rel13b-g (`make signoff
GRADE=1200` on a clean checkout of e9883e9), are listed below.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at SS, TT and FF | SIGNOFF PASS (29 passed, 5 not applicable) | rel13b-g, e9883e9 |
| Sign-off slack at 0.833 ns | not negative | setup +7.7 ps (func, SS, fil_data[42] to u_fill_link.fill[42]), hold +8.5 ps (FF, a tracker record register) | rel13b-g, e9883e9 |
| Hold at FF in both modes | at least +5 ps | +8.5 ps | rel13b-g, e9883e9 |
| Delay cells inserted by repair | at most 10,000 | 7,478 (8,133 hold cells), the spares counted apart | hold census of the development build subtree-1, whose final DEF equals rel13b-g's |
| SLVT share, banned and barred cells | at most 28%, none | 0.84% to 7.98% in the five netlists, 3.06% in the final one; none banned or barred, the leakage recovery's netlist included | cell audit, rel13b-g |
| Static drop | within 3% | 1.88% (13.1 mV), macro power scaled by the access rate | rel13b-g |
| Router violations | 0 | 0 | rel13b-g |
| Utilization of the scan netlist | 62 +- 1.5% | 61.92% | floorplan check, rel13b-g |
| Outline, LEF, notch pin order | equal to release 1.2's | equal (rebuilt check of the grade: LEF and pin order line by line) | rel13b-g |
| Spares | as in release 1.2, unchanged on the final database | 1,496 in 68 groups, all unchanged | spare check, rel13b-g |
| Scan chains | 16 core_clk chains, one cmd_clk chain | 1,548 or 1,549 and 313, shifted on the routed netlist | scan checks, rel13b-g |
| Throughput, latency | 2.4 per cycle, at most 9 cycles | 2.593, 8 cycles | rel13b-g bench at 0.833 ns |
| Timing models against flat timing | within -6 and +1 ps a port | passed at SS, TT and FF | model check, rel13b-g |
| Other placement seeds | closure not resting on one placement | seed 2: setup +6.2 ps at SS, hold +7.8 ps; seed 3: +15.8 and +8.4 ps (sign-off's timing alone); the flow's own `test_mode` bound reads -30.3 ps on seed 2, open | seed2-b, seed3-b, 1f8c20d |

## Status

The RTL is frozen at commit d001f05 (see the specification, section 19),
with the outline of section 13.1: a bounding box of 321.192 x 244.080 um
with a notch of 160.056 x 123.120 um, an L of 58,690 um2, and
die_area_um2 = 78,397 as sign-off reports it.

Closed: the specification and interface, the two protocol models, the
reference model, the full RTL, the self-checking testbench (twelve runs,
three of them carrying directed tests after their own), the approved cell
list and its audit, constraints for `func` and `shift`, synthesis, the L
floorplan with its power grid and clock strips, scan swap and stitch (16
core_clk chains, one cmd_clk chain), spare cells, placement, clock trees
with the SRAM clocks built to a stated arrival, scan chains re-ordered on
the clock tree, global and detailed route, the ECO on the routed block in
rounds until its setup and hold margins are met, fill, the GDS, the
hand-off views, the integration notes, the metal-only ECO stage with its
two rehearsals, and the 1.2 GHz grade with its own design file, views,
leakage recovery and ECO stage tests. The final netlists of both grades
are proved equal to the RTL, and each grade's whole sign-off run ends in
SIGNOFF PASS in both modes at SS, TT and FF. The level is flat, so its own
timing is its flat timing.

Open: no sign-off item of either grade. The rows left in
[signoff/pending](signoff/pending) are the project's own and list the
known weaknesses of the testbench (mutants 20 and 94, and windows that the
ports cannot show). What sign-off leaves out is written in its notes, of
which these matter most: the SRAM timing views are typical only, so paths
through the SRAMs are estimates; DRC runs on sampled windows; 71 of
78,602 compare points of the RTL check rest on random simulation; the
crossing of the asynchronous reset assert into the synchronous resets is
listed with a reason and not verified. The findings that stay open are
these:

- The grade's sign-off timing no longer rests on one placement (seeds 1, 2
  and 3 pass at +7.7, +6.2 and +15.8 ps), but the flow's own `test_mode`
  bound to the gated outputs (specification, section 17), which sign-off
  does not time because it holds `test_mode` at 0, reads -30.3 ps at
  `fil_credit` on seed 2 (+4.3 ps on seed 1, +15.1 ps on seed 3); it rests
  on where placement puts the reset multiplexers' logic (signoff/pending,
  grade_1200_seed). Before 1f8c20d seed 2 missed sign-off by 2.8 ps at the
  fill gate's enable, and its layout closed at 0.836 ns (run seed2-836).
  Seed 1 gave up 2.8 ps of setup to the change (+10.5 to +7.7 ps): the
  fill link's data inputs, whose registers the second clock pad makes
  later, are now its worst ends.
- The causes of the output-word loss (stale placement estimates in the
  global-route repair, and routed cells locked through the ECO's repair)
  are fixed for the grade only; the 1.05 GHz part keeps its released flow,
  whose build without spares (run nospare-1) ended at -42.4 ps at SS.
  Moving the output-word registers nearer their logic was not tried.
- The SRAM inputs read hold up to 18.4 ps (grade) and 18.8 ps (part) better
  on the flow's extraction than on sign-off's, in the clock wire of the
  longest feeds. The grade's margin is restated from the measurement (21 ps
  of hold uncertainty); the part keeps its released 15 ps, and its SRAM
  inputs keep +12.5 ps at sign-off. The cause is not removed.
- The flow's port budgets, read with both corners loaded, take other
  reference registers than a session of one corner, which read the ready
  outputs up to 10 ps worse in mode `func`, and on seed 2 far more
  (`req1_ready` +57.7 to -2.9 ps across the recovery); the leakage
  recovery keeps 25 ps and leaves the cells of port paths alone rather
  than timing each mode in its own session.
- The leakage recovery leaves registers and clock gates at their Vt
  (sequential leakage 0.023 mW); the SRAMs hold 3.09 of the 3.17 mW.
- The grade's metal-only test cases name registers and spares of its
  release layout; they were chosen on bad3019's layout and still pass on
  e9883e9's (eco-stage-test, eco-hold-test, eco-grade-test and
  eco-guard-test, run in the development build subtree-1), but a new layout
  may need them chosen again. The leakage test's case named a hold buffer
  of bad3019's layout and failed on e9883e9's until it was named again
  (85853a0); it now also holds a port-path cell.
- A metal-only change routes each touched net anew, so joining a long net
  takes all its old layers (M1 to M7 for the tracker rehearsal).
- Neither rehearsal changes what the testbench sees, so their equivalence
  proofs alone check the ECO netlists' function.
- Mutant 94 was proved equivalent in signoff-8, as its row argues, but
  still survives the shorter mutant run of CI, so its row stays.

The figures of this README come from signoff-8 on commit 2997e9a for the
1.05 GHz part and from rel13b-g on commit e9883e9 for the 1.2 GHz grade,
unless a row names another run.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the check of the grade's design file against design.json (and a
drifted copy, which must fail), the reference-model tests, the cell-list
audit against a netlist
with banned and barred cells, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state check, the testbench
runs with the RTL assertions evaluated (and a planted fault, which must
fail), synthesis with the cell audit, the layout through detailed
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
| `make leakage-test GRADE=1200` | the leakage recovery's refusal of cells that keep their Vt |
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
| `make eco-tracker`, `make eco-bank` | a rehearsal ECO: the patched RTL of eco/NAME, its synthesis, the metal-only ECO on build/layout into build/eco/NAME and the own checks on it; `make eco-signoff-NAME` signs it off ([eco/README.rst](eco/README.rst)) |
| `make signoff` | the release run: every stage to the GDS, the views, the whole `signoff run --record`, and the scan shift, routed scan chain, four-state, cell audit, floorplan, routed clock table, bump and model checks on that build, with one summary (about 45 minutes on 8 threads) |

build/ is a working folder; each stage is redone when the content of its
inputs changes.

The two rehearsal ECOs test the metal-only ECO flow on the released layout
and change no release. They patch a copy of the RTL, build by their own
targets and are not part of `make signoff`.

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
