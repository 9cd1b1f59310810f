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
ASAP7 at 1.05 GHz (core_clk 0.952 ns, cmd_clk 1.25 ns), with 24 SRAM macros
on an L-shaped outline whose north-east notch holds the coherence agent.

<img src="doc/layout_routed.png" alt="routed seim_asr" width="420">

The picture is the routed block after the ECO stage, built from commit
2997e9a (`make routed-image`): way SRAMs along the north edge of the west
arm and under the notch, each row with its clock strip above it, context
SRAMs beside the lanes on the west edge, payload SRAMs at the south edge
and the mouth of the south arm.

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

The hand-off views are built by `make views` into `build/layout/views`:
the GDS, the abstract LEF of the L, timing models at SS, TT and FF, the
final netlist, the SPEF and an SDC for each mode and corner. The LEF, the
three models and the notch pin order are committed in [views/](views), and
sign-off's rebuilt check holds them to each new build. How to use them is
written in the integration notes ([doc/integration.rst](doc/integration.rst)).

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
hand-off views, the integration notes, and the metal-only ECO stage with
its two rehearsals. The final netlist is proved equal to the RTL, and the
whole sign-off run ends in SIGNOFF PASS in both modes at SS, TT and FF. The
level is flat, so its own timing is its flat timing.

Open: no sign-off item. The rows left in [signoff/pending](signoff/pending)
are the project's own and list the known weaknesses of the testbench
(mutants 20 and 94, and windows that the ports cannot show). What sign-off
leaves out is written in its notes, of which these matter most: the SRAM
timing views are typical only, so paths through the SRAMs are estimates;
DRC runs on sampled windows (165 of the die's 825 in signoff-8); 71 of
78,602 compare points of the RTL check rest on random simulation; the
crossing of the asynchronous reset assert into the synchronous resets is
listed with a reason and not verified. The findings that stay open are
these:

- The lanes' output-word paths lose up to 60 ps from global route to the
  routes. The ECO's setup repair mends them in release 1.2, but the same
  flow without the spares (run nospare-1) ended at -42.4 ps at SS on one
  of them, where the ECO's repair stopped because it weighed each further
  step as costing more area than it gained. Setup closure therefore still
  depends on the placement and on that trade-off, which the flow leaves at
  the tool's default.
- The flow's own bound from `test_mode` to the outputs holds because the
  global-route stage keeps its buffers, and is not built in (specification,
  section 17).
- The hold difference of the flow's extraction to sign-off's at SRAM inputs
  grew to 18.8 ps in release 1.2, past the 15 ps that the ECO's SRAM margin
  allows; the SRAM inputs keep +12.5 ps at sign-off (section 6 of the
  release record).
- A metal-only change routes each touched net anew, so joining a long net
  takes all its old layers (M1 to M7 for the tracker rehearsal).
- Neither rehearsal changes what the testbench sees, so their equivalence
  proofs alone check the ECO netlists' function.
- Mutant 94 was proved equivalent in signoff-8, as its row argues, but
  still survives the shorter mutant run of CI, so its row stays.

The figures of this README come from signoff-8 on commit 2997e9a unless a
row names another run.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference-model tests, the cell-list audit against a netlist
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
notes, and the timing models against flat timing (and the SS model taken as
FF, which must fail). Other targets:

| Target | What it does |
|---|---|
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
