#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_cells.py : spare list checks, edits and region table
# ----------------------------------------------------------------------

import argparse
import collections
import sys
from pathlib import Path

COLUMNS = ["instance", "master", "function", "group", "domain", "region", "x_um", "y_um", "orient", "pins"]
PREFIX = "spare_"
REGIONS = ["south-west corner", "west arm", "south arm"]
FUNCTIONS = ["inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "xor2", "xnor2",
             "delay", "dff", "icg", "tie"]

# The stage places every spare on a site, so a place that differs by more
# than rounding has moved.
PLACE_TOLERANCE = 0.0005


class ListError(Exception):
    pass


def read_list(path):
    """Rows of a spare list as dicts, keyed by instance, in file order."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ListError(f"{path} does not start with the spare list's header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ListError(f"{path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not row["instance"].startswith(PREFIX):
            raise ListError(f"{path}:{number}: {row['instance']} does not start with {PREFIX}")
        if row["instance"] in rows:
            raise ListError(f"{path}:{number}: {row['instance']} is listed twice")
        rows[row["instance"]] = row
    if not rows:
        raise ListError(f"{path} lists no spare")
    return rows


def write_list(rows, path):
    text = "\t".join(COLUMNS) + "\n" + "".join("\t".join(row[c] for c in COLUMNS) + "\n" for row in rows.values())
    Path(path).write_text(text)


def spare_names(path):
    return set(read_list(path))


# ----------------------------------------------------------------------
# Check of a database against the list
# ----------------------------------------------------------------------

def command_check(arguments):
    listed = read_list(arguments.list)
    found = read_list(arguments.found)
    faults = []
    for name, row in listed.items():
        other = found.get(name)
        if other is None:
            faults.append(f"{name} is missing")
            continue
        if other["master"] != row["master"]:
            faults.append(f"{name} is {other['master']}, listed as {row['master']}")
        moved = max(abs(float(other[axis]) - float(row[axis])) for axis in ("x_um", "y_um"))
        if moved > PLACE_TOLERANCE or other["orient"] != row["orient"]:
            faults.append(f"{name} stands at ({other['x_um']}, {other['y_um']}) {other['orient']}, "
                          f"listed at ({row['x_um']}, {row['y_um']}) {row['orient']}")
        if other["pins"] != row["pins"]:
            faults.append(f"{name} has pins {other['pins']}, listed {row['pins']}")
    faults += [f"{name} is not on the list" for name in found if name not in listed]

    status = {}
    for line in Path(arguments.status).read_text().splitlines()[1:]:
        name, placement, dont_touch = line.split("\t")
        status[name] = (placement, dont_touch)
    for name, row in listed.items():
        if name not in status:
            continue
        placement, dont_touch = status[name]
        if placement not in ("FIRM", "LOCKED"):
            faults.append(f"{name} is {placement}, not fixed")
        wanted = "0" if row["function"] == "dff" else "1"
        if dont_touch != wanted:
            faults.append(f"{name} has dont_touch {dont_touch}, wanted {wanted}")

    counts = collections.Counter(row["function"] for row in listed.values())
    groups = len({row["group"] for row in listed.values()})
    for line in faults[:arguments.show]:
        print(f"FAIL  {line}")
    if len(faults) > arguments.show:
        print(f"FAIL  ... {len(faults) - arguments.show} more")
    print(f"spares: {len(found)} found of {len(listed)} listed in {groups} groups "
          f"({', '.join(f'{function} {counts[function]}' for function in FUNCTIONS if counts[function])})")
    print(f"spares: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


# ----------------------------------------------------------------------
# Edits for the tests
# ----------------------------------------------------------------------

# A case file holds one edit a line: "move INSTANCE DX DY" (um),
# "drop INSTANCE", "master INSTANCE MASTER" or "drop-function FUNCTION".
# Every edit must match a row, so a case never turns into a good list.
def command_edit(arguments):
    rows = read_list(arguments.list)
    for number, line in enumerate(Path(arguments.case).read_text().splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        verb, target = words[0], words[1] if len(words) > 1 else ""
        if verb == "drop-function":
            names = [name for name, row in rows.items() if row["function"] == target]
        else:
            names = [target] if target in rows else []
        if not names:
            raise ListError(f"{arguments.case}:{number}: {line.strip()} matches no spare")
        for name in names:
            if verb == "move":
                for axis, delta in zip(("x_um", "y_um"), words[2:4]):
                    rows[name][axis] = f"{float(rows[name][axis]) + float(delta):.3f}"
            elif verb in ("drop", "drop-function"):
                del rows[name]
            elif verb == "master":
                rows[name]["master"] = words[2]
            else:
                raise ListError(f"{arguments.case}:{number}: unknown edit {verb}")
    write_list(rows, arguments.out)
    print(f"{arguments.out}: {len(rows)} spares after {arguments.case}")
    return 0


# ----------------------------------------------------------------------
# Table of spare resources by region
# ----------------------------------------------------------------------

def command_table(arguments):
    rows = read_list(arguments.list)
    by_region = {region: collections.Counter() for region in REGIONS}
    groups = {region: set() for region in REGIONS}
    cmd_flops = collections.Counter()
    for row in rows.values():
        if row["region"] not in by_region:
            raise ListError(f"{row['instance']} lies in no known region ({row['region']})")
        by_region[row["region"]][row["function"]] += 1
        groups[row["region"]].add(row["group"])
        if row["domain"] == "cmd_clk":
            cmd_flops[row["region"]] += 1

    functions = [f for f in FUNCTIONS if any(by_region[r][f] for r in REGIONS)]
    header = ["Function"] + [region.capitalize() for region in REGIONS] + ["Total"]
    body = [["Groups"] + [str(len(groups[r])) for r in REGIONS] + [str(sum(len(g) for g in groups.values()))]]
    for function in functions:
        counts = [by_region[r][function] for r in REGIONS]
        body.append([function] + [str(c) for c in counts] + [str(sum(counts))])
    counts = [cmd_flops[r] for r in REGIONS]
    body.append(["dff on cmd_clk"] + [str(c) for c in counts] + [str(sum(counts))])
    counts = [sum(by_region[r].values()) for r in REGIONS]
    body.append(["All"] + [str(c) for c in counts] + [str(sum(counts))])

    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [f".. Written by scripts/spare_cells.py table from {arguments.list}", "", rule,
             "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(line, widths)))
              for line in body]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the layout")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="hold the spares of a database to the spare list")
    check.add_argument("--list", required=True, help="spare list written by the spares stage")
    check.add_argument("--found", required=True, help="the same columns as read from the database")
    check.add_argument("--status", required=True, help="placement status and dont_touch of each spare")
    check.add_argument("--show", type=int, default=8, help="faults printed")

    edit = commands.add_parser("edit", help="a spare list changed by a test case")
    edit.add_argument("--list", required=True)
    edit.add_argument("--case", required=True)
    edit.add_argument("--out", required=True)

    table = commands.add_parser("table", help="RST table of the spares by region")
    table.add_argument("--list", required=True)
    table.add_argument("--out")

    arguments = parser.parse_args()
    try:
        return {"check": command_check, "edit": command_edit, "table": command_table}[arguments.command](arguments)
    except (OSError, ValueError, ListError) as error:
        print(f"FAIL  spares: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
