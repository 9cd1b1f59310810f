#!/usr/bin/env python3
# ==============================================================================
# leakage_report.py : Vt swaps, leakage and slack before and after
# ==============================================================================

import argparse
import sys


def read_table(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "swapped":
                values.setdefault("swapped", []).append((fields[1], fields[2], int(fields[3])))
            else:
                values[fields[0]] = float(fields[1])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="table of the stage, flow constraints on both corners")
    parser.add_argument("--check", nargs=3, action="append", default=[], metavar=("NAME", "BEFORE", "AFTER"),
                        help="one mode at one corner, as mode_corner, on the ECO and on the stage's database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flow = read_table(args.flow)
    setup_margin = flow["setup_margin"]
    hold_margin = flow["hold_margin"]
    checks = {name: (read_table(before), read_table(after)) for name, before, after in args.check}

    lines = []
    failed = 0

    # A slack may end under its margin only where it stood there before,
    # and then no lower.
    def gate(label, kind, before, after):
        nonlocal failed
        margin = setup_margin if kind == "setup" else hold_margin
        floor = min(margin, before)
        verdict = "PASS" if after >= floor - 0.005 else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict:5} {label:24} {before:+9.2f} {after:+9.2f}   at least {floor:+.2f} ps")

    lines.append(f"Setup margin {setup_margin:.1f} ps at SS, hold margin {hold_margin:.1f} ps at FF")
    lines.append("")
    lines.append(f"{'':5} {'Slack (ps)':24} {'before':>9} {'after':>9}")
    gate("flow SDC, setup", "setup", flow["setup_before"], flow["setup_after"])
    gate("flow SDC, hold", "hold", flow["hold_before"], flow["hold_after"])
    for name, (before, after) in sorted(checks.items()):
        mode, corner = name.split("_")
        if corner == "ss":
            gate(f"{mode} SS, setup", "setup", before["setup"], after["setup"])
        elif corner == "ff":
            gate(f"{mode} FF, hold", "hold", before["hold"], after["hold"])
        else:
            lines.append(f"{'':5} {mode + ' ' + corner.upper() + ', setup':24} "
                         f"{before['setup']:+9.2f} {after['setup']:+9.2f}")
            lines.append(f"{'':5} {mode + ' ' + corner.upper() + ', hold':24} "
                         f"{before['hold']:+9.2f} {after['hold']:+9.2f}")

    lines.append("")
    lines.append(f"{'Vt swap':12} {'cells':>7}")
    total = 0
    for source, target, count in flow.get("swapped", []):
        lines.append(f"{source + ' to ' + target:12} {count:7}")
        total += count
    lines.append(f"{'all':12} {total:7}")

    power = [pair for name, pair in checks.items() if "leakage_mw" in pair[0]]
    if not power:
        lines.append("FAIL  no leakage figure at TT")
        failed += 1
    for before, after in power:
        lines.append("")
        lines.append(f"{'At TT':24} {'before':>9} {'after':>9}")
        lines.append(f"{'leakage (mW)':24} {before['leakage_mw']:9.4f} {after['leakage_mw']:9.4f}"
                     f"   {100 * (after['leakage_mw'] / before['leakage_mw'] - 1):+.1f}%")
        for group in ("combinational", "sequential", "clock", "macro"):
            key = f"leakage_mw_{group}"
            change = 100 * (after[key] / before[key] - 1) if before[key] else 0.0
            lines.append(f"{'  ' + group:24} {before[key]:9.4f} {after[key]:9.4f}   {change:+.1f}%")
        lines.append(f"{'total power (mW)':24} {before['total_mw']:9.4f} {after['total_mw']:9.4f}")
        for flavor in ("R", "L", "SL"):
            key = f"cells_{flavor}"
            lines.append(f"{flavor + ' cells':24} {before[key]:9.0f} {after[key]:9.0f}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
