#!/usr/bin/env python3
# ======================================================================
# eco_differs.py : eqcheck differences against a rehearsal's list
# ======================================================================

import argparse
import collections
import fnmatch
import json
import re
import sys


def register(point):
    return point.split("$")[0].split(":")[0]


def group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def listed(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def netlist_registers(path):
    with open(path) as handle:
        text = handle.read()
    names = re.findall(r"^\s*\w*DFF\w*\s+\\?(\S+)\s*\(", text, re.M)
    return {register(name) for name in names}


def main():
    parser = argparse.ArgumentParser(description="check that two netlists differ where a rehearsal says")
    parser.add_argument("report", help="report.json of the proof")
    parser.add_argument("--exit", type=int, required=True, help="exit code of the proof")
    parser.add_argument("--expect", required=True, help="file of register patterns, one a line")
    parser.add_argument("--netlist", required=True, help="the patched netlist of the proof")
    args = parser.parse_args()

    patterns = []
    with open(args.expect) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)

    with open(args.report) as handle:
        report = json.load(handle)
    diagnosis = report["diagnosis"]

    # Exit 1 is a difference. Exit 2 stands only for registers of the patch
    # that have no partner in the released netlist.
    added = sorted({register(item["register"]) for item in diagnosis.get("unmatched", [])
                    if item.get("cause") == "no partner"})
    if args.exit not in (1, 2) or (args.exit == 2 and not added):
        sys.exit(f"eco_differs: the proof ended with exit {args.exit}: {report.get('why', '')}")
    if diagnosis.get("undecided"):
        sys.exit(f"eco_differs: the proof left {diagnosis['undecided']} points undecided")

    points = sorted({register(item["golden"] or item["candidate"]) for item in diagnosis["failing"]})
    covered = {name for name in netlist_registers(args.netlist) if listed(name, patterns)}
    found = diagnosis.get("failing_found", len(points))

    failures = [f"{name} differs and is not listed" for name in points if not listed(name, patterns)]
    failures += [f"{name} is new and is not listed" for name in added if not listed(name, patterns)]
    failures += [f"{pattern} matches no register of the patched netlist"
                 for pattern in patterns if not any(listed(name, [pattern]) for name in covered)]
    if found > len(covered):
        failures.append(f"{found} points differ, more than the {len(covered)} listed registers")
    if not found and not added:
        failures.append("the netlists do not differ")

    for name, count in sorted(collections.Counter(group(name) for name in points).items()):
        print(f"differs   {count:4d}  {name}")
    for name in added:
        print(f"new             {name}")
    for note in diagnosis.get("notes", []):
        print(f"note: {note}")
    print(f"{found} points differ, {len(points)} of them named, on {len(covered)} listed registers")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  the netlists differ only at the registers of {args.expect}")


if __name__ == "__main__":
    main()
