#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_estimates.py : routed hold less estimated hold, by class
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number} is no pin and slack")
        slacks[words[0]] = float(words[1])
    if not slacks:
        raise ValueError(f"{path} holds no endpoint")
    return slacks


def endpoint_class(pin):
    if pin.endswith("/SI"):
        return "Scan SI"
    if "u_ram/" in pin:
        return "SRAM inputs"
    if pin.endswith("/D"):
        return "Register D"
    return "Other"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Routed hold less that of each estimate, by endpoint class.")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--estimate", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--below", type=float, default=40.0, help="routed slack under which ends count (ps)")
    args = parser.parse_args()

    try:
        routed = read_slacks(args.routed)
        estimates = []
        for item in args.estimate:
            name, _, path = item.partition("=")
            slacks = read_slacks(path)
            if slacks.keys() != routed.keys():
                raise ValueError(f"{path} holds other endpoints than {args.routed}")
            estimates.append((name, slacks))
    except (OSError, ValueError) as error:
        print(f"FAIL  hold estimates: {error}")
        return 1

    print(f"{'Estimate':<12} {'Endpoints':<12} {'Count':>7} {'Mean':>7} {'P99':>7} {'Max':>7} {'Min':>7}")
    for name, slacks in estimates:
        by_class = {}
        for pin, slack in routed.items():
            if slack < args.below:
                by_class.setdefault(endpoint_class(pin), []).append(slack - slacks[pin])
        for label, values in sorted(by_class.items()):
            print(f"{name:<12} {label:<12} {len(values):>7} {sum(values) / len(values):>7.2f} "
                  f"{percentile(values, 0.99):>7.2f} {max(values):>7.2f} {min(values):>7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
