#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_models.py : port slacks of a timing view against flat timing
# ----------------------------------------------------------------------

import argparse
import csv
import math
import sys
from pathlib import Path

CHECKS = (("setup_ps", "setup", "clock-to-output"), ("hold_ps", "hold", "early clock-to-output"))


def read_table(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rows[row["port"]] = row
    if not rows:
        raise ValueError(f"{path} lists no port")
    return rows


def slack(text):
    value = float(text)
    return math.inf if abs(value) > 1e29 else value


def main():
    parser = argparse.ArgumentParser(description="Compares the port slacks of a view with those of flat timing.")
    parser.add_argument("--flat", required=True, help="port slacks of the flat netlist on its parasitics")
    parser.add_argument("--view", required=True, help="port slacks of the same ports through the view")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="largest difference allowed, in ps, where the view is the more pessimistic")
    parser.add_argument("--optimism-ps", type=float,
                        help="largest slack gain through the view, in ps; default the tolerance")
    parser.add_argument("--label", default="view", help="name of the comparison in the report")
    parser.add_argument("--names", default="flat,view", help="names of the two tables in the report")
    parser.add_argument("--report", help="file for the per-port differences")
    parser.add_argument("--with-clocks", action="store_true",
                        help="compare the clock ports too, whose slacks cover the paths inside")
    args = parser.parse_args()

    try:
        flat = read_table(args.flat)
        view = read_table(args.view)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.label}: {error}")
        return 1

    first, second = args.names.split(",")
    optimism = args.tolerance_ps if args.optimism_ps is None else args.optimism_ps
    bounds = f"-{args.tolerance_ps} to +{optimism} ps"
    faults = []
    if set(flat) != set(view):
        only_flat = sorted(set(flat) - set(view))
        only_view = sorted(set(view) - set(flat))
        faults.append(f"ports differ: {len(only_flat)} only {first} {only_flat[:3]}, "
                      f"{len(only_view)} only {second} {only_view[:3]}")

    # Worst slack and largest difference of each kind of check
    worst = {}
    lowest = {}
    lines = ["port,check,flat_ps,view_ps,difference_ps"]
    clocks = []
    for port in sorted(set(flat) & set(view)):
        direction = flat[port]["direction"]
        if direction == "clock" and not args.with_clocks:
            clocks.append(port)
            continue
        for column, input_check, output_check in CHECKS:
            check = output_check if direction == "output" else input_check
            a, b = slack(flat[port][column]), slack(view[port][column])
            if math.isinf(a) or math.isinf(b):
                if a != b:
                    faults.append(f"{port} {check}: {a} {first}, {b} {second}")
                continue
            difference = b - a
            lines.append(f"{port},{check},{a:.2f},{b:.2f},{difference:.2f}")
            low = lowest.get(check, (math.inf, math.inf))
            lowest[check] = (min(low[0], a), min(low[1], b))
            if check not in worst or abs(difference) > abs(worst[check][1]):
                worst[check] = (port, difference)
            if not -args.tolerance_ps <= difference <= optimism:
                faults.append(f"{port} {check}: {a:.2f} ps {first}, {b:.2f} ps {second}")

    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")

    timed = {check: sum(1 for line in lines[1:] if line.split(",")[1] == check) for check in worst}
    for check, (port, difference) in sorted(worst.items()):
        print(f"      {args.label} {check:<22} {timed[check]:>4} ports, worst slack {lowest[check][0]:.2f} {first} "
              f"and {lowest[check][1]:.2f} {second}, largest difference {difference:+.2f} ps at {port}")
    if clocks:
        print(f"      {args.label} not compared: clock ports {', '.join(clocks)}, whose slacks cover the block's inside")
    if not worst:
        faults.append("no port has a finite slack in both")
    if faults:
        print(f"FAIL  {args.label}: {len(faults)} differences outside {bounds}: " + "; ".join(faults[:4]))
        return 1
    print(f"PASS  {args.label}: every port's slack differs by {bounds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
