#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan targets
# ----------------------------------------------------------------------

import argparse
import bisect
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flow_settings import read_settings
from scan_shift import read_chains

WAY_MASTER = "fakeram_256x128"
EXPECTED_MACROS = {"fakeram_256x128": 16, "fakeram_256x64": 4, "fakeram7_128x64": 4}
EPS = 1e-3
SCAN_ENABLE_FANOUT = 128

# Spare cells carry this prefix. Their flops stay off the chains and are
# counted apart.
SPARE_PREFIX = "spare_"
SYNCHRONIZER = re.compile(r"^(.*)\.(meta_q|stage_q)(\[|\$)")

PIN_SIDES = [
    ("west",        r"req\d+_(valid|data|ready)|core_clk|core_rst_n|scan_(en|in|out)|test_mode"),
    ("south",       r"rsp\d+_(valid|data|ready)|fet_(valid|data|credit)|fil_(valid|data|credit)"),
    ("notch_west",  r"cmd_(valid|data|ready|clk|rst_n)"),
    ("notch_south", r"cpl_(valid|data|ready)"),
]


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def polygon_area(points):
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def slabs(points):
    """A rectilinear polygon as boxes, by vertical slabs."""
    xs = sorted({p[0] for p in points})
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[1] == b[1]]
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        middle = (x0 + x1) / 2
        ys = sorted(a[1] for a, b in edges if min(a[0], b[0]) < middle < max(a[0], b[0]))
        boxes.extend((x0, y0, x1, y1) for y0, y1 in zip(ys[0::2], ys[1::2]))
    return boxes


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 >= top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def clip(box, parts):
    out = []
    for p in parts:
        x0, y0, x1, y1 = max(box[0], p[0]), max(box[1], p[1]), min(box[2], p[2]), min(box[3], p[3])
        if x1 > x0 and y1 > y0:
            out.append((x0, y0, x1, y1))
    return out


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(box, parts):
    return union_area(clip(box, parts)) >= (box[2] - box[0]) * (box[3] - box[1]) - EPS


def l_shape(die):
    """Bounding box and the notch corner of an L with its notch at the north-east."""
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    width, height = max(xs), max(ys)
    inner = [p for p in die if 0 < p[0] < width and 0 < p[1] < height]
    return width, height, inner


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, text):
        self.passed += ok
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {text}")


def check_outline(summary, report):
    die = [tuple(p) for p in summary["die"]]
    width, height, inner = l_shape(die)
    ok = len(die) == 6 and len(inner) == 1 and inner[0][0] < width and inner[0][1] < height
    notch = 0.0
    if ok:
        notch = (width - inner[0][0]) * (height - inner[0][1]) / (width * height)
        ok = abs(polygon_area(die) - (width * height - notch * width * height)) < 1.0 and 0.2 <= notch <= 0.3
    report.item("outline", ok, f"{len(die)} corners, {width:.2f} x {height:.2f} um, notch {100 * notch:.1f}% at the north-east")
    return die, width, height, (inner[0] if inner else (width, height))


def free_area(summary, halo):
    core = [tuple(p) for p in summary["core"]]
    parts = slabs(core)
    blocked = []
    for macro in summary["macros"]:
        blocked.extend(clip(grow(macro["box"], halo), parts))
    # Hard blockages hold no cells. Of the soft ones, the clock strips on top
    # of each way row's halo hold only the SRAM clock buffers, and the
    # specification sizes the outline without them.
    tops = [grow(macro["box"], halo) for macro in summary["macros"] if macro["master"] == WAY_MASTER]
    for blockage in summary["blockages"]:
        box = tuple(blockage["box"])
        strip = any(abs(box[1] - top[3]) < 0.01 and box[0] < top[2] and top[0] < box[2] for top in tops)
        if not blockage["soft"] or strip:
            blocked.extend(clip(box, parts))
    return polygon_area(core) - union_area(blocked)


def check_utilization(summary, settings, die, report):
    free = free_area(summary, settings["macro_halo"])
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    netlist = summary.get("netlist_cell_area")
    if netlist is None:
        report.item("utilization", False, "the design holds no netlist cell area")
    else:
        value = 100 * netlist / free
        report.item("utilization", abs(value - target) <= tolerance,
                    f"{value:.2f}% of {free:.0f} um2 (target {target} +- {tolerance}), netlist after the scan swap")
    placed = sum((c[2][2] - c[2][0]) * (c[2][3] - c[2][1]) for c in summary["cells"])
    ceiling = settings["utilization_ceiling"]
    value = 100 * placed / free
    report.item("placed utilization", value <= ceiling, f"{value:.2f}% after placement and repair (ceiling {ceiling}%)")


def check_macros(summary, settings, die, report):
    macros = summary["macros"]
    parts = slabs(die)
    counts = {}
    for macro in macros:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
    report.item("macro count", counts == EXPECTED_MACROS,
                ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))

    faults = []
    for i, macro in enumerate(macros):
        box = tuple(macro["box"])
        if not inside(box, parts):
            faults.append(f"{macro['name']} leaves the die")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER", "FIXED"):
            faults.append(f"{macro['name']} is {macro['status']}")
        for other in macros[i + 1:]:
            if overlaps(box, tuple(other["box"])):
                faults.append(f"{macro['name']} overlaps {other['name']}")
    report.item("macro legality", not faults, "; ".join(faults[:4]) or "inside the die, fixed, no overlap")

    # Pins are on the west edge in R0 and on the east edge in MY, so each MY
    # macro must face an R0 macro of the same row across a blocked channel.
    faults = []
    hard = [tuple(b["box"]) for b in summary["blockages"] if not b["soft"]]
    channels = []
    for macro in macros:
        if macro["orient"] not in ("R0", "MY"):
            faults.append(f"{macro['name']} is {macro['orient']}")
    for macro in (m for m in macros if m["orient"] == "MY"):
        box = macro["box"]
        partners = [m for m in macros if m["orient"] == "R0" and abs(m["box"][1] - box[1]) < EPS
                    and abs(m["box"][3] - box[3]) < EPS and 0 < m["box"][0] - box[2] <= 2 * settings["way_channel"]]
        if len(partners) != 1:
            faults.append(f"{macro['name']} faces no R0 macro")
            continue
        channel = (box[2], box[1], partners[0]["box"][0], box[3])
        channels.append(channel)
        width = channel[2] - channel[0]
        if width < settings["way_channel"] - 0.05 or not any(
                b[0] <= channel[0] + EPS and b[2] >= channel[2] - EPS and b[1] <= channel[1] + EPS
                and b[3] >= channel[3] - EPS for b in hard):
            faults.append(f"channel of {macro['name']} is {width:.2f} um or not blocked")
    paired = 2 * len(channels) == len(macros)
    report.item("macro orientation", not faults and paired,
                "; ".join(faults[:4]) or f"{len(channels)} MY/R0 pairs facing their channels")
    return channels


def check_keepouts(summary, settings, report):
    core = slabs([tuple(p) for p in summary["core"]])
    halo = settings["macro_halo"]
    zones = [(m["name"], grow(m["box"], halo - EPS)) for m in summary["macros"]]
    zones += [("channel", tuple(b["box"])) for b in summary["blockages"] if not b["soft"]]
    faults = []
    for master, status, box in summary["cells"]:
        if status not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            faults.append(f"{master} unplaced")
            continue
        if not any(p[0] - EPS <= box[0] and box[2] <= p[2] + EPS and p[1] - EPS <= box[1] and box[3] <= p[3] + EPS
                   for p in core):
            faults.append(f"{master} at ({box[0]:.2f} {box[1]:.2f}) outside the core")
            continue
        for name, zone in zones:
            if overlaps(box, zone):
                faults.append(f"{master} at ({box[0]:.2f} {box[1]:.2f}) in the keep-out of {name}")
                break
    report.item("keep-outs", not faults,
                f"{len(faults)} cells outside the core or in halos and channels: " + "; ".join(faults[:3])
                if faults else f"{len(summary['cells'])} cells in the core, clear of {halo} um halos and channels")


def check_taps(summary, settings, report):
    """Every cell needs a tap within the rule's distance in its own row."""
    limit = settings["tap_rule_distance"]
    rows = {}
    for box in summary.get("taps", []):
        rows.setdefault(round(box[1], 3), []).append((box[0] + box[2]) / 2)
    for xs in rows.values():
        xs.sort()
    worst = 0.0
    faults = []
    for master, _, box in summary["cells"]:
        xs = rows.get(round(box[1], 3), [])
        centre = (box[0] + box[2]) / 2
        i = bisect.bisect_left(xs, centre)
        near = min((abs(xs[j] - centre) for j in (i - 1, i) if 0 <= j < len(xs)), default=float("inf"))
        worst = max(worst, near)
        if near > limit:
            faults.append(f"{master} at ({box[0]:.2f} {box[1]:.2f})")
    report.item("taps", not faults, f"{len(faults)} cells beyond {limit} um of a tap: " + "; ".join(faults[:3])
                if faults else f"{len(summary.get('taps', []))} taps, farthest cell {worst:.1f} um (limit {limit})")


def pin_side(box, width, height, corner, inset):
    if box[0] <= EPS:
        return "west"
    if box[1] <= EPS:
        return "south"
    if corner[0] - inset - 0.05 <= box[2] <= corner[0] + EPS and box[1] >= corner[1]:
        return "notch_west"
    if corner[1] - inset - 0.05 <= box[3] <= corner[1] + EPS and box[0] >= corner[0]:
        return "notch_south"
    if box[2] >= width - EPS:
        return "east"
    if box[3] >= height - EPS:
        return "north"
    return "inside"


def check_pins(summary, settings, die, width, height, corner, channels, report):
    parts = slabs(die)
    inset = settings["notch_pin_inset"]
    allowed = set(settings["allowed_signal_layers"]) - set(settings["power_only_layers"])
    faults = []
    sides = {}
    for pin in summary["pins"]:
        if pin["name"] in (settings["power_net"], settings["ground_net"]):
            continue
        box = tuple(pin["box"])
        side = pin_side(box, width, height, corner, inset)
        wanted = next((s for s, pattern in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", pin["name"]))), None)
        sides[side] = sides.get(side, 0) + 1
        if wanted is None:
            faults.append(f"{pin['name']} belongs to no interface")
        elif side != wanted:
            faults.append(f"{pin['name']} on {side}, wanted {wanted}")
        if pin["layer"] not in allowed:
            faults.append(f"{pin['name']} on {pin['layer']}")
        if not inside(box, parts):
            faults.append(f"{pin['name']} leaves the die")
    report.item("pin sides", not faults, "; ".join(faults[:4]) if faults
                else ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # Order along the edges
    faults = []
    pins = {p["name"]: p["box"] for p in summary["pins"]}
    lowest_request = min((b[1] for n, b in pins.items() if n.startswith("req")), default=0)
    for name, box in pins.items():
        if re.match(r"scan_|test_mode", name) and box[3] > lowest_request:
            faults.append(f"{name} is not south of the request lanes")
    for name in ("cmd_clk", "cmd_rst_n"):
        box = pins.get(name)
        if box and max(abs(box[0] - corner[0]), abs(box[1] - corner[1])) > 2 * settings["pin_edge_clearance"] + 1:
            faults.append(f"{name} is not at the notch corner")
    # The south ways stand a clock strip below the notch edge.
    reach = settings["clock_strip"] + settings["macro_halo"]
    south_channels = [c for c in channels if c[0] >= corner[0] and 0 <= corner[1] - c[3] < reach]
    if south_channels:
        mouth = min(south_channels)
        for name, box in pins.items():
            if name.startswith("cpl_") and not (mouth[0] <= box[0] and box[2] <= mouth[2]):
                faults.append(f"{name} is outside the first channel mouth")
    else:
        faults.append("the south arm has no channel under the notch")
    report.item("pin order", not faults, "; ".join(faults[:4]) or
                "scan south of the lanes, command clock at the corner, completions in the first channel mouth")


def read_pin_order(path):
    """Rows of the committed notch pin order, without its comment lines."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    wanted = {"edge", "order", "pin", "direction", "layer", "offset_um", "width_um"}
    if not rows or not wanted <= set(rows[0]):
        raise ValueError(f"{path} has no rows with the columns {', '.join(sorted(wanted))}")
    return rows


def check_pin_order(summary, settings, corner, order_file, report):
    """Command and completion pins on the notch edges, as the committed order file lists them."""
    if order_file is None:
        report.item("notch pin order", False, "no pin order file (--pin-order) to hold the notch pins to")
        return
    try:
        committed = read_pin_order(order_file)
    except (OSError, ValueError) as error:
        report.item("notch pin order", False, str(error))
        return

    # Each edge counts outwards from the inner corner, by the pin's centre.
    reach = settings["notch_pin_inset"] + 0.05
    edges = {"notch_west": [], "notch_south": []}
    faults = []
    for pin in summary["pins"]:
        if not re.match(r"(cmd|cpl)_", pin["name"]):
            continue
        x0, y0, x1, y1 = pin["box"]
        if corner[0] - reach <= x1 <= corner[0] + EPS and y0 >= corner[1] - EPS:
            edges["notch_west"].append(((y0 + y1) / 2 - corner[1], y1 - y0, pin))
        elif corner[1] - reach <= y1 <= corner[1] + EPS and x0 >= corner[0] - EPS:
            edges["notch_south"].append(((x0 + x1) / 2 - corner[0], x1 - x0, pin))
        else:
            faults.append(f"{pin['name']} is on neither notch edge")
    placed = {}
    for edge, pins in edges.items():
        for order, (offset, width, pin) in enumerate(sorted(pins, key=lambda item: item[0])):
            placed[pin["name"]] = (edge, order, pin["direction"].lower(), pin["layer"], offset, width)

    listed = {row["pin"]: row for row in committed}
    for name in sorted(set(placed) - set(listed)):
        faults.append(f"{name} is placed on {placed[name][0]} but not listed")
    for name in sorted(set(listed) - set(placed)):
        faults.append(f"{name} is listed but not placed on a notch edge")
    for name in sorted(set(placed) & set(listed), key=lambda n: (placed[n][0], placed[n][1])):
        edge, order, direction, layer, offset, width = placed[name]
        row = listed[name]
        try:
            wanted = (row["edge"], int(row["order"]), row["direction"], row["layer"],
                      float(row["offset_um"]), float(row["width_um"]))
        except ValueError:
            faults.append(f"{name} has an unreadable row")
            continue
        if (edge, order, direction, layer) != wanted[:4] or abs(offset - wanted[4]) > EPS or abs(width - wanted[5]) > EPS:
            faults.append(f"{name} is {edge} {order} {layer} at {offset:.3f} um, listed {wanted[0]} {wanted[1]} "
                          f"{wanted[3]} at {wanted[4]:.3f} um")
    report.item("notch pin order", not faults, "; ".join(faults[:4]) if faults else
                f"{len(edges['notch_west'])} west-facing and {len(edges['notch_south'])} south-facing pins "
                f"as {Path(order_file).name} lists them")


def check_layers(summary, settings, report):
    allowed = settings["allowed_signal_layers"]
    power_only = settings["power_only_layers"]
    faults = []
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if low not in allowed or high not in allowed:
            faults.append(f"{name} {settings[name]} reaches beyond {allowed[0]}-{allowed[-1]}")
    top = settings["signal_layers"].split("-")[1]
    if top != allowed[-1]:
        faults.append(f"signals stop at {top}, not {allowed[-1]}")
    if set(power_only) & set(allowed):
        faults.append("a power layer is open to signals")
    used = set(summary["signal_wire_layers"])
    if used & set(power_only):
        faults.append("signal wires on " + " ".join(sorted(used & set(power_only))))
    missing = [layer for layer in power_only if layer not in summary["supply_layers"]]
    if missing:
        faults.append("no supply mesh on " + " ".join(missing))
    report.item("routing layers", not faults, "; ".join(faults) or
                f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                f"supply on {' '.join(sorted(summary['supply_layers']))}")


def plain_name(name):
    return name.replace("\\", "")


def synchronizer_faults(chains, label):
    """Each synchronizer in one run of one chain, first stages ahead, and no chain ending on a first stage."""
    faults = []
    places = {}
    for index, chain in sorted(chains.items()):
        for position, flop in enumerate(chain):
            match = SYNCHRONIZER.match(flop)
            if match:
                places.setdefault(match.group(1), []).append((index, position, match.group(2)))
        if chain and (match := SYNCHRONIZER.match(chain[-1])) and match.group(2) == "meta_q":
            faults.append(f"chain {index}{label} ends on the first stage {chain[-1]}")
    for prefix, members in sorted(places.items()):
        index, first, _ = members[0]
        if [(i, p) for i, p, _ in members] != [(index, first + k) for k in range(len(members))]:
            faults.append(f"synchronizer {prefix} is split in chain {index}{label}")
        elif [stage for _, _, stage in members] != sorted(stage for _, _, stage in members):
            faults.append(f"synchronizer {prefix} has a later stage ahead of a first one in chain {index}{label}")
    return faults


def check_spare_flops(spares, report):
    faults = [f"{plain_name(name)} has SI from {source or 'nothing'} and SE on {se_net or 'no net'}"
              for name, _, si_net, source, se_net in spares
              if not (si_net and si_net == se_net and si_net.startswith(SPARE_PREFIX))]
    report.item("spare flops", not faults, "; ".join(faults[:4]) or
                f"{len(spares)} spare flops off the chains, SI and SE on their group's tie net")


def check_scan(summary, settings, report, before_stitch, chains_file):
    spares = [f for f in summary["scan_flops"] if plain_name(f[0]).startswith(SPARE_PREFIX)]
    flops = [f for f in summary["scan_flops"] if not plain_name(f[0]).startswith(SPARE_PREFIX)]
    if spares:
        check_spare_flops(spares, report)
    plain = [c for c in summary["cells"] if c[0].startswith("DFFHQN")]
    if plain:
        report.item("scan flops", False, f"{len(plain)} plain flops left")
        return
    if before_stitch:
        tied = [f for f in flops if f[3] and not f[3].startswith("port:") and f[2] == f[4] and f[2]]
        report.item("scan flops", bool(flops) and len(tied) == len(flops),
                    f"{len(flops)} scan flops, {len(tied)} with SE and SI on one tie net (chains not stitched yet)")
        return
    if chains_file is None:
        report.item("scan chains", False, "no chain order file (--chains) to hold the stitched chains to")
        return
    try:
        ordered = read_chains(chains_file)
    except (OSError, ValueError) as error:
        report.item("scan chains", False, str(error))
        return

    # Chains run from scan_in[k] through SI to the flop that drives scan_out[k].
    by_name = {plain_name(f[0]): f for f in flops}
    following = {}
    heads = {}
    for name, _, _, source, _ in flops:
        if source.startswith("port:"):
            heads[source[5:]] = plain_name(name)
        elif plain_name(source) in by_name:
            following[plain_name(source)] = plain_name(name)
    outputs = {port: plain_name(source) for port, source in summary["scan_outputs"]}
    listed = {flop: clock for clock, chain in ordered.values() for flop in chain}

    faults = []
    lengths = {}
    seen = set()
    found = {}
    for index in range(max(len(ordered), len(heads))):
        port = f"scan_in[{index}]"
        if port not in heads:
            faults.append(f"{port} drives no scan flop")
            continue
        chain = [heads[port]]
        while chain[-1] in following and len(chain) <= len(flops):
            chain.append(following[chain[-1]])
        seen.update(chain)

        # The summary has no clock for flops whose names hold escaped
        # brackets, so the order file gives those and must agree on the rest.
        clocks = {by_name[f][1] for f in chain if by_name[f][1]} | {listed.get(f, "") for f in chain}
        if len(clocks) != 1:
            faults.append(f"chain {index} crosses clocks {sorted(clocks)}")
        lengths.setdefault(min(clocks), []).append(len(chain))
        if outputs.get(f"scan_out[{index}]") != chain[-1]:
            faults.append(f"scan_out[{index}] is not driven by the end of chain {index}")
        if index not in ordered or ordered[index][1] != chain:
            faults.append(f"chain {index} differs from {chains_file}")
        found[index] = chain

    # The order file is held to the synchronizer rules too, so a file that
    # breaks them fails for that and not only for differing.
    faults += synchronizer_faults(found, "")
    if {index: chain for index, (_, chain) in ordered.items()} != found:
        faults += synchronizer_faults({index: chain for index, (_, chain) in ordered.items()},
                                      f" of {Path(chains_file).name}")
    if len(seen) != len(flops):
        faults.append(f"{len(flops) - len(seen)} flops in no chain")
    wanted = {"core_clk": settings["scan_chains_core"], "cmd_clk": settings["scan_chains_cmd"]}
    for clock, count in wanted.items():
        found = lengths.get(clock, [])
        if len(found) != count:
            faults.append(f"{len(found)} chains on {clock}, wanted {count}")
        elif max(found) - min(found) > max(2, 0.01 * max(found)):
            faults.append(f"{clock} chains run from {min(found)} to {max(found)} flops")
    report.item("scan chains", not faults, "; ".join(faults[:4]) or
                ", ".join(f"{clock} {len(v)} chains of {min(v)} to {max(v)}" for clock, v in sorted(lengths.items())))

    # A net with more SE pins than the limit counts as an unbuffered scan_en.
    loads = {}
    for flop in flops:
        loads[flop[4]] = loads.get(flop[4], 0) + 1
    faults = [f"{count} SE pins on {net or 'no net'}" for net, count in loads.items()
              if not net or net == "scan_tie_lo" or count > SCAN_ENABLE_FANOUT]
    report.item("scan enable", not faults, "; ".join(faults[:4]) or
                f"{len(loads)} nets, at most {max(loads.values(), default=0)} SE pins a net (limit {SCAN_ENABLE_FANOUT})")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--summary", required=True, help="JSON written by layout_summary.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--before-stitch", action="store_true",
                        help="expect every scan flop tied off, before the chains are stitched")
    parser.add_argument("--chains", help="chain order file of the stitch, which the chains must follow")
    parser.add_argument("--pin-order", help="committed notch pin order, which the command and completion pins must follow")
    parser.add_argument("--scan-only", action="store_true",
                        help="check the scan chains and scan enable alone, as on a routed design")
    args = parser.parse_args()

    try:
        summary = json.loads(Path(args.summary).read_text())
        settings = read_settings(args.settings)
    except (OSError, ValueError) as error:
        print(f"FAIL  input                  {error}")
        return 1

    report = Report()
    if args.scan_only:
        check_scan(summary, settings, report, args.before_stitch, args.chains)
        print(f"{report.passed} passed, {report.failed} failed")
        return 1 if report.failed else 0
    die, width, height, corner = check_outline(summary, report)
    check_utilization(summary, settings, die, report)
    channels = check_macros(summary, settings, die, report)
    check_keepouts(summary, settings, report)
    check_taps(summary, settings, report)
    check_pins(summary, settings, die, width, height, corner, channels, report)
    check_pin_order(summary, settings, corner, args.pin_order, report)
    check_layers(summary, settings, report)
    check_scan(summary, settings, report, args.before_stitch, args.chains)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
