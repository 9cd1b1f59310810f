#!/usr/bin/env python3
# ----------------------------------------------------------------------
# write_abstract_lef.py : abstract LEF of the L-shaped block
# ----------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))

from floorplan_geometry import polygon_boxes
from flow_settings import read_settings

EPS = 1e-6
DBU = 0.001


def to_box(box):
    return kdb.Box(*(round(value / DBU) for value in box))


def access_cut(box, region, clearance):
    """The pin's shape, widened by the clearance along its edge, stretched out
    to the nearest point of the outline, so that a wire can reach it."""
    x0, y0, x1, y1 = box
    width, height = region.bbox().width() * DBU, region.bbox().height() * DBU
    best = None
    for axis, sign in ((0, -1), (0, 1), (1, -1), (1, 1)):
        if axis == 0:
            ray = (0.0, y0, x0, y1) if sign < 0 else (x1, y0, width, y1)
        else:
            ray = (x0, 0.0, x1, y0) if sign < 0 else (x0, y1, x1, height)
        if ray[2] - ray[0] <= EPS or ray[3] - ray[1] <= EPS:
            distance = 0.0
        else:
            outside = kdb.Region(to_box(ray)) - region
            if outside.is_empty():
                continue
            reach = outside.bbox()
            if axis == 0:
                distance = x0 - reach.right * DBU if sign < 0 else reach.left * DBU - x1
            else:
                distance = y0 - reach.top * DBU if sign < 0 else reach.bottom * DBU - y1
        if best is None or distance < best[0]:
            best = (distance, axis, sign)
    if best is None:
        raise ValueError(f"the pin at {box} has no way out of the outline")
    distance, axis, sign = best
    if axis == 0:
        cut = (x0 - distance if sign < 0 else x0, y0 - clearance,
               x1 if sign < 0 else x1 + distance, y1 + clearance)
    else:
        cut = (x0 - clearance, y0 - distance if sign < 0 else y0,
               x1 + clearance, y1 if sign < 0 else y1 + distance)
    return to_box(cut)


def obstruction_boxes(parts, cuts):
    region = kdb.Region()
    for box in parts:
        region.insert(to_box(box))
    region -= cuts
    boxes = []
    for polygon in region.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            raise ValueError(f"the obstruction piece {polygon} is not a rectangle")
        box = polygon.bbox()
        boxes.append((box.left * DBU, box.bottom * DBU, box.right * DBU, box.top * DBU))
    return sorted(boxes, key=lambda b: (b[1], b[0]))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rect(box):
    return "RECT " + " ".join(f"{value:.3f}" for value in box) + " ;"


def read_pins(path):
    pins = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            pin = pins.setdefault(row["pin"], {"direction": row["direction"], "use": row["use"], "shapes": []})
            pin["shapes"].append((row["layer"], box))
    if not pins:
        raise ValueError(f"{path} lists no pin")
    return pins


def supply_ports(net, bumps, straps, size):
    """Each bump's pad cut down to the strap of its own net that runs under it."""
    ports = []
    for layer, x, y in bumps:
        pad = (x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        under = [box for strap_layer, box in straps
                 if strap_layer == layer and box[0] - EPS <= x <= box[2] + EPS and box[1] - EPS <= y <= box[3] + EPS]
        if not under:
            raise ValueError(f"no {net} strap on {layer} under the bump at ({x}, {y})")
        box = under[0]
        ports.append((layer, (max(pad[0], box[0]), max(pad[1], box[1]), min(pad[2], box[2]), min(pad[3], box[3]))))
    return ports


def main():
    parser = argparse.ArgumentParser(description="Writes the abstract LEF of the block from its placed pins.")
    parser.add_argument("--pins", required=True, help="pin shapes read from the final database")
    parser.add_argument("--outline", required=True, help="figures of the floorplan, with the die polygon")
    parser.add_argument("--bumps", required=True, help="supply bumps, the sign-off power sources")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--design", default="seim_asr")
    parser.add_argument("--header", default="", help="comment line at the top of the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        pins = read_pins(args.pins)
        outline = json.loads(Path(args.outline).read_text())
        bumps = tomllib.loads(Path(args.bumps).read_text())["power"]["sources"]
    except (OSError, ValueError, KeyError) as error:
        print(f"write_abstract_lef: {error}", file=sys.stderr)
        return 1

    die = [tuple(point) for point in outline["die_polygon"]]
    width, height = outline["width"], outline["height"]
    parts = polygon_boxes(die)
    size = settings["bump_size"]
    supplies = (settings["power_net"], settings["ground_net"])
    obstructed = settings["allowed_signal_layers"]

    # Every signal pin must lie on the L, not in the notch.
    faults = []
    for name, pin in pins.items():
        if name in supplies:
            continue
        for layer, box in pin["shapes"]:
            if not any(p[0] - EPS <= box[0] and box[2] <= p[2] + EPS and p[1] - EPS <= box[1] and box[3] <= p[3] + EPS
                       for p in parts):
                faults.append(f"{name} on {layer} leaves the L")
    for net in supplies:
        if net not in pins or net not in bumps:
            faults.append(f"{net} has no strap or no bump")
    if faults:
        print("write_abstract_lef: " + "; ".join(faults[:4]), file=sys.stderr)
        return 1

    lines = []
    if args.header:
        lines.append(f"# {args.header}")
    lines += ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
              f"MACRO {args.design}",
              "  CLASS BLOCK ;",
              f"  FOREIGN {args.design} 0 0 ;",
              "  ORIGIN 0 0 ;",
              f"  SIZE {width:.3f} BY {height:.3f} ;",
              "  SYMMETRY X Y ;"]

    # Signal pins as placed
    for name in sorted((n for n in pins if n not in supplies), key=natural):
        pin = pins[name]
        lines += [f"  PIN {name}",
                  f"    DIRECTION {pin['direction']} ;",
                  f"    USE {pin['use']} ;",
                  "    PORT"]
        for layer, box in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
        lines += ["    END", f"  END {name}"]

    # Supply pins at the bumps, one port a bump
    for net, use in zip(supplies, ("POWER", "GROUND")):
        points = [(layer, float(x), float(y)) for layer, x, y in bumps[net]]
        try:
            ports = supply_ports(net, points, pins[net]["shapes"], size)
        except ValueError as error:
            print(f"write_abstract_lef: {error}", file=sys.stderr)
            return 1
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for layer, box in ports:
            lines += ["    PORT", f"      LAYER {layer} ;", f"        {rect(box)}", "    END"]
        lines.append(f"  END {net}")

    # The L as obstructions and as the overlap shape, so that the notch
    # stays free. The kit's technology LEF defines no OVERLAP layer, and a
    # reader that meets it ahead of the metal drops the shapes after it, so
    # it comes last.
    # On a pin's layer, the obstruction leaves a way from the outline's
    # edge to the pin, a track wider on each side than the pin, because the
    # pins stand a little inside the edge.
    outline_region = kdb.Region()
    for box in parts:
        outline_region.insert(to_box(box))
    outline_region.merge()
    cuts = {}
    try:
        for name, pin in pins.items():
            if name in supplies:
                continue
            for layer, box in pin["shapes"]:
                clearance = settings["pin_access_clearance"]
                cuts.setdefault(layer, kdb.Region()).insert(access_cut(box, outline_region, clearance))
    except ValueError as error:
        print(f"write_abstract_lef: {error}", file=sys.stderr)
        return 1

    lines.append("  OBS")
    for layer in obstructed:
        lines.append(f"    LAYER {layer} ;")
        try:
            boxes = obstruction_boxes(parts, cuts[layer]) if layer in cuts else parts
        except ValueError as error:
            print(f"write_abstract_lef: {error}", file=sys.stderr)
            return 1
        lines += [f"      {rect(box)}" for box in boxes]
    lines.append("    LAYER OVERLAP ;")
    lines += [f"      {rect(box)}" for box in parts]
    lines += ["  END", f"END {args.design}", "", "END LIBRARY"]

    Path(args.out).write_text("\n".join(lines) + "\n")
    signals = len(pins) - len(supplies)
    print(f"{args.out}: {signals} signal pins, "
          + ", ".join(f"{net} {len(bumps[net])} bump ports" for net in supplies)
          + f", the L as {len(parts)} rectangles on OVERLAP and {obstructed[0]}-{obstructed[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
