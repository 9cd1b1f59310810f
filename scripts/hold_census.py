#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_census.py : hold repair cells by stage, master and endpoint
# ----------------------------------------------------------------------
"""Counts the cells that repair put into the final netlist, traces each
repaired net to its sinks, and times the scan links and repaired
endpoints before repair. Reads the files of flow/hold_census.tcl."""

import argparse
import collections
import glob
import gzip
import re
import statistics
import sys

from spare_cells import ListError, spare_names

DELAY_CELL = re.compile(r"^HB\dxp67_")
REPAIR_KINDS = ("hold", "setup", "design")
CLASSES = ("scan SI only", "register D only", "SRAM input", "SI and logic", "other")


class CensusError(Exception):
    pass


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def read_cells(path):
    cells = {}
    with open_text(path) as handle:
        for line in handle:
            name, master = line.rstrip("\n").split("\t")
            cells[plain(name)] = master
    return cells


class Netlist:
    """Pins of one stage: drivers and sinks of each net, pins of each cell."""

    def __init__(self, path, cells):
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        with open_text(path) as handle:
            for line in handle:
                inst, pin, net, direction = line.rstrip("\n").split("\t")
                inst = plain(inst)
                pin = plain(pin)
                # A port drives its net when it is an input of the block.
                drives = direction == "OUTPUT" if inst else direction == "INPUT"
                if inst:
                    self.pins[inst][pin] = (net, direction)
                if drives:
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    def master(self, inst):
        return self.cells.get(inst, "") if inst else "port"

    def is_passage(self, inst):
        pins = self.pins.get(inst, {})
        directions = sorted(direction for _, direction in pins.values())
        return directions == ["INPUT", "OUTPUT"]

    def passage_nets(self, inst):
        input_net = output_net = None
        for net, direction in self.pins[inst].values():
            if direction == "INPUT":
                input_net = net
            else:
                output_net = net
        return input_net, output_net

    def root_driver(self, net, through):
        """Driver of a net, looking back through cells that pass for wire."""
        seen = set()
        while net in self.driver:
            inst, pin = self.driver[net]
            if not inst or not through(inst) or inst in seen:
                return inst, pin, net
            seen.add(inst)
            net = self.passage_nets(inst)[0]
        return None, None, net


def read_hold(path):
    table = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("slack", "capture_clock", "crpr"):
                row[key] = float(row[key])
            table[row["endpoint"]] = row
    return table


def read_clocks(path):
    arrivals = {}
    with open_text(path) as handle:
        for line in handle:
            pin, _, arrival = line.rstrip("\n").split("\t")
            arrivals[pin] = float(arrival)
    return arrivals


def read_chains(path, netlists):
    chains = collections.defaultdict(list)
    with open_text(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:4] != ["chain", "clock", "position", "flop"]:
        raise CensusError(f"{path}: no header 'chain clock position flop'")
    for row in rows[1:]:
        if len(row) != 4 or not row[2].isdigit():
            raise CensusError(f"{path}: bad line {row}")
        chains[row[0]].append((int(row[2]), row[3]))

    links = []
    for chain, flops in sorted(chains.items()):
        flops.sort()
        if [position for position, _ in flops] != list(range(flops[0][0], flops[0][0] + len(flops))):
            raise CensusError(f"{path}: chain {chain} has gaps in its positions")
        for (_, launch), (_, capture) in zip(flops, flops[1:]):
            links.append((chain, launch, capture))

    # Each link must be wired as listed, in every netlist read.
    for label, netlist in netlists.items():
        wrong = []
        for chain, launch, capture in links:
            if "SI" not in netlist.pins.get(capture, {}):
                wrong.append(f"{capture} has no SI pin")
                continue
            inst, _, _ = netlist.root_driver(netlist.pins[capture]["SI"][0], netlist.is_passage)
            if inst != launch:
                wrong.append(f"chain {chain}: {capture}/SI is driven by {inst or 'a port'}, not {launch}")
        if wrong:
            raise CensusError(f"{path} does not match the {label} netlist in {len(wrong)} links, "
                              f"first: {wrong[0]}")
    return links


def read_liberty(paths, masters):
    """Pin capacitance and A-to-Y delay tables of the named masters."""
    cells = {}
    for path in paths:
        cell = pin = table = None
        with open_text(path) as handle:
            text = handle.read()
        for line in text.splitlines():
            line = line.strip()
            found = re.match(r"cell \((\S+)\)", line)
            if found:
                cell = found.group(1) if found.group(1) in masters else None
                if cell:
                    cells[cell] = {"caps": {}, "tables": {}}
                continue
            if cell is None:
                continue
            found = re.match(r"(pin|bus) \((\S+)\)", line)
            if found:
                pin = found.group(2)
            found = re.match(r"capacitance : ([\d.]+)", line)
            if found and pin:
                cells[cell]["caps"].setdefault(pin, float(found.group(1)))
            found = re.match(r"(cell_rise|cell_fall) \(", line)
            if found:
                table = {"name": found.group(1), "rows": []}
            if table is not None:
                table["rows"].append(line)
                if line.startswith(");"):
                    if table["name"] not in cells[cell]["tables"]:
                        cells[cell]["tables"][table["name"]] = parse_table(" ".join(table["rows"]))
                    table = None
    return cells


def parse_table(text):
    index = [list(map(float, value.split(","))) for value in re.findall(r'index_\d \("([^"]+)"\)', text)]
    rows = [list(map(float, row.split(","))) for row in re.findall(r'"([-\d., ]+)"', text.split("values")[1])]
    return index[0], index[1], rows


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for position in range(len(axis) - 1):
            if value <= axis[position + 1]:
                return position
        return len(axis) - 2

    row = bracket(slews, slew)
    column = bracket(loads, load)
    x0, x1 = slews[row], slews[row + 1]
    y0, y1 = loads[column], loads[column + 1]
    tx = (slew - x0) / (x1 - x0)
    ty = (load - y0) / (y1 - y0)
    return ((1 - tx) * (1 - ty) * rows[row][column] + tx * (1 - ty) * rows[row + 1][column]
            + (1 - tx) * ty * rows[row][column + 1] + tx * ty * rows[row + 1][column + 1])


def read_lef_sizes(path, masters):
    sizes = {}
    master = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1] if words[1] in masters else None
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# ----------------------------------------------------------------------
# Stages and steps
# ----------------------------------------------------------------------

def parse_pair(text, what):
    found = re.match(r"^(\w+)/(\w+)=(\S+)$", text)
    if not found:
        raise CensusError(f"{what} '{text}' is not STAGE/STEP=NAME")
    return found.groups()


def step_kind(step):
    for kind in REPAIR_KINDS + ("clock", "pads"):
        if step.startswith(kind):
            return kind
    return "other"


class Origins:
    """Stage and step that put each cell in, and that made it a delay cell."""

    def __init__(self, snapshots, final_cells, hold_name, spares):
        _, _, first = snapshots[0]
        self.inserted = {name: ("placed", "placed") for name in first}
        self.spares = {name for name in snapshots[-1][2] if name in spares}
        changes = {}
        previous = first
        for stage, step, cells in snapshots[1:]:
            for name, master in cells.items():
                if name not in self.inserted:
                    # A setup repair also buffers for hold, and its log counts
                    # those as hold buffers. Only the names tell them apart.
                    if step_kind(step) == "setup" and hold_name.match(name):
                        self.inserted[name] = (stage, "setup, hold buffers")
                    else:
                        self.inserted[name] = (stage, step)
                elif name in previous and previous[name] != master and DELAY_CELL.match(master) \
                        and not DELAY_CELL.match(previous[name]):
                    changes[name] = (stage, step, previous[name])
            previous = cells
        self.stages = list(dict.fromkeys(stage for stage, _, _ in snapshots[1:]))

        # Every delay cell is a hold cell, because only hold repair may use
        # them. A cell that hold repair inserted counts where it was inserted,
        # any other at the step that resized it into a delay cell.
        self.hold = {}
        self.resized = {}
        for name in snapshots[-1][2]:
            if name in self.spares:
                continue
            stage, step = self.inserted[name]
            if self.is_hold_step(step):
                self.hold[name] = (stage, step)
            elif DELAY_CELL.match(final_cells.get(name, "")):
                if name not in changes and step == "placed":
                    raise CensusError(f"{name} is a delay cell of the placed netlist that no repair step "
                                      f"inserted and the spare list does not name")
                if name not in changes:
                    raise CensusError(f"{name} became a delay cell between no two snapshots")
                stage, step, old = changes[name]
                self.hold[name] = (stage, step)
                self.resized[name] = old
        self.repair = {name for name in snapshots[-1][2]
                       if name not in self.spares and step_kind(self.inserted[name][1]) in REPAIR_KINDS} \
            | set(self.hold)

    @staticmethod
    def is_hold_step(step):
        return step_kind(step) == "hold" or step == "setup, hold buffers"

    def stage(self, name):
        return self.hold[name][0]


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

def pin_kind(netlist, inst, pin):
    if not inst:
        return "port"
    master = netlist.master(inst)
    if master.startswith("fakeram"):
        return "sram"
    if "CLK" in netlist.pins.get(inst, {}) and not master.startswith("ICG"):
        return {"SI": "SI", "D": "D"}.get(pin, "register other")
    return "logic"


def endpoint_class(kinds):
    kinds = set(kinds)
    if "sram" in kinds:
        return "SRAM input"
    if kinds == {"SI"}:
        return "scan SI only"
    if kinds == {"D"}:
        return "register D only"
    if "SI" in kinds and kinds <= {"SI", "logic"}:
        return "SI and logic"
    return "other"


def trace(netlist, traced):
    """Groups the traced cells by the net that their chain starts from."""
    groups = collections.defaultdict(lambda: {"cells": [], "served": []})
    for inst in traced:
        _, _, root = netlist.root_driver(netlist.passage_nets(inst)[0], lambda name: name in traced)
        groups[root]["cells"].append(inst)

    for root, group in groups.items():
        stack = [(root, ())]
        while stack:
            net, path = stack.pop()
            for inst, pin in netlist.sinks.get(net, []):
                if inst in traced:
                    stack.append((netlist.passage_nets(inst)[1], path + (inst,)))
                elif path:
                    group["served"].append((inst, pin, path))

        # A series chain starts where the cell before is not a traced cell
        # with this one as its only load.
        chains = []
        for inst in group["cells"]:
            before = netlist.driver.get(netlist.passage_nets(inst)[0], ("", ""))[0]
            if before in traced and series_next(netlist, before, traced) == inst:
                continue
            chain = [inst]
            while series_next(netlist, chain[-1], traced):
                chain.append(series_next(netlist, chain[-1], traced))
            chains.append(chain)
        group["chains"] = chains
    return groups


def series_next(netlist, inst, traced):
    sinks = netlist.sinks.get(netlist.passage_nets(inst)[1], [])
    if len(sinks) == 1 and sinks[0][0] in traced:
        return sinks[0][0]
    return None


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

SPREAD_HEAD = f"{'Count':>7} {'Min':>8} {'P10':>8} {'Median':>8} {'P90':>8} {'Max':>8} {'Mean':>8}"


def spread(values):
    if not values:
        return f"{0:7d}"
    values = sorted(values)

    def at(share):
        return values[min(len(values) - 1, int(share * len(values)))]
    return (f"{len(values):7,d} {values[0]:8.1f} {at(0.1):8.1f} {statistics.median(values):8.1f} "
            f"{at(0.9):8.1f} {values[-1]:8.1f} {statistics.fmean(values):8.1f}")


def band_labels(edges):
    return [f"< {edges[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])] \
        + [f">= {edges[-1]:g}"]


def band(value, edges):
    position = 0
    while position < len(edges) and value >= edges[position]:
        position += 1
    return band_labels(edges)[position]


def bands(values, edges):
    counts = collections.Counter(band(value, edges) for value in values)
    return [counts[label] for label in band_labels(edges)]


class Report:
    def __init__(self):
        self.lines = []

    def title(self, text):
        self.lines += ["", "-" * 70, text, "-" * 70]

    def line(self, text=""):
        self.lines.append(text)

    def table(self, head, rows, widths):
        rows = [list(row) for row in rows]

        # A column of words is set flush left, one of figures flush right.
        left = [index == 0 or any(isinstance(row[index], str) and not re.match(r"^[-+\d.,]+$", row[index])
                                  for row in rows) for index in range(len(head))]
        for row in [list(head)] + rows:
            cells = []
            for value, width, flush_left in zip(row, widths, left):
                value = f"{value:,}" if isinstance(value, int) else value
                cells.append(f"{value:<{width}}" if flush_left else f"{value:>{width}}")
            self.line("  ".join(cells).rstrip())


def ranked(counter, count=None):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[:count]


def short(master):
    return master.replace("_ASAP7_75t", "")


# ----------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--census", required=True, help="folder of the files of flow/hold_census.tcl")
    parser.add_argument("--snapshot", action="append", required=True, metavar="STAGE/STEP=NAME",
                        help="cells NAME.cells after a step, in flow order, the placed netlist first")
    parser.add_argument("--step-timing", action="append", default=[], metavar="STAGE/STEP=NAME",
                        help="hold table NAME.hold as the step found it")
    parser.add_argument("--margin", action="append", default=[], metavar="STAGE=PS",
                        help="hold margin of the repair in a stage")
    parser.add_argument("--final", required=True, help="stage whose connections are traced")
    parser.add_argument("--before", required=True, help="stage timed before any hold repair")
    parser.add_argument("--signoff", metavar="FLOW=SIGNOFF",
                        help="hold tables of one netlist on the flow's and on sign-off's parasitics")
    parser.add_argument("--chains", required=True, help="scan chain order (chain, clock, position, flop)")
    parser.add_argument("--liberty", action="append", default=[], help="fast-corner Liberty files (globs)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew for the delay cells (ps)")
    parser.add_argument("--hold-name", default=r"^hold\d+$",
                        help="names that a setup repair gives its hold buffers")
    parser.add_argument("--links", help="CSV of every scan link")
    parser.add_argument("--spares", required=True, help="spare list of the layout, whose cells no repair put in")
    parser.add_argument("--report", help="report file, besides standard output")
    arguments = parser.parse_args()

    try:
        report = census(arguments)
    except (CensusError, ListError, OSError) as error:
        print(f"FAIL  hold census: {error}")
        return 1
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0


def census(arguments):
    folder = arguments.census.rstrip("/")
    snapshots = []
    for text in arguments.snapshot:
        stage, step, name = parse_pair(text, "snapshot")
        snapshots.append((stage, step, read_cells(f"{folder}/{name}.cells")))
    step_timing = {}
    for text in arguments.step_timing:
        stage, step, name = parse_pair(text, "step timing")
        step_timing[(stage, step)] = read_hold(f"{folder}/{name}.hold")
    margins = {}
    for text in arguments.margin:
        stage, _, value = text.partition("=")
        margins[stage] = float(value)

    final_cells = read_cells(f"{folder}/{arguments.final}.cells")
    last = snapshots[-1][2]
    if any(final_cells.get(name) != master for name, master in last.items()):
        raise CensusError(f"the last snapshot is not the netlist of {arguments.final}")
    final = Netlist(f"{folder}/{arguments.final}.pins", final_cells)
    before = Netlist(f"{folder}/{arguments.before}.pins", read_cells(f"{folder}/{arguments.before}.cells"))
    before_hold = read_hold(f"{folder}/{arguments.before}.hold")
    before_clocks = read_clocks(f"{folder}/{arguments.before}.clocks")
    links = read_chains(arguments.chains, {"final": final, "before-repair": before})

    spares = spare_names(arguments.spares)
    missing = sorted(spares - set(last))
    if missing:
        raise CensusError(f"{len(missing)} spares of {arguments.spares} are not in the final netlist, "
                          f"such as {missing[0]}")
    hold_name = re.compile(arguments.hold_name)
    origins = Origins(snapshots, final_cells, hold_name, spares)
    stages = origins.stages
    # An ECO round is one snapshot of its setup and its hold repair, so a
    # gate of logic that the round's setup repair rebuilt (the 1.2 GHz
    # grade) reads as put in by a hold step. A cell of a hold step that is
    # no passage, no delay cell and not named as a hold buffer is such a
    # gate, and is counted with the rebuilt logic below.
    for name in [name for name in origins.hold
                 if not final.is_passage(name) and not DELAY_CELL.match(final_cells[name])
                 and not hold_name.match(name)]:
        del origins.hold[name]
    hold_cells = set(origins.hold)
    # Setup repair that may rebuild logic (the 1.2 GHz grade) puts in gates
    # of several inputs, which are no passage and are not traced. A hold
    # cell must be one.
    rebuilt = {name for name in origins.repair - hold_cells if not final.is_passage(name)}
    for name in hold_cells:
        if not final.is_passage(name):
            raise CensusError(f"{name} ({final.master(name)}) has not one input and one output")
    groups = trace(final, origins.repair - rebuilt)
    report = Report()

    # ------------------------------------------------------------------
    # Cells by step and master
    # ------------------------------------------------------------------

    report.title("Cells that repair put into the final netlist, by step")
    rows = []
    for stage, step, _ in snapshots[1:]:
        for label in ([step, "setup, hold buffers"] if step_kind(step) == "setup" else [step]):
            inserted = [name for name, where in origins.inserted.items()
                        if where == (stage, label) and name in last]
            resized = [name for name in origins.resized if origins.hold[name] == (stage, label)]
            if not inserted and not resized:
                continue
            delay = sum(1 for name in inserted if DELAY_CELL.match(final_cells[name]))
            rows.append((stage, label, step_kind(label) if label != "setup, hold buffers" else "hold",
                         len(inserted), delay, len(inserted) - delay, len(resized)))
    report.table(("Stage", "Step", "Kind", "Inserted", "Final HB", "Other", "Made HB"), rows,
                 (8, 20, 7, 9, 9, 9, 9))
    report.line("Made HB: cells already there that the step resized into a delay cell.")

    report.title("Hold cells by final master and stage")
    masters = sorted({final_cells[name] for name in hold_cells},
                     key=lambda master: (not DELAY_CELL.match(master), master))
    sizes = {}
    for path in arguments.lef:
        sizes.update(read_lef_sizes(path, set(masters)))
    table = []
    for master in masters + ["All"]:
        names = [name for name in hold_cells if master in ("All", final_cells[name])]
        counts = collections.Counter(origins.stage(name) for name in names)
        area = sum(sizes[final_cells[name]][0] * sizes[final_cells[name]][1] for name in names
                   if final_cells[name] in sizes)
        table.append([short(master)] + [counts[stage] for stage in stages] + [len(names), f"{area:.1f}"])
    report.table(["Master"] + stages + ["Total", "Area um2"], table, [16] + [9] * (len(stages) + 2))
    other_repair = collections.Counter(origins.inserted[name][0] for name in origins.repair - hold_cells)
    report.line(f"Hold cells: every delay cell, and every cell that a hold step inserted. Setup and slew "
                f"repair cells besides: {sum(other_repair.values()):,}, of them {len(rebuilt):,} gates of "
                f"logic that setup repair rebuilt.")
    spare_delay = sum(1 for name in origins.spares if DELAY_CELL.match(final_cells[name]))
    spare_buffers = sum(1 for name in origins.spares if final_cells[name].startswith("BUF"))
    report.line(f"Spare cells, counted apart and in no row above: {len(origins.spares):,}, of them "
                f"{spare_delay:,} delay cells and {spare_buffers:,} buffers.")

    # ------------------------------------------------------------------
    # Repaired nets by endpoint class
    # ------------------------------------------------------------------

    classes = {root: endpoint_class(pin_kind(final, inst, pin) for inst, pin, _ in group["served"])
               for root, group in groups.items()}

    report.title("Hold cells by endpoint class of the net they serve")
    table = []
    for label in CLASSES + ("All",):
        counts = collections.Counter()
        nets = 0
        for root, group in groups.items():
            if label not in ("All", classes[root]):
                continue
            cells = [name for name in group["cells"] if name in hold_cells]
            nets += bool(cells)
            counts.update(origins.stage(name) for name in cells)
        table.append([label, nets] + [counts[stage] for stage in stages] + [sum(counts.values())])
    report.table(["Class", "Nets"] + stages + ["Total"], table, [16, 7] + [9] * (len(stages) + 1))
    report.line("A net is traced from its own driver through every repair cell to the sinks behind them.")
    other = collections.Counter()
    for root, group in groups.items():
        if classes[root] == "other" and any(name in hold_cells for name in group["cells"]):
            sinks = {f"{pin_kind(final, inst, pin)}:{pin}" for inst, pin, _ in group["served"]}
            other[" ".join(sorted(sinks))] += 1
    report.line()
    report.line("Sinks behind the nets of class other, most common (nets):")
    for kinds, count in ranked(other, 8):
        report.line(f"  {count:6,d}  {kinds}")

    # ------------------------------------------------------------------
    # Scan links
    # ------------------------------------------------------------------

    def leaf(netlist, inst):
        return netlist.driver.get(netlist.pins[inst]["CLK"][0], ("", ""))[0]

    served_paths = {}
    for group in groups.values():
        for inst, pin, path in group["served"]:
            served_paths[(inst, pin)] = [name for name in path if name in hold_cells]

    link_rows = []
    for chain, launch, capture in links:
        end = before_hold.get(f"{capture}/SI")
        launch_clock = before_clocks.get(f"{launch}/CLK")
        if end is None or launch_clock is None:
            raise CensusError(f"no hold path at {capture}/SI or no clock at {launch}/CLK before repair")
        path = served_paths.get((capture, "SI"), [])
        link_rows.append({
            "chain": chain, "launch": launch, "capture": capture,
            "same_leaf": leaf(before, launch) == leaf(before, capture),
            "skew": end["capture_clock"] + end["crpr"] - launch_clock,
            "slack": end["slack"], "from_launch": end["startpoint"].rsplit("/", 1)[0] == launch,
            "by_stage": collections.Counter(origins.stage(name) for name in path),
        })
    across_captures = {row["capture"] for row in link_rows if not row["same_leaf"]}
    same_captures = {row["capture"] for row in link_rows if row["same_leaf"]}

    if arguments.links:
        with open(arguments.links, "w") as handle:
            handle.write("chain,launch,capture,same_leaf,skew_ps,slack_ps," + ",".join(stages) + "\n")
            for row in link_rows:
                handle.write(f"{row['chain']},{row['launch']},{row['capture']},{int(row['same_leaf'])},"
                             f"{row['skew']:.2f},{row['slack']:.2f},"
                             + ",".join(str(row["by_stage"][stage]) for stage in stages) + "\n")

    same = [row for row in link_rows if row["same_leaf"]]
    across = [row for row in link_rows if not row["same_leaf"]]
    report.title("Scan links before hold repair (fast corner)")
    report.line(f"Links: {len(link_rows):,}, on one leaf buffer: {len(same):,}, across leaf buffers: "
                f"{len(across):,}. Worst path to SI from another flop: "
                f"{sum(not row['from_launch'] for row in link_rows)}.")
    report.line()
    report.line("Clock skew at hold, capture late less launch early less CRPR (ps):")
    report.line(f"  {'Links':<22} {SPREAD_HEAD}")
    report.line(f"  {'On one leaf':<22} {spread([row['skew'] for row in same])}")
    report.line(f"  {'Across leaf buffers':<22} {spread([row['skew'] for row in across])}")
    report.line()
    report.line("Hold slack at SI (ps):")
    report.line(f"  {'Links':<22} {SPREAD_HEAD}")
    report.line(f"  {'On one leaf':<22} {spread([row['slack'] for row in same])}")
    report.line(f"  {'Across leaf buffers':<22} {spread([row['slack'] for row in across])}")
    report.line()
    edges = [-20, -10, 0, 3, 15, 30]
    report.table(("Slack at SI (ps)", "One leaf", "Across"),
                 zip(band_labels(edges), bands([row["slack"] for row in same], edges),
                     bands([row["slack"] for row in across], edges)), (20, 9, 9))
    report.line()
    repaired_links = [row for row in link_rows if row["by_stage"]]
    report.line(f"Links with hold cells in the final netlist: {len(repaired_links):,}, across leaf buffers: "
                f"{sum(not row['same_leaf'] for row in repaired_links):,}. Below 0 ps before repair: "
                f"{sum(row['slack'] < 0 for row in link_rows):,}, across leaf buffers: "
                f"{sum(row['slack'] < 0 and not row['same_leaf'] for row in link_rows):,}.")
    report.line()
    table = []
    for label, rows_of in (("One leaf", same), ("Across leaf buffers", across)):
        counts = collections.Counter()
        for row in rows_of:
            counts.update(row["by_stage"])
        table.append([label] + [counts[stage] for stage in stages] + [sum(counts.values())])
    report.table(["Hold cells on links"] + stages + ["Total"], table, [20] + [9] * (len(stages) + 1))

    # ------------------------------------------------------------------
    # Repaired endpoints
    # ------------------------------------------------------------------

    report.title("Repaired endpoints before hold repair (fast corner)")
    endpoints = collections.defaultdict(list)
    first = collections.defaultdict(collections.Counter)
    kind_labels = {"SI": "scan SI", "D": "register D", "sram": "SRAM input"}
    for (inst, pin), path in served_paths.items():
        if not path:
            continue
        label = kind_labels.get(pin_kind(final, inst, pin), "other")
        end = before_hold.get(f"{inst}/{pin}" if inst else pin)
        endpoints[label].append(None if end is None else end["slack"])
        first[label][min((origins.stage(name) for name in path), key=stages.index)] += 1
    labels = ("scan SI", "register D", "SRAM input", "other")
    report.line(f"  {'Endpoints':<14} {SPREAD_HEAD} {'No check':>9}")
    for label in labels:
        values = [value for value in endpoints[label] if value is not None]
        report.line(f"  {label:<14} {spread(values)} {endpoints[label].count(None):9,d}")
    report.line("No check: a pin behind the repair cells that is no timing endpoint (logic).")
    kinds = collections.Counter(f"{pin_kind(final, inst, pin)}:{pin}" if inst else "output port"
                                for (inst, pin), path in served_paths.items()
                                if path and pin_kind(final, inst, pin) not in ("SI", "D", "sram", "logic"))
    report.line("Timed endpoints of class other: "
                + ", ".join(f"{kind} {count}" for kind, count in ranked(kinds)))
    report.line()
    report.table(["Slack (ps)"] + list(labels),
                 zip(band_labels(edges), *[bands([v for v in endpoints[label] if v is not None], edges)
                                           for label in labels]), [20] + [11] * 4)
    report.line()
    report.table(["First hold cell"] + list(labels),
                 [[stage] + [first[label][stage] for label in labels] for stage in stages], [20] + [11] * 4)

    # ------------------------------------------------------------------
    # Need at the step that inserted each cell
    # ------------------------------------------------------------------

    if step_timing:
        report.title("Hold cells by the slack that their step found")
        cell_ends = collections.defaultdict(list)
        for group in groups.values():
            for inst, pin, path in group["served"]:
                for name in path:
                    if name in hold_cells:
                        cell_ends[name].append(f"{inst}/{pin}" if inst else pin)

        def need(name):
            stage, step = origins.hold[name]
            table = step_timing.get((stage, "setup" if step == "setup, hold buffers" else step))
            if table is None:
                return "not timed"
            slacks = [table[end]["slack"] for end in cell_ends[name] if end in table]
            if not slacks:
                return "behind logic"
            worst = min(slacks)
            margin = margins.get(stage, 0.0)
            if worst < 0:
                return "failing"
            return "under margin" if worst < margin else "padding"
        needs = {name: need(name) for name in hold_cells}
        columns = ("failing", "under margin", "padding", "behind logic", "not timed")
        table = []
        for stage in stages + ["All"]:
            counts = collections.Counter(needs[name] for name in hold_cells if stage in ("All", origins.stage(name)))
            table.append([stage if stage == "All" else f"{stage} ({margins.get(stage, 0.0):g} ps)"]
                         + [counts[column] for column in columns] + [sum(counts.values())])
        report.table(["Stage (margin)"] + list(columns) + ["Total"], table, [16] + [12] * 5 + [9])
        report.line("Each cell takes the worst slack, as its step found it, of the endpoints behind it.")
        report.line("Padding: every endpoint behind the cell met the margin before the step.")

        report.line()
        table = []
        for label in ("scan SI, across leaves", "scan SI, one leaf", "scan SI, from a port", "register D only",
                      "SRAM input", "SI and logic, across", "SI and logic, one leaf", "other"):
            counts = collections.Counter()
            for root, group in groups.items():
                kind = classes[root]
                if kind in ("scan SI only", "SI and logic"):
                    captures = {inst for inst, pin, _ in group["served"] if pin == "SI"}
                    leaves = "across" if captures & across_captures else \
                        "one leaf" if captures & same_captures else "from a port"
                    if kind == "scan SI only":
                        kind = "scan SI, across leaves" if leaves == "across" else f"scan SI, {leaves}"
                    else:
                        kind = f"SI and logic, {leaves}"
                if kind == label:
                    counts.update(needs[name] for name in group["cells"] if name in hold_cells)
            table.append([label] + [counts[column] for column in columns[:4]] + [sum(counts.values())])
        report.table(["Class"] + list(columns[:4]) + ["Total"], table, [24] + [12] * 4 + [9])

        # Routed slack against the ECO margin
        eco = [(stage, step) for stage, step in step_timing if stage.startswith("eco")]
        if eco:
            report.line()
            edges_eco = [0, 5, 10, 15, 20, 25]
            table = []
            for stage, step in eco:
                slacks = []
                for name in hold_cells:
                    if origins.hold[name] == (stage, step):
                        ends = [step_timing[(stage, step)][end]["slack"] for end in cell_ends[name]
                                if end in step_timing[(stage, step)]]
                        if ends:
                            slacks.append(min(ends))
                table.append([f"{stage} {step}"] + bands(slacks, edges_eco))
            report.table(["ECO cells, slack (ps)"] + band_labels(edges_eco),
                         table, [20] + [9] * (len(edges_eco) + 1))

            # The same cells of both rounds by endpoint class
            report.line()
            table = collections.defaultdict(collections.Counter)
            for root, group in groups.items():
                for name in group["cells"]:
                    if name in hold_cells and origins.hold[name] in eco:
                        ends = [step_timing[origins.hold[name]][end]["slack"] for end in cell_ends[name]
                                if end in step_timing[origins.hold[name]]]
                        if ends:
                            table[classes[root]][band(min(ends), edges_eco)] += 1
            report.table(["ECO cells by class"] + band_labels(edges_eco),
                         [[label] + [table[label][column] for column in band_labels(edges_eco)]
                          for label in CLASSES], [20] + [9] * (len(edges_eco) + 1))

    # ------------------------------------------------------------------
    # Flow extraction against sign-off's
    # ------------------------------------------------------------------

    if arguments.signoff:
        flow_name, _, signoff_name = arguments.signoff.partition("=")
        flow_hold = read_hold(f"{folder}/{flow_name}.hold")
        signoff_hold = read_hold(f"{folder}/{signoff_name}.hold")
        report.title("Hold slack on the flow's extraction less on sign-off's (fast corner)")
        rows = collections.defaultdict(list)
        for end, row in flow_hold.items():
            if end not in signoff_hold or row["slack"] >= 60:
                continue
            inst, _, pin = end.rpartition("/")
            kind = pin_kind(final, inst, pin) if inst in final.pins else "port"
            label = {"sram": "SRAM inputs", "SI": "Scan SI", "D": "Register D"}.get(kind, "Other")
            difference = row["slack"] - signoff_hold[end]["slack"]
            rows[label].append(difference)
            rows["All"].append(difference)
        report.line(f"  {'Endpoints':<14} {SPREAD_HEAD} {'P99':>8}")
        for label in ("All", "Scan SI", "Register D", "SRAM inputs", "Other"):
            values = sorted(rows[label])
            p99 = values[min(len(values) - 1, int(0.99 * len(values)))] if values else 0.0
            report.line(f"  {label:<14} {spread(values)} {p99:8.2f}")
        report.line("Endpoints under 60 ps of hold slack on the flow's extraction.")
        report.line(f"Worst hold: {min(row['slack'] for row in flow_hold.values()):.2f} ps on the flow's, "
                    f"{min(row['slack'] for row in signoff_hold.values()):.2f} ps on sign-off's extraction.")

    # ------------------------------------------------------------------
    # Series chains and the delay cells
    # ------------------------------------------------------------------

    report.title("Series chains of delay cells")
    delay_chains = []
    for group in groups.values():
        for chain in group["chains"]:
            run = []
            for name in chain + [None]:
                if name is not None and DELAY_CELL.match(final_cells[name]):
                    run.append(name)
                    continue
                if len(run) >= 2:
                    delay_chains.append(run)
                run = []
    lengths = collections.Counter(len(chain) for chain in delay_chains)
    report.line(f"Chains of 2 or more delay cells, each the only load of the one before: "
                f"{len(delay_chains):,}, holding {sum(len(chain) for chain in delay_chains):,} cells.")
    report.table(("Length", "Chains", "Cells"),
                 [(str(length), count, length * count) for length, count in sorted(lengths.items())], (8, 8, 8))
    report.line()
    compositions = collections.Counter(
        " + ".join(f"{count} {short(master).split('xp67')[0]}" for master, count in
                   sorted(collections.Counter(final_cells[name] for name in chain).items()))
        for chain in delay_chains)
    report.line("Most common chains:")
    for composition, count in ranked(compositions, 8):
        report.line(f"  {count:6,d}  {composition}")

    delay_masters = sorted({final_cells[name] for name in hold_cells if DELAY_CELL.match(final_cells[name])})
    if arguments.liberty and arguments.lef and delay_masters:
        report.line()
        replace_chains(report, arguments, final, hold_cells, delay_chains, delay_masters)
    return report


def replace_chains(report, arguments, final, hold_cells, delay_chains, delay_masters):
    liberty_paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not liberty_paths:
        raise CensusError(f"no Liberty file matches {arguments.liberty}")
    delay_cells = [name for name in hold_cells if DELAY_CELL.match(final.master(name))]
    sink_masters = {final.master(inst) for name in delay_cells
                    for inst, _ in final.sinks.get(final.passage_nets(name)[1], [])}
    library = read_liberty(liberty_paths, set(delay_masters) | sink_masters)
    sizes = {}
    for path in arguments.lef:
        sizes.update(read_lef_sizes(path, set(delay_masters)))
    missing = [master for master in delay_masters if master not in library or master not in sizes]
    if missing:
        raise CensusError(f"no Liberty or LEF view of {', '.join(missing)}")

    # Typical load: the median pin load on a delay cell, wires left out.
    loads = []
    for name in delay_cells:
        load = 0.0
        for inst, pin in final.sinks.get(final.passage_nets(name)[1], []):
            caps = library.get(final.master(inst), {}).get("caps", {})
            load += caps.get(pin, caps.get(pin.split("[")[0], 0.0))
        loads.append(load)
    load = statistics.median(loads)

    def area(master):
        return sizes[master][0] * sizes[master][1]
    delays = {}
    for master in delay_masters:
        tables = library[master]["tables"]
        delays[master] = min(lookup(tables["cell_rise"], arguments.slew, load),
                             lookup(tables["cell_fall"], arguments.slew, load))
    report.line(f"Delay cells at the fast corner, input slew {arguments.slew:g} ps, load {load:.2f} fF "
                f"(the median pin load on a delay cell):")
    rows = []
    for master in delay_masters:
        tables = library[master]["tables"]
        rows.append((short(master), f"{lookup(tables['cell_rise'], arguments.slew, load):.1f}",
                     f"{lookup(tables['cell_fall'], arguments.slew, load):.1f}",
                     f"{area(master):.4f}", f"{delays[master] / area(master):.0f}"))
    report.table(("Master", "Rise ps", "Fall ps", "Area um2", "ps/um2"), rows, (14, 8, 8, 9, 7))

    # The least area of one or two delay cells whose shorter edge delay
    # reaches that of the chain, within half a picosecond.
    options = [(master,) for master in delay_masters] + \
        [(first, second) for index, first in enumerate(delay_masters) for second in delay_masters[index:]]
    outcome = collections.Counter()
    saved_cells = 0
    saved_area = 0.0
    for chain in delay_chains:
        need = sum(delays[final.master(name)] for name in chain)
        fits = [option for option in options if sum(delays[master] for master in option) >= need - 0.5]
        now = sum(area(final.master(name)) for name in chain)
        best = min(fits, key=lambda option: (len(option), sum(area(master) for master in option)), default=None)
        if best is None or len(best) >= len(chain) or sum(area(master) for master in best) > now:
            outcome["kept"] += 1
            continue
        outcome[" + ".join(short(master).split("xp67")[0] for master in best)] += 1
        saved_cells += len(chain) - len(best)
        saved_area += now - sum(area(master) for master in best)
    report.line()
    report.line("Chains that one or two delay cells of as much delay would replace:")
    for option, count in ranked(outcome):
        report.line(f"  {count:6,d}  {option}")
    report.line(f"Cells saved: {saved_cells:,} of {sum(len(chain) for chain in delay_chains):,}, "
                f"area saved: {saved_area:.1f} um2.")


if __name__ == "__main__":
    sys.exit(main())
