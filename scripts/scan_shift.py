#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py : inputs of the scan shift simulation
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
             "asap7sc7p5t_SEQ_RVT_TT_*.v", "asap7sc7p5t_SIMPLE_RVT_TT_*.v", "empty.v")

# Register outputs get 10 ps. With specify blocks off, the clock reaches
# flops behind clock gates and buffers in zero time but some delta cycles
# after their neighbours, and without the delay such a flop could take
# its neighbour's new value.
STATE_OUTPUTS = re.compile(r"buf \((QN?), (int_fwire_IQN?)\);")

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def read_chains(path):
    """Chain order file as {chain: (clock, [flop, ...])}, checked for gaps."""
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "flop"]:
        raise ValueError(f"{path} has no chain order header")
    for number, line in enumerate(lines[1:], start=2):
        chain, clock, position, flop = line.split("\t")
        entry = chains.setdefault(int(chain), (clock, []))
        if entry[0] != clock or int(position) != len(entry[1]):
            raise ValueError(f"{path}:{number} breaks the order of chain {chain}")
        entry[1].append(flop)
    if sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path} skips a chain")
    return chains


def write_chains(chains, path):
    lines = ["chain\tclock\tposition\tflop"]
    for chain, (clock, flops) in sorted(chains.items()):
        lines += [f"{chain}\t{clock}\t{position}\t{flop}" for position, flop in enumerate(flops)]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def write_models(kit, out):
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for pattern in KIT_FILES:
        found = sorted(kit.glob(pattern))
        if not found:
            raise FileNotFoundError(f"no {pattern} in {kit}")
        source = found[-1].read_text()
        timed, count = STATE_OUTPUTS.subn(r"buf #(0.01) (\1, \2);", source)
        if "SEQ" in pattern and count == 0:
            raise ValueError(f"{found[-1]} has no register outputs to delay")
        for flavor in FLAVORS:
            target = out / f"{found[-1].stem}_{flavor}.v"
            target.write_text(timed.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
            files.append(target)
    (out / "cells.f").write_text("".join(f"{path}\n" for path in files))
    print(f"{len(files)} model files in {out}")


# ----------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------

def write_plusargs(chains_file, out):
    chains = read_chains(chains_file)
    words = [f"+scan_chains={len(chains)}"]
    words += [f"+scan_length_{chain}={len(flops)}" for chain, (_, flops) in sorted(chains.items())]
    Path(out).write_text("\n".join(words) + "\n")
    for chain, (clock, flops) in sorted(chains.items()):
        print(f"chain {chain:2d}  {clock:<8}  {len(flops):5d} flops")


# ----------------------------------------------------------------------
# Cut chain
# ----------------------------------------------------------------------

def instance_pattern(name):
    written = name if SIMPLE_NAME.fullmatch(name) else "\\" + name
    return re.compile(r"(\s" + re.escape(written) + r"\s*\([^;]*?\.SI\()\s*(\\\S+\s*|[^()\s]+\s*)\)", re.S)


def cut_chain(netlist, chains_file, chain, out):
    """Copy of the netlist with one flop in the middle of a chain cut off its SI."""
    chains = read_chains(chains_file)
    flops = chains[chain][1]
    flop = flops[len(flops) // 2]
    text = Path(netlist).read_text()
    cut, count = instance_pattern(flop).subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        raise ValueError(f"{flop} has no SI connection in {netlist}")
    Path(out).write_text(cut)
    print(f"chain {chain} cut at position {len(flops) // 2} of {len(flops)}: SI of {flop} tied low")


# ----------------------------------------------------------------------
# Order files of the test cases
# ----------------------------------------------------------------------

def place_of(chains, chain, word):
    """Position in a chain: a number, middle (where the cut falls), end, or meta_q for its first such flop."""
    flops = chains[chain][1]
    if word == "middle":
        return len(flops) // 2
    if word == "end":
        return len(flops)
    if word == "meta_q":
        for position, flop in enumerate(flops):
            if re.search(r"\.meta_q(\[|\$)", flop):
                return position
        raise ValueError(f"chain {chain} holds no meta_q flop")
    return int(word)


def edit_chains(chains_file, case, out):
    """Copy of an order file with the swaps and moves that a test case lists, one a line:
    swap CHAIN PLACE CHAIN PLACE, or move CHAIN PLACE CHAIN PLACE."""
    chains = read_chains(chains_file)
    for number, line in enumerate(Path(case).read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[0] not in ("swap", "move"):
            raise ValueError(f"{case}:{number} is no swap or move between two places")
        source, target = int(words[1]), int(words[3])
        first = place_of(chains, source, words[2])
        flops = chains[source][1]
        if words[0] == "swap":
            second = place_of(chains, target, words[4])
            flops[first], chains[target][1][second] = chains[target][1][second], flops[first]
            print(f"{flops[first]} and {chains[target][1][second]} swapped between chains {source} and {target}")
        else:
            flop = flops.pop(first)
            chains[target][1].insert(place_of(chains, target, words[4]), flop)
            print(f"{flop} moved from chain {source} to chain {target}")
    write_chains(chains, out)


def main():
    parser = argparse.ArgumentParser(description="Writes the inputs of the scan shift simulation.")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="cell models of every Vt, with timed register outputs")
    models.add_argument("--kit", required=True, type=Path, help="folder of the kit's RVT cell models")
    models.add_argument("--out", required=True, type=Path)
    plusargs = commands.add_parser("plusargs", help="chain count and lengths as plusargs")
    plusargs.add_argument("--chains", required=True, help="chain order file")
    plusargs.add_argument("--out", required=True)
    cut = commands.add_parser("cut", help="netlist copy with one chain cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", type=int, default=5)
    cut.add_argument("--out", required=True)
    edit = commands.add_parser("edit", help="order file with the swaps and moves of a test case")
    edit.add_argument("--chains", required=True)
    edit.add_argument("--case", required=True, help="test case listing the swaps and moves")
    edit.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "models":
            write_models(args.kit, args.out)
        elif args.command == "plusargs":
            write_plusargs(args.chains, args.out)
        elif args.command == "edit":
            edit_chains(args.chains, args.case, args.out)
        else:
            cut_chain(args.netlist, args.chains, args.chain, args.out)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
