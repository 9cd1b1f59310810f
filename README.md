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
f394c24 (`make routed-image`): way SRAMs along the north edge of the west
arm and under the notch, each row with its clock strip above it, context
SRAMs beside the lanes on the west edge, payload SRAMs at the south edge
and the mouth of the south arm.

## Release 1.0

Release 1.0 is commit f394c24; the repository holds no tag for it, so
the commit names it. `make signoff` was run once
on a clean checkout of it in an empty build folder (run signoff-6): it
rebuilt every stage to the GDS, the ECO included, built the views, ran
`signoff run signoff/seim_asr.toml --record` to SIGNOFF PASS and ran the
project's own checks, all of which passed. The figures below come from that
run and are kept in [runs/signoff.csv](runs/signoff.csv); the record is
[runs/release_1_0.rst](runs/release_1_0.rst). The release run with the
release bars (`signoff run --release`) on the same build also ended in
SIGNOFF PASS (30 passed, the record compared), and is recorded there too.

The hand-off views are built by `make views` into `build/layout/views`:
the GDS, the abstract LEF of the L, timing models at SS, TT and FF, the
final netlist, the SPEF and an SDC for each mode and corner. The LEF, the
three models and the notch pin order are committed in [views/](views), and
sign-off's rebuilt check holds them to each new build. How to use them is
written in the integration notes ([doc/integration.rst](doc/integration.rst)).

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/runs.rst](runs/runs.rst). Signoff-6 is the whole `signoff run` of the
release build (commit f394c24), with `--record`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput at 95% hits | at least 2.4 per cycle | 2.593 | signoff-6 bench (test=workload), f394c24 |
| Peak throughput | 4.0 per cycle | 4.0 | signoff-6 bench (test=peak,install_clear), f394c24 |
| Hit latency | at most 9 cycles | 8 | signoff-6 bench (test=latency,output_slot), f394c24 |
| Die area (bounding box of the L) | at most 78,400 um2 | 78,397 (321.192 x 244.080 um, frozen outline) | signoff-6 goals, f394c24 |
| Standard-cell instances | about 85,000 | 89,432 synthesized (TRACKER_ENTRIES = 24), 126,698 in the final netlist | cell audit of every netlist, signoff-6 build, f394c24 |
| Banned cells and cells barred by the flow | 0 | 0 in the synthesized, placed, clock-tree and final netlists | cell audit, signoff-6 build, f394c24 |
| SLVT share | at most 28% | 2.87% of the final netlist | cell audit, signoff-6 build, f394c24 |
| Utilization of the L | 62% | 61.53% of the area left for cells (61.33% by the outline's count) | floorplan check, signoff-6 build, f394c24 |
| Detailed route and ECO | no violations | 0 router violations | signoff-6 build, f394c24 |
| Sign-off slack, func and shift, SS, TT and FF | not negative | setup +0.039 ns (func, SS), hold +0.013 ns (FF); all 42 slack items pass (SRAM paths are estimates: typical-only views) | signoff-6, f394c24 |
| ECO hold margin kept at sign-off | at least 5 ps at FF | +12.7 ps | signoff-6, f394c24 |
| SRAM clock arrival | 20 ps before the register mean at SS, within 15 ps | 366.7 to 389.3 ps against a mean of 395.5 ps (mean offset -21.1 ps) | routed clock table, signoff-6 build, f394c24 |
| Clock trees | clock-pin slew at most 60 ps at TT, port registers near the mean | slew 33.8 ps, skew 44.6 ps, port skew 12.8 ps, insertion 0.366 ns at SS; 16 of 16 items pass | signoff-6, f394c24 |
| Slew, capacitance, port buffers | met | met | signoff-6, f394c24 |
| Workload power | none | 177.8 mW at TT, of which 151.4 mW is in the SRAMs (their Liberty power and the stated macro power) | signoff-6, f394c24 |
| Static IR drop | within 3% | 1.30% VDD, 1.64% VSS (11.5 mV), fed at the 72 bumps | signoff-6, f394c24 |
| DRC, LVS | clean | 0 judged markers on 165 of 825 windows, and on 165 more each with seeds 2 and 3 (about 257 distinct windows in all); LVS traced clean, SRAMs as black boxes | signoff-6, drc-seed2, drc-seed3, f394c24 |
| Line and branch coverage | at least 90% | 98.9% lines, 97.8% branches | signoff-6, f394c24 |
| Mutants | caught | 29 of 30, 19 of 20 control (survivors listed in signoff/pending) | signoff-6, f394c24 |
| Timing models against flat timing | within -6 and +1 ps a port | at most -0.73 ps (SS), -0.41 ps (FF) | model check, signoff-6 build, f394c24 |
| Committed views | equal to the rebuilt | LEF, three models and pin order equal (rebuilt, 5 of 5) | signoff-6, f394c24 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed, 5 not applicable) | signoff-6, f394c24 |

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
core_clk chains, one cmd_clk chain), placement, clock trees with the SRAM
clocks built to a stated arrival, global and detailed route, the ECO on the
routed block in two rounds, fill, the GDS, the hand-off views and the
integration notes. The final netlist is proved equal to the RTL, and the
whole sign-off run ends in SIGNOFF PASS in both modes at SS, TT and FF. The
level is flat, so its own timing is its flat timing.

Open: no sign-off item. The rows left in [signoff/pending](signoff/pending)
are the project's own and list the known weaknesses of the testbench
(mutants 20 and 94, and windows that the ports cannot show). What sign-off
leaves out is written in its notes, of which these matter most: the SRAM
timing views are typical only, so paths through the SRAMs are estimates;
DRC runs on sampled windows (about 257 of the die's 825 over three draws);
72 of 78,602 compare points of the RTL check rest on random simulation; the
crossing of the asynchronous reset assert into the synchronous resets is
listed with a reason and not verified.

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
violations and routed slack, the routed scan chains against their order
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
| `make gds` | fill, the final DEF and the GDS |
| `make views` | the hand-off views in build/layout/views; `make views-update` copies the committed ones into views/ |
| `make bumps` | the supply bumps that sign-off takes as power sources |
| `make layout-image`, `make routed-image` | the layout pictures in doc/ |
| `make signoff` | the release run: every stage to the GDS, the views, the whole `signoff run --record`, and the scan shift, routed scan chain, four-state, cell audit, floorplan, routed clock table, bump and model checks on that build, with one summary (about two hours on 8 threads) |

build/ is a working folder; each stage is redone when the content of its
inputs changes.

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
