#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order_table.py : notch pin table for the integration notes
# ----------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

EDGE_REACH = 0.5
PLACES = 3
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def read_def(path):
    """Die polygon and {pin: (direction, layer, box)} of a DEF, boxes in um."""
    units = None
    polygon = None
    pins = {}
    name = direction = layer = shape = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                polygon = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name = words[1]
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                layer = shape = None
            elif in_pins and "LAYER" in words and layer is None:
                layer = words[words.index("LAYER") + 1]
                shape = [float(v) for v in re.findall(r"-?\d+", line.split(layer, 1)[1])[:4]]
            elif in_pins and ("FIXED" in words or "PLACED" in words) and shape is not None:
                x, y = (float(v) for v in re.findall(r"-?\d+", line)[:2])
                pins[name] = (direction, layer, (x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
    if units is None or polygon is None or not pins:
        raise Failure(f"{path}: no units, die area or pins found")
    polygon = [(x / units, y / units) for x, y in polygon]
    pins = {pin: (direction, layer, tuple(v / units for v in box))
            for pin, (direction, layer, box) in pins.items()}
    return polygon, pins


def inner_corner(polygon):
    """The one vertex of an L that lies off its bounding box."""
    xs = [p[0] for p in polygon]
    ys = [p[1] for p in polygon]
    inner = [p for p in polygon if min(xs) < p[0] < max(xs) and min(ys) < p[1] < max(ys)]
    if len(polygon) != 6 or len(inner) != 1:
        raise Failure(f"the die is not an L: {polygon}")
    return inner[0]


def notch_edge(box, corner):
    """'west' or 'south' for a pin on the notch's inner edges, else None."""
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    if abs(box[2] - corner[0]) <= EDGE_REACH and box[2] <= corner[0] + 1e-6 and centre_y > corner[1]:
        return "west"
    if abs(box[3] - corner[1]) <= EDGE_REACH and box[3] <= corner[1] + 1e-6 and centre_x > corner[0]:
        return "south"
    return None


# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------

def column(row, *names):
    for name in names:
        if name in row and row[name] != "":
            return row[name]
    return None


def read_order(path, corner, pins):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.lstrip().startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        raise Failure(f"{path}: no rows")

    entries = []
    edge_names = {}
    for row in rows:
        pin = column(row, "pin", "name", "port")
        if pin is None:
            raise Failure(f"{path}: a row names no pin")
        if pin not in pins:
            raise Failure(f"{pin}: not a pin of the layout")
        direction, layer, box = pins[pin]
        edge = notch_edge(box, corner)
        if edge is None:
            raise Failure(f"{pin}: not on an inner edge of the notch")

        label = column(row, "edge", "side")
        if label is not None and edge_names.setdefault(label, edge) != edge:
            raise Failure(f"{pin}: edge {label} holds pins of both notch edges")
        listed_layer = column(row, "layer")
        if listed_layer is not None and listed_layer != layer:
            raise Failure(f"{pin}: layer {listed_layer} in the order, {layer} in the layout")
        listed_direction = column(row, "direction", "dir")
        if listed_direction is not None and direction and listed_direction.upper() != direction:
            raise Failure(f"{pin}: direction {listed_direction} in the order, {direction} in the layout")
        x = column(row, "x_um", "x")
        y = column(row, "y_um", "y")
        if x is not None and y is not None:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if abs(float(x) - centre[0]) > 5e-4 or abs(float(y) - centre[1]) > 5e-4:
                raise Failure(f"{pin}: at ({x}, {y}) in the order, ({centre[0]:.3f}, {centre[1]:.3f}) in the layout")

        if edge == "west":
            offset = (box[1] + box[3]) / 2 - corner[1]
            width = box[3] - box[1]
        else:
            offset = (box[0] + box[2]) / 2 - corner[0]
            width = box[2] - box[0]
        for key, value in (("offset_um", offset), ("width_um", width)):
            listed = column(row, key)
            if listed is not None and abs(float(listed) - value) > 5e-4:
                raise Failure(f"{pin}: {key} {listed} in the order, {value:.3f} in the layout")
        order = column(row, "order", "position", "index")
        entries.append({"edge": edge, "order": None if order is None else int(order), "pin": pin,
                        "direction": DIRECTIONS.get(direction, "-"), "offset": offset, "layer": layer,
                        "width": width})

    # Orders count from the corner outwards on each edge.
    for edge in ("west", "south"):
        listed = sorted((e for e in entries if e["edge"] == edge), key=lambda e: e["offset"])
        for index, entry in enumerate(listed):
            if entry["order"] is None:
                entry["order"] = index
            elif entry["order"] != index:
                raise Failure(f"{entry['pin']}: order {entry['order']}, but it is pin {index} "
                              f"from the corner on the notch's {edge} edge")
    return sorted(entries, key=lambda e: (e["edge"] != "west", e["order"]))


def check_complete(entries, pins, corner):
    listed = {e["pin"] for e in entries}
    expected = {pin for pin in pins if pin.startswith(("cmd_", "cpl_"))}
    on_notch = {pin for pin, (_, _, box) in pins.items() if notch_edge(box, corner)}
    missing = sorted(expected - listed)
    stray = sorted(on_notch - listed)
    extra = sorted(listed - expected)
    problems = []
    if missing:
        problems.append("command-side pins not in the order: " + ", ".join(missing[:8]))
    if stray:
        problems.append("pins on the notch edges not in the order: " + ", ".join(stray[:8]))
    if extra:
        problems.append("pins in the order that are not command-side pins: " + ", ".join(extra[:8]))
    if problems:
        raise Failure("; ".join(problems))


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def rst_table(entries):
    header = ["Edge", "Order", "Pin", "Dir", "Offset (um)", "Layer", "Width (um)"]
    rows = [[f"notch {e['edge']}", str(e["order"]), e["pin"], e["direction"],
             f"{e['offset']:.{PLACES}f}", e["layer"], f"{e['width']:.{PLACES}f}"] for e in entries]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prints the notch pin order as an RST table.")
    parser.add_argument("--order", required=True, help="notch pin order (CSV)")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with the pins and the die")
    parser.add_argument("--check", help="document that must hold the table as printed")
    args = parser.parse_args()

    for path in (args.order, args.def_file, args.check):
        if path and not Path(path).is_file():
            raise Failure(f"missing input {path}")

    polygon, pins = read_def(args.def_file)
    corner = inner_corner(polygon)
    entries = read_order(args.order, corner, pins)
    check_complete(entries, pins, corner)
    table = rst_table(entries)

    if args.check:
        text = Path(args.check).read_text()
        if "\n".join(table.splitlines()) not in text:
            print(f"{args.check}: the notch pin table differs from the one generated from {args.order}",
                  file=sys.stderr)
            return 1
        print(f"{args.check}: notch pin table matches {args.order} ({len(entries)} pins)")
        return 0
    sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"pin_order_table.py: {error}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        print(f"pin_order_table.py: error: {error}", file=sys.stderr)
        sys.exit(2)
