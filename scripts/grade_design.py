#!/usr/bin/env python3
"""Hold a speed grade's design file to the 1.05 GHz part's.

A grade's design file (design_1200.json) is the only place that writes the
grade's clock periods. Everything else in it must equal design.json, so that
the grade runs the same RTL, testbench and runs. This compares the two and
fails, naming each key, where they differ outside the periods and targets of
the clocks, or where a clock is added, dropped or renamed.

    grade_design.py check design.json design_1200.json
"""

import argparse
import json
import sys


def clock_key_paths(design):
    """Key paths of the clock periods and targets, which a grade may change."""
    paths = set()
    for index, _ in enumerate(design.get("clocks", [])):
        paths.add(("clocks", index, "period_ns"))
        paths.add(("clocks", index, "target_ns"))
    return paths


def differences(base, grade, path=()):
    """Yield the key paths at which two JSON values differ."""
    if isinstance(base, dict) and isinstance(grade, dict):
        for key in sorted(set(base) | set(grade)):
            if key not in base or key not in grade:
                yield path + (key,)
            else:
                yield from differences(base[key], grade[key], path + (key,))
    elif isinstance(base, list) and isinstance(grade, list):
        if len(base) != len(grade):
            yield path
        else:
            for index, (left, right) in enumerate(zip(base, grade)):
                yield from differences(left, right, path + (index,))
    elif base != grade or type(base) is not type(grade):
        yield path


def name(path):
    return "".join(f"[{part}]" if isinstance(part, int) else f".{part}" for part in path).lstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check", help="compare a grade's design file with the part's")
    check.add_argument("base")
    check.add_argument("grade")
    args = parser.parse_args()

    with open(args.base) as handle:
        base = json.load(handle)
    with open(args.grade) as handle:
        grade = json.load(handle)

    allowed = clock_key_paths(base)
    status = 0
    changed = []
    for path in differences(base, grade):
        if path in allowed:
            changed.append(path)
            continue
        print(f"FAIL  {args.grade}: {name(path) or 'the whole file'} differs from {args.base}")
        status = 1
    for path in changed:
        clock = base["clocks"][path[1]]["port"]
        print(f"      {clock} {path[2]}: {base['clocks'][path[1]][path[2]]} in {args.base}, "
              f"{grade['clocks'][path[1]][path[2]]} in {args.grade}")
    if status == 0:
        print(f"PASS  {args.grade} equals {args.base} but for {len(changed)} clock period and target values")
    return status


if __name__ == "__main__":
    sys.exit(main())
