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
f94a2cf (`make routed-image`): way SRAMs along the north edge of the west
arm and under the notch, each row with its clock strip above it, context
SRAMs beside the lanes on the west edge, payload SRAMs at the south edge
and the mouth of the south arm.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/runs.rst](runs/runs.rst). Signoff-5 is the whole `signoff run` on the
layout of commit f94a2cf, made at commit 6b3d7c2 with `--record`; its
figures are kept in [runs/signoff.csv](runs/signoff.csv) and its report is
excerpted in [runs/signoff_full_02.rst](runs/signoff_full_02.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput at 95% hits | at least 2.4 per cycle | 2.593 | signoff-5 bench (test=workload), 6b3d7c2 |
| Peak throughput | 4.0 per cycle | 4.0 | signoff-5 bench (test=peak), 6b3d7c2 |
| Hit latency | at most 9 cycles | 8 | signoff-5 bench (test=latency), 6b3d7c2 |
| Standard-cell instances | about 85,000 | 91,131 synthesized (TRACKER_ENTRIES = 24), 125,734 in the final netlist | synthesis, d001f05; cell audit of eco-01, f94a2cf |
| Banned cells in every netlist | 0 | 0 in the synthesized, placed, clock-tree and final netlists | cell audit, eco-01, f94a2cf |
| SLVT share | at most 28% | 2.56% of the final netlist | cell audit, eco-01, f94a2cf |
| Utilization of the L | 62% | 61.84% of the area left for cells by the outline, 60.99% of the rows that the floorplan check counts | floorplan check, place-04, f94a2cf |
| Placed setup WNS at SS, func | no worse than -0.048 ns | 0.000 (ideal clocks) | place-04, 94ec59d |
| Global route | no overflow | 2 tracks of overflow, within the layer reserve | groute-12, 94ec59d |
| Detailed route and ECO | no violations | 0 router violations | route-03, eco-01, f94a2cf |
| Sign-off slack, func and shift, SS and FF | not negative | setup +0.026 ns (func, SS), hold +0.003 ns (FF); all 42 slack items pass (SRAM paths are estimates: typical-only views) | signoff-5, f94a2cf |
| Clock trees | clock-pin slew at most 60 ps at TT, port registers near the mean | slew 31.7 ps, skew 45.4 ps, port skew 24.5 ps, insertion 0.356 ns at SS; 16 of 16 items pass | signoff-5, f94a2cf |
| Slew, capacitance, port buffers | met | met | signoff-5, f94a2cf |
| Workload power | none | 177.5 mW at TT, of which 151.4 mW is in the SRAMs (their Liberty power and the stated macro power) | signoff-5, f94a2cf |
| Static IR drop | within 3% | 1.30% VDD, 1.65% VSS (11.5 mV), fed at the 72 bumps | signoff-5, f94a2cf |
| DRC, LVS | clean | 0 judged markers on 165 of 825 windows; LVS traced clean, SRAMs as black boxes | signoff-5, f94a2cf |
| Line and branch coverage | at least 90% | 98.9% lines, 97.8% branches | signoff-5 coverage, 6b3d7c2 |
| Mutants | caught | 26 of 30, 19 of 20 control (survivors listed in signoff/pending) | signoff-5, 6b3d7c2 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, 6 not applicable) | signoff-5, f94a2cf layout at 6b3d7c2 |

## Status

The RTL is frozen at commit d001f05 (see the specification, section 19),
with the outline of section 13.1: a bounding box of 321.192 x 244.080 um
with a notch of 160.056 x 123.120 um, an L of 58,690 um2, and
die_area_um2 = 78,397 as sign-off reports it.

Closed: the specification and interface, the two protocol models, the
reference model, the full RTL, the self-checking testbench (twelve runs),
the approved cell list and its audit, constraints for `func` and `shift`,
synthesis, the L floorplan with its power grid and clock strips, scan swap
and stitch (16 core_clk chains, one cmd_clk chain), placement, clock trees,
global and detailed route, the ECO on the routed block, fill and the GDS.
The final netlist is proved equal to the RTL, and the whole sign-off run
ends in SIGNOFF PASS in both modes at SS and FF. The level is flat, so its
own timing is its flat timing.

Open: no sign-off item. The rows left in [signoff/pending](signoff/pending)
are the project's own and list the known weaknesses of the testbench (mutant
survivors and windows that the ports cannot show). What sign-off leaves out
is written in its notes, of which these matter most: the SRAM timing views
are typical only, so paths through the SRAMs are estimates; DRC runs on 165
of the die's 825 windows; 73 of 78,602 compare points of the RTL check rest
on random simulation; the crossing of the asynchronous reset assert into the
synchronous resets is listed with a reason and not verified. The
release run (`signoff run --release`) has not been made.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference-model tests, the cell-list audit against a banned
netlist, `signoff run --only lock,design,bench,coverage,mutants`, the
four-state check, the testbench runs with the RTL assertions evaluated (and
a planted fault, which must fail), synthesis with the cell audit, the layout through
detailed placement, the floorplan, bump and scan checks, the scan shift
simulation (and a cut chain, which must fail), `signoff run --early` on the
placed DEF, clock trees, global and detailed route and the ECO with a check
of router violations and routed slack, the scan shift simulation of the
routed netlist, the audit of the final netlist and the equivalence check
of the synthesized and final netlists against the RTL. Other targets:

| Target | What it does |
|---|---|
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make lint` | lint of the RTL |
| `make synth` | netlist, cell counts by unit and cell audit in build/synth |
| `make place` | floorplan, power grid, scan swap and stitch, placement in build/layout |
| `make eco` | clock trees, global and detailed route and the ECO |
| `make gds` | fill, the final DEF and the GDS |
| `make bumps` | the supply bumps that sign-off takes as power sources |
| `make layout-image`, `make routed-image` | the layout pictures in doc/ |
| `make signoff` | the whole sign-off run (about 90 minutes on 8 threads) |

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
the interface, the design review, the protocol models, the throughput
model and the test plan.
