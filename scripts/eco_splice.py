#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_splice.py : hold other nets' wiring as special nets
# ----------------------------------------------------------------------

import argparse
import re
import sys

from eco_def import Library, LayoutError, open_text, plain

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def net_records(lines):
    """Splits the NETS section into the lines before it, its records and
    the lines after it."""
    head, records, tail = [], [], []
    section = None
    record = []
    for line in lines:
        words = line.split()
        if section is None:
            if words[:1] == ["NETS"]:
                section = "NETS"
                head.append(line)
            else:
                head.append(line)
            continue
        if section == "done":
            tail.append(line)
            continue
        if words[:2] == ["END", "NETS"]:
            section = "done"
            tail.append(line)
            continue
        record.append(line)
        if line.rstrip().endswith(";"):
            records.append(record)
            record = []
    if section != "done":
        raise LayoutError("no NETS section")
    return head, records, tail


def record_name(record):
    return plain(record[0].split()[1])


# ----------------------------------------------------------------------
# Regular wiring as special wiring
# ----------------------------------------------------------------------

def special_wiring(text, widths):
    """Special wiring statements and rectangles for the regular wiring
    of one net. Path ends get the half-width extension that regular
    wiring has by default."""
    body = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    body = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET)\b", body)[0]
    body = body.rstrip().rstrip(";")
    paths = []
    rectangles = []
    for statement in re.split(r"\s+NEW\s+", " " + body.strip()):
        statement = statement.replace("TAPER", " ").strip()
        if not statement:
            continue
        layer = statement.split()[0]
        rest = statement[len(layer):]
        if "MASK" in rest or "VIRTUAL" in rest:
            raise LayoutError(f"wiring with MASK or VIRTUAL is not handled: {statement}")
        width = widths[layer]
        points = []
        x = y = None
        for match in POINT.finditer(rest):
            new_x, new_y, extension = match.groups()
            x = x if new_x == "*" else int(new_x)
            y = y if new_y == "*" else int(new_y)
            points.append((x, y, extension))
        after = POINT.sub(" ", rest).split()
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        via = None
        if rect:
            x0, y0 = points[0][0], points[0][1]
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            rectangles.append(f"+ RECT {layer} ( {x0 + dx0} {y0 + dy0} ) ( {x0 + dx1} {y0 + dy1} )")
            continue
        if after:
            via = after[0]
        if len(points) >= 2:
            half = width // 2
            text_points = " ".join(f"( {px} {py} {half if ext is None else ext} )" for px, py, ext in points)
            paths.append(f"{layer} {width} {text_points}")
        if via:
            px, py, _ = points[-1]
            paths.append(f"{layer} 0 ( {px} {py} ) {via}")
    return paths, rectangles


def command_hold(arguments):
    library = Library()
    library.read(arguments.tech_lef)
    widths = read_widths(arguments.tech_lef)
    with open(arguments.touched) as handle:
        touched = {plain(line.strip()) for line in handle if line.strip()}
    with open_text(arguments.layout) as handle:
        head, records, tail = net_records(handle.readlines())

    regular = []
    special = []
    for record in records:
        text = "".join(record)
        name = record_name(record)
        if name in touched or "+ ROUTED" not in text:
            regular.append(record)
            continue
        connections = text.split("+", 1)[0].rstrip()
        paths, rectangles = special_wiring(text, widths)
        use = re.search(r"\+\s*USE\s+(\S+)", text)
        lines = [connections + "\n"]
        for index, path in enumerate(paths):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}\n")
        lines += [f"      {rectangle}\n" for rectangle in rectangles]
        lines.append(f"      + USE {use.group(1) if use else 'SIGNAL'} ;\n")
        special.append(lines)

    out = []
    in_special = False
    for line in head:
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            count = int(words[1])
            out.append(f"SPECIALNETS {count + len(special)} ;\n")
            in_special = True
            continue
        if in_special and words[:2] == ["END", "SPECIALNETS"]:
            for lines in special:
                out += lines
            in_special = False
        if words[:1] == ["NETS"]:
            out.append(f"NETS {len(regular)} ;\n")
            continue
        out.append(line)
    for record in regular:
        out += record
    out += tail
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    print(f"held {len(special)} nets as special nets, {len(regular)} left to the router")
    return 0


def read_widths(path):
    widths = {}
    layer = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

def command_splice(arguments):
    with open(arguments.touched) as handle:
        touched = {plain(line.strip()) for line in handle if line.strip()}
    with open_text(arguments.routed) as handle:
        _, routed_records, _ = net_records(handle.readlines())
    routed = {record_name(record): record for record in routed_records if record_name(record) in touched}
    with open_text(arguments.layout) as handle:
        head, records, tail = net_records(handle.readlines())
    out = list(head)
    spliced = 0
    for record in records:
        name = record_name(record)
        if name in touched:
            if name not in routed:
                raise LayoutError(f"the routed scratch layout has no net {name}")
            out += routed[name]
            spliced += 1
        else:
            out += record
    out += tail
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    print(f"spliced the wiring of {spliced} nets")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    hold = commands.add_parser("hold", help="scratch DEF with every untouched net special")
    hold.add_argument("--layout", required=True, help="DEF after the change, before routing")
    hold.add_argument("--touched", required=True)
    hold.add_argument("--tech-lef", required=True)
    hold.add_argument("--out", required=True)

    splice = commands.add_parser("splice", help="touched nets' wiring from the routed scratch DEF")
    splice.add_argument("--layout", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--touched", required=True)
    splice.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return command_hold(arguments) if arguments.command == "hold" else command_splice(arguments)
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
