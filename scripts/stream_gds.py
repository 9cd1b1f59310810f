#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream_gds.py : GDS of the finished layout with the kit's cell layouts
# ----------------------------------------------------------------------

# Runs in a Python that has the klayout module.

import argparse
import sys
from pathlib import Path

import klayout.db as db


def read_def(def_file, tech_file, lefs):
    tech = db.Technology()
    tech.load(str(tech_file))
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to a DEF of the stock
    # flow's folders; they are given here in full instead, or the vias
    # would be lost with only a warning.
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def lef_macros(lefs):
    names = set()
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams the final layout to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts of the kit")
    parser.add_argument("--black-box", action="append", default=[], help="macros with no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not Path(path).is_file():
            sys.exit(f"stream_gds: missing input {path}")

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")

    # The LEF masters that the top instantiates, by name; the reader's via
    # cells are instances too, and are left as they are.
    macros = lef_macros(args.lef)
    used = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name in macros:
            used[name] = used.get(name, 0) + 1
    if not used:
        sys.exit("stream_gds: the top cell holds no LEF master")

    replaced = set()
    for gds in args.gds:
        source = db.Layout()
        source.read(gds)
        for name in used:
            if name in replaced or not source.has_cell(name):
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source.cell(name))
            replaced.add(name)

    # The kit ships no layout for the SRAMs, so their cells stay empty, as
    # in the stock flow. Their LEF pins would put the supply bars 24 nm from
    # the signal pins on M4, which breaks the deck's spacing and width rules
    # inside the abstract.
    black = set(args.black_box)
    for name in black & set(used):
        layout.cell(name).clear()
    missing = sorted(n for n in used if n not in replaced and n not in black)
    if missing:
        sys.exit("stream_gds: no layout for " + ", ".join(missing[:10]))
    unused_black = sorted(black - set(used))
    if unused_black:
        sys.exit("stream_gds: black boxes that the layout does not hold: " + ", ".join(unused_black))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"{args.out}: {sum(used.values())} instances of {len(used)} masters, "
          f"{len(replaced)} from the kit's layouts, black boxes: {', '.join(sorted(black)) or 'none'}")


if __name__ == "__main__":
    main()
