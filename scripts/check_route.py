#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py : router violations and routed slack against pending
# ----------------------------------------------------------------------
"""Fails on router violations or negative routed slack that the pending
list does not name (keys route_drc and route_slack)."""

import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                keys.add(words[0])
    return keys


def read_figures(path):
    with open(path) as handle:
        text = handle.read()
    patterns = {
        "violations": r"^router violations left: (\d+)",
        "setup_wns": r"^wns max (-?[\d.]+)",
        "setup_tns": r"^tns max (-?[\d.]+)",
        "hold_worst": r"^worst slack min (-?[\d.]+)",
    }
    figures = {}
    for name, pattern in patterns.items():
        found = re.findall(pattern, text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path}: no line for {name}")
        figures[name] = float(found[-1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the detailed-route stage")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.log)
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL  route check cannot run: {error}")
        return 1

    # Each item: name, passed, text, pending key that may hold it open
    items = [
        ("router violations", figures["violations"] == 0,
         f"{int(figures['violations'])} left", "route_drc"),
        ("setup", figures["setup_wns"] >= 0.0,
         f"WNS {figures['setup_wns']:.2f} ps, TNS {figures['setup_tns']:.2f} ps", "route_slack"),
        ("hold", figures["hold_worst"] >= 0.0,
         f"worst {figures['hold_worst']:.2f} ps", "route_slack"),
    ]

    failed = 0
    for name, passed, text, key in items:
        if passed:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {name:18} {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
