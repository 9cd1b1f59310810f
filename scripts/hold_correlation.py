#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_correlation.py : hold difference of two extractions by endpoint
# ----------------------------------------------------------------------
"""Reports the flow's hold slack less the reference's from two tables of
flow/hold_correlation.tcl, and fails on tables of other endpoints."""

import argparse
import csv
import math
import sys
from pathlib import Path

CLASSES = {
    "scan_si": "Scan SI pin",
    "register_d": "Register D and data pins",
    "register_other": "Register D and data pins",
    "sram": "SRAM input pin",
    "clock_gate": "Other (ports, clock gates)",
    "port": "Other (ports, clock gates)",
    "other": "Other (ports, clock gates)",
}
CLASS_ORDER = ["Scan SI pin", "Register D and data pins", "SRAM input pin", "Other (ports, clock gates)"]
PARTS = ["clock wire", "clock cell", "data wire", "data cell", "check"]
NUMBERS = ["slack", "arrival", "required", "launch", "launch_wire", "data_cell", "data_wire",
           "capture", "capture_wire", "margin", "crpr"]

# The parts must add up to the slack difference within this (ps).
BALANCE_LIMIT = 0.05


def read_table(path):
    if not Path(path).is_file():
        raise ValueError(f"{path}: no such file")
    rows = {}
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
        reader = csv.DictReader(lines, delimiter="\t")
        missing = set(["endpoint", "class", "startpoint"] + NUMBERS) - set(reader.fieldnames or [])
        if missing:
            raise ValueError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            for name in NUMBERS:
                row[name] = float(row[name])
            rows[row["endpoint"]] = row
    if not rows:
        raise ValueError(f"{path}: no endpoint")
    return rows


def parts_of(flow, reference):
    """Slack difference split by the part of the path, in ps."""
    change = {name: flow[name] - reference[name] for name in NUMBERS}
    launch_cell = change["launch"] - change["launch_wire"]
    capture_cell = change["capture"] - change["capture_wire"]
    return {
        "clock wire": change["launch_wire"] - change["capture_wire"],
        "clock cell": launch_cell - capture_cell,
        "data wire": change["data_wire"],
        "data cell": change["data_cell"],
        "check": -change["margin"] - change["crpr"],
    }


def summary(values):
    if not values:
        return (0, math.nan, math.nan, math.nan, math.nan)
    ordered = sorted(values)
    p99 = ordered[min(len(ordered) - 1, math.ceil(0.99 * len(ordered)) - 1)]
    return (len(ordered), sum(ordered) / len(ordered), p99, ordered[-1], ordered[0])


def print_table(title, groups):
    print(title)
    print()
    print(f"{'Endpoints':30} {'Count':>7} {'Mean':>7} {'P99':>7} {'Max':>7} {'Min':>7}")
    for label, values in groups:
        count, mean, p99, high, low = summary(values)
        print(f"{label:30} {count:7d} {mean:7.2f} {p99:7.2f} {high:7.2f} {low:7.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint table on the flow's SPEF")
    parser.add_argument("reference", help="endpoint table on the reference SPEF")
    parser.add_argument("--near", type=float, default=60.0,
                        help="also report endpoints whose reference hold slack is below this (ps)")
    parser.add_argument("--worst", type=int, default=12, help="endpoints listed by the largest difference")
    parser.add_argument("--csv", help="per-endpoint differences")
    args = parser.parse_args()

    try:
        flow = read_table(args.flow)
        reference = read_table(args.reference)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    only_flow = set(flow) - set(reference)
    only_reference = set(reference) - set(flow)
    if only_flow or only_reference:
        sample = sorted(only_flow | only_reference)[:5]
        print(f"FAIL the tables differ in {len(only_flow)} and {len(only_reference)} endpoints"
              f" ({', '.join(sample)}), so they are not of one layout and setup")
        return 1

    rows = []
    unbalanced = []
    for name in sorted(flow):
        first, second = flow[name], reference[name]
        difference = first["slack"] - second["slack"]
        parts = parts_of(first, second)
        if abs(sum(parts.values()) - difference) > BALANCE_LIMIT:
            unbalanced.append(name)
        rows.append((name, CLASSES.get(first["class"], CLASS_ORDER[-1]), difference, parts,
                     second["slack"], first["startpoint"] != second["startpoint"]))
    if unbalanced:
        print(f"FAIL the parts of {len(unbalanced)} endpoints do not add up to their slack difference,"
              f" first {unbalanced[0]}")
        return 1

    worst_flow = min(row["slack"] for row in flow.values())
    worst_reference = min(row["slack"] for row in reference.values())
    print(f"Worst hold: {worst_flow:.2f} ps on {args.flow}, {worst_reference:.2f} ps on {args.reference}")
    print(f"Endpoints whose worst path starts elsewhere: {sum(row[5] for row in rows)}")
    print()

    def grouped(selected):
        groups = [("All", [row[2] for row in selected])]
        for label in CLASS_ORDER:
            groups.append((label, [row[2] for row in selected if row[1] == label]))
        return groups

    print_table("Flow hold slack less reference, every endpoint (ps)", grouped(rows))
    near = [row for row in rows if row[4] < args.near]
    print_table(f"Same, endpoints with reference hold slack below {args.near:g} ps", grouped(near))

    # Parts of the difference. An endpoint whose worst path starts elsewhere
    # on the other SPEF compares two paths, so it is left out here.
    same = [row for row in rows if not row[5]]
    print(f"Mean and extremes of each part of the difference, {len(same)} endpoints"
          f" whose worst path starts at the same point (ps)")
    print()
    print(f"{'Endpoints':30} " + " ".join(f"{part:>21}" for part in PARTS))
    for label in ["All"] + CLASS_ORDER:
        selected = [row for row in same if label == "All" or row[1] == label]
        cells = []
        for part in PARTS:
            values = [row[3][part] for row in selected]
            count, mean, _, high, low = summary(values)
            cells.append(f"{mean:+7.2f} {low:+6.2f}/{high:+6.2f}")
        print(f"{label:30} " + " ".join(f"{cell:>21}" for cell in cells))
    print()

    print("Endpoints by the part that moved their slack most, where it moved over 1 ps")
    print()
    print(f"{'Endpoints':30} " + " ".join(f"{part:>11}" for part in PARTS))
    for label in ["All"] + CLASS_ORDER:
        counts = dict.fromkeys(PARTS, 0)
        for row in same:
            if (label == "All" or row[1] == label) and abs(row[2]) > 1:
                counts[max(PARTS, key=lambda part: abs(row[3][part]))] += 1
        print(f"{label:30} " + " ".join(f"{counts[part]:11d}" for part in PARTS))
    print()

    print("Largest differences (ps)")
    print()
    print(f"{'Endpoint':50} {'Diff':>7} {'Ref':>7} " + " ".join(f"{part:>10}" for part in PARTS))
    for row in sorted(rows, key=lambda row: -abs(row[2]))[:args.worst]:
        print(f"{row[0][:50]:50} {row[2]:+7.2f} {row[4]:7.2f} "
              + " ".join(f"{row[3][part]:+10.2f}" for part in PARTS))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["endpoint", "class", "difference_ps", "reference_slack_ps"] + PARTS)
            for row in rows:
                writer.writerow([row[0], row[1], f"{row[2]:.4f}", f"{row[4]:.4f}"]
                                + [f"{row[3][part]:.4f}" for part in PARTS])
    return 0


if __name__ == "__main__":
    sys.exit(main())
