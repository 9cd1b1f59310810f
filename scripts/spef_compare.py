#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_compare.py : two extractions of one layout, net by net
# ----------------------------------------------------------------------
"""Compares two SPEF files of one layout net by net, and fails on files
of two designs or of nets with other pins."""

import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path

# A layout that differs in more nets than this is taken for another one.
NET_MISMATCH_LIMIT = 0.001


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("cap", "driver", "loads", "node_caps", "resistors")

    def __init__(self, cap):
        self.cap = cap
        self.driver = None
        self.loads = []
        self.node_caps = {}
        self.resistors = []

    @property
    def resistance(self):
        return sum(value for _, _, value in self.resistors)

    def elmore(self):
        """Elmore delay (ps) from the driver to each load; loops are cut."""
        if self.driver is None:
            return {}
        neighbours = {}
        for first, second, value in self.resistors:
            neighbours.setdefault(first, []).append((second, value))
            neighbours.setdefault(second, []).append((first, value))
        parent = {self.driver: (None, 0.0)}
        order = [self.driver]
        for node in order:
            for other, value in neighbours.get(node, ()):
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        downstream = {node: self.node_caps.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {self.driver: 0.0}
        for node in order[1:]:
            above, value = parent[node]
            delay[node] = delay[above] + value * downstream[node]
        return {load: delay.get(load) for load in self.loads}


def read_spef(path):
    """Returns (design, {net: Net}) with every name unescaped and mapped."""
    names = {}
    nets = {}
    design = None
    section = None
    net = None
    net_token = None
    pins = set()
    unit_c = unit_r = 1.0
    scale_c = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}

    def name_of(token):
        if token.startswith("*"):
            head, _, pin = token.partition(":")
            full = names.get(head, head)
            return full + ":" + pin if pin else full
        return plain(token)

    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.strip() or line.startswith("//"):
                continue
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*DESIGN":
                    design = line.split('"')[1]
                elif keyword == "*C_UNIT":
                    unit_c = float(words[1]) * scale_c[words[2].upper()]
                elif keyword == "*R_UNIT":
                    unit_r = float(words[1]) * scale_r[words[2].upper()]
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                elif keyword == "*D_NET":
                    net = Net(float(words[2]) * unit_c)
                    nets[name_of(words[1])] = net
                    net_token = words[1]
                    pins = set()
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    net = None
                    section = None
                elif section == "map":
                    names[keyword] = plain(words[1])
                elif section == "*CONN" and keyword in ("*I", "*P"):
                    pin = name_of(words[1])
                    pins.add(pin)
                    direction = words[2]
                    drives = direction == "O" if keyword == "*I" else direction == "I"
                    if drives and net.driver is None:
                        net.driver = pin
                    else:
                        net.loads.append(pin)
                continue
            if net is None or section is None:
                continue
            words = line.split()
            if section == "*CAP":
                if len(words) == 3:
                    node = name_of(words[1])
                    net.node_caps[node] = net.node_caps.get(node, 0.0) + float(words[2]) * unit_c
                elif len(words) == 4:
                    # A coupling counts as ground on whichever end is this net's own.
                    value = float(words[3]) * unit_c
                    for token in words[1:3]:
                        node = name_of(token)
                        if token.partition(":")[0] == net_token or node in pins:
                            net.node_caps[node] = net.node_caps.get(node, 0.0) + value
                            break
            elif section == "*RES" and len(words) == 4:
                net.resistors.append((name_of(words[1]), name_of(words[2]), float(words[3]) * unit_r))
    if design is None:
        raise ValueError(f"{path}: no *DESIGN line, not a SPEF file")
    return design, nets


def quantiles(values):
    ordered = sorted(values)
    if not ordered:
        return (math.nan,) * 4
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return pick(0.01), statistics.median(ordered), pick(0.99), ordered[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF taken as the reference (sign-off's)")
    parser.add_argument("other", help="SPEF compared against it (the flow's)")
    parser.add_argument("--nets", default="", help="regular expression of nets listed load by load")
    parser.add_argument("--top", type=int, default=15, help="nets listed by the largest Elmore difference")
    parser.add_argument("--csv", help="per-net table")
    args = parser.parse_args()

    for path in (args.reference, args.other):
        if not Path(path).is_file():
            sys.exit(f"FAIL {path}: no such file")
    try:
        reference_design, reference = read_spef(args.reference)
        other_design, other = read_spef(args.other)
    except ValueError as error:
        sys.exit(f"FAIL {error}")

    failures = []
    if reference_design != other_design:
        failures.append(f"designs differ: {reference_design} and {other_design}")
    only_reference = sorted(set(reference) - set(other))
    only_other = sorted(set(other) - set(reference))
    common = sorted(set(reference) & set(other))
    moved = [name for name in common
             if sorted(reference[name].loads + [reference[name].driver or ""])
             != sorted(other[name].loads + [other[name].driver or ""])]
    limit = NET_MISMATCH_LIMIT * max(len(reference), 1)
    print(f"nets: {len(reference)} reference, {len(other)} other, {len(common)} common")
    print(f"nets of one file only: {len(only_reference)} reference, {len(only_other)} other;"
          f" common nets with other pins: {len(moved)}")
    for name in (only_reference + only_other + moved)[:10]:
        print(f"  {name}")
    if len(only_reference) + len(only_other) + len(moved) > limit:
        failures.append(f"{len(only_reference) + len(only_other) + len(moved)} nets differ"
                        f" (limit {int(limit)}), the files are of different layouts")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # Net totals
    rows = []
    for name in common:
        first, second = reference[name], other[name]
        rows.append((name, first.cap, second.cap, len(first.resistors), len(second.resistors),
                     first.resistance, second.resistance))
    print()
    print(f"{'Quantity (other / reference)':32} {'P1':>8} {'Median':>8} {'P99':>8} {'Max':>8}")
    columns = {"total capacitance": (1, 2), "resistor count": (3, 4), "total resistance": (5, 6)}
    for label, (left, right) in columns.items():
        ratios = [row[right] / row[left] for row in rows if row[left] > 0]
        print(f"{label:32} " + " ".join(f"{value:8.3f}" for value in quantiles(ratios)))
    same_count = sum(1 for row in rows if row[3] == row[4])
    print(f"nets with the same resistor count: {same_count} of {len(rows)}")
    totals = [sum(row[index] for row in rows) for index in range(1, 7)]
    print(f"sums: capacitance {totals[0]:.3f} / {totals[1]:.3f} pF, resistors {totals[2]:.0f} / {totals[3]:.0f},"
          f" resistance {totals[4] / 1e3:.1f} / {totals[5] / 1e3:.1f} kohm")

    # Elmore delay by load
    differences = []
    for name in common:
        first = reference[name].elmore()
        second = other[name].elmore()
        for load, delay in first.items():
            if delay is not None and second.get(load) is not None:
                differences.append((second[load] - delay, name, load, delay, second[load]))
    deltas = [entry[0] for entry in differences]
    print()
    print(f"Elmore delay, other less reference, over {len(deltas)} loads (ps):"
          f" mean {statistics.fmean(deltas):+.3f}, P1 {quantiles(deltas)[0]:+.3f},"
          f" P99 {quantiles(deltas)[2]:+.3f}, min {min(deltas):+.3f}, max {max(deltas):+.3f}")
    apart = [abs(delta) for delta in deltas]
    print(f"  mean absolute {statistics.fmean(apart):.3f} ps, within 0.5 ps {sum(a <= 0.5 for a in apart)},"
          f" over 2 ps {sum(a > 2 for a in apart)}, over 5 ps {sum(a > 5 for a in apart)}")
    print()
    print(f"{'Net':48} {'Load':44} {'Ref ps':>8} {'Other ps':>8} {'Diff':>7}")
    listed = sorted(differences, key=lambda entry: -abs(entry[0]))[:args.top]
    if args.nets:
        pattern = re.compile(args.nets)
        listed += [entry for entry in differences if pattern.search(entry[1]) and entry not in listed]
    for delta, name, load, delay, delay_other in listed:
        print(f"{name[:48]:48} {load[:44]:44} {delay:8.2f} {delay_other:8.2f} {delta:+7.2f}")
    for name in common:
        if args.nets and re.search(args.nets, name):
            first, second = reference[name], other[name]
            print(f"  {name}: cap {first.cap * 1e3:.2f} / {second.cap * 1e3:.2f} fF,"
                  f" resistors {len(first.resistors)} / {len(second.resistors)},"
                  f" resistance {first.resistance:.1f} / {second.resistance:.1f} ohm")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "cap_ref_pf", "cap_other_pf", "res_count_ref", "res_count_other",
                             "res_ref_ohm", "res_other_ohm"])
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
