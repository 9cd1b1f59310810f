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

The picture is the routed block of the CI run on commit e84fd29 (made by
`make routed-image`): way SRAMs along the north edge of the west arm and
under the notch, context SRAMs beside the lanes on the west edge, payload
SRAMs at the south edge and the mouth of the south arm.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput at 95% hits | at least 2.4 per cycle | 2.593 | bench test=workload, c860c49 |
| Peak throughput | 4.0 per cycle | 4.0 | bench test=peak, c860c49 |
| Hit latency | at most 9 cycles | 8 | bench test=latency, c860c49 |
| Standard-cell instances | about 85,000 | 91,131 synthesized, TRACKER_ENTRIES = 24 | synthesis, d001f05 |
| Banned cells in every netlist | 0 | 0 in the synthesized, placed, clock-tree and routed netlists | cell audit, CI run on e84fd29 |
| SLVT share | at most 28% | 0.37% synthesized, 5.90% placed, 3.29% routed (117,119 instances) | cell audit, CI run on e84fd29 |
| Placed setup WNS at SS, func | no worse than -0.048 ns | 0.000 (worst endpoint +0.022 ns, ideal clocks) | CI run on e84fd29; place-03 on d001f05 gave +0.053 ns |
| Utilization of the L | 62% | 62.30% (cells after scan swap over the free L area) | floorplan check, CI run on e84fd29 |
| Setup after the clock tree, SS | met | +0.002 ns (placement parasitics) | cts-01, df8d311 |
| Hold after repair, SS and FF | met | +0.017 ns SS, +0.004 ns FF (placement parasitics) | cts-01, df8d311 |
| Global route | no overflow | 2 tracks of overflow, within the layer reserve | groute-11, d77d002 |
| Detailed route | no violations | 0 router violations; sign-off routing, placement, grid and macro checks pass | route-02, signoff-1, d77d002 |
| Setup and hold on extracted wires | met | +0.025 ns setup at SS, +0.003 ns hold at FF (flow's own extraction) | route-02, d77d002 |
| Sign-off slack, func and shift, SS and FF | not negative | all 42 slack items pass (SRAM paths are estimates: typical-only views) | signoff-timing-01, e84fd29 |
| Sign-off slew, capacitance, port buffers | met | 15 hold-buffer outputs over slew, 12 ports without a buffer | signoff-timing-01, e84fd29 |
| Static IR drop | within 3% | 1.01% VDD, 1.21% VSS (flow estimate, not sign-off) | placed drop estimate |
| Line and branch coverage | at least 90% | 98.9% lines, 97.8% branches | sign-off coverage check, c860c49 |
| Sign-off | SIGNOFF PASS | not signed off | |

## Status

Closed: the specification and interface, the two protocol models (both
within their five-minute limit), the reference model, the full RTL at TRACKER_ENTRIES = 24, the self-checking
testbench (twelve runs; the bench and mutant checks of the sign-off command
pass), the approved cell list and its audit, constraints for `func` and
`shift`, synthesis, the L floorplan with its power grid, scan swap and
stitch (16 core_clk chains, one cmd_clk chain) and placement, with placed
setup met at SS. The placed netlist is proved equal to the RTL.

The flow continues through clock trees, hold repair and routing: the
routed block has no router violations, meets setup and hold on its own
extracted wires, passes the sign-off layout checks and is proved equal to
the RTL.

The sign-off command's slack check passes in both modes at SS and FF on
the routed layout.

Open: the way SRAMs' clock slew (77 to 84 ps at SS against a limit of
60 ps at TT), parasitics missing on the SRAM clock branch nets, slew on
fifteen hold buffers and twelve unbuffered ports, GDS, DRC, LVS, power, IR
drop and the whole sign-off run, so the block is not signed off. Open items, and the weaknesses of the testbench that are known, are
listed in [signoff/pending](signoff/pending).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference-model tests, the cell-list audit against a banned
netlist, `signoff run --only lock,design,bench,coverage,mutants`, synthesis with the
cell audit, the layout through detailed placement, the floorplan and scan
checks, the scan shift simulation (and a cut chain, which must fail), the
four-state check, `signoff run --early` on the placed DEF, clock trees, global and detailed
route with a check of router violations and routed slack, the audit of
the routed netlist and the equivalence check of the synthesized and routed
netlists against the RTL. Other targets:

| Target | What it does |
|---|---|
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make lint` | lint of the RTL |
| `make synth` | netlist, cell counts by unit and cell audit in build/synth |
| `make place` | floorplan, power grid, scan swap and stitch, placement in build/layout |
| `make layout-image` | the layout picture in doc/ |
| `make signoff` | the whole sign-off run |

build/ is a working folder; each stage is redone when the content of its
inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every result. The synthesis, layout, simulation and equivalence tools and
their versions are listed in [tools/README.rst](tools/README.rst); all
their commands stand in tools/. Open tools (OpenROAD for pictures, Verilator
for lint and the bench, Rumur for the protocol models) and Python 3 do the
rest.

## Documents

The specification is in [doc/](doc/index.rst): the design specification,
the interface, the design review, the protocol models, the throughput
model and the test plan.
