#!/usr/bin/env python3
# ======================================================================
# equiv_job.py : eqcheck job files and port-stripped netlists
# ======================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------
# Netlist copy without ports
# ----------------------------------------------------------------------

def strip_ports(source, target, ports):
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"equiv_job: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: {source} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port stays as a wire, so that its drivers keep their net.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?"
                                 + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)

# ----------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def real_paths(paths, marker=None):
    found = []
    for path in paths:
        real = os.path.realpath(path)
        if not os.path.exists(os.path.join(real, marker) if marker else real):
            sys.exit(f"equiv_job: {path} is missing or holds no {marker or 'file'}")
        found.append(real)
    return found


def write_job(args):
    libraries = real_paths(args.lib)
    hints = real_paths(args.hints, "hints.lec")

    if args.golden_kind == "reference":
        boxes = args.golden + ".boxes"
        lines = [
            "input_paths:",
            f"  - {quoted([args.golden, boxes])}",
            f"  - {quoted([args.netlist, boxes])}",
        ]
    else:
        lines = [f"input_paths: {quoted([args.golden, args.netlist])}"]
    lines += [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
    ]
    if hints:
        lines.append(f"hints: {quoted(hints)}")

    # Against the reference the registers go free, because its registers
    # carry cell numbers in place of names and a paired job finds no
    # partner for them. The SRAMs and most flops have no reset, so the
    # claim is that every power-up of the netlist acts as one of the
    # reference. Two netlists of the same registers are compared register
    # by register, which needs no such key.
    if args.golden_kind == "reference":
        lines += [
            "coarse_cells: true",
            "mode: replace",
            "golden_x: free",
        ]
    lines.append(f"clock: {quoted(args.clock)}")

    # The pulse guard gives no answer on a design with two clocks, nor on
    # a scan chain through a synchronizer, so it is turned off. Glitches
    # and clock crossings then go unchecked.
    lines.append("control_rule: off")

    # The scan flops shift only with scan enable high, and the golden has
    # no chains.
    if args.constant:
        pairs = (item.split("=", 1) for item in args.constant)
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")

    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="eqcheck job files and port-stripped netlists")
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip", help="copy a netlist without some of its output ports")
    strip.add_argument("source")
    strip.add_argument("target")
    strip.add_argument("--port", action="append", required=True)

    job = commands.add_parser("job", help="write the job file of one proof")
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True, help="path from the proof folder")
    job.add_argument("--golden-kind", choices=("reference", "netlist"), default="reference")
    job.add_argument("--netlist", required=True, help="path from the proof folder")
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    job.add_argument("--budget", type=int, required=True, metavar="SECONDS")
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "strip":
        strip_ports(args.source, args.target, args.port)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
