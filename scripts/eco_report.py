#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_report.py : masks, nets and timing of a metal-only ECO
# ----------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import os
import re
import sys

from eco_changes import ChangeError, read_changes, read_spares
from eco_def import Layout, LayoutError, Library, shape_layers
from flow_settings import read_settings

CLOCK_CONSTRAINTS = "constraints/clocks_func.sdc"
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
ROUTES = {"held": "held (untouched nets kept as special wiring in a scratch route, then spliced)",
          "incremental": "incremental (untouched nets free to move)"}


# ----------------------------------------------------------------------
# Layout comparison
# ----------------------------------------------------------------------

def compare(start, final_path, library, touched):
    if isinstance(start, str):
        start = Layout(start, wiring=True)
    final = Layout(final_path, wiring=True)
    result = {}
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        result[section] = start.sections.get(section) == final.sections.get(section)

    layers = collections.Counter()
    rerouted = []
    reconnected = []
    for name in sorted(set(start.connections) | set(final.connections)):
        before = collections.Counter(start.wiring.get(name, []))
        after = collections.Counter(final.wiring.get(name, []))
        if sorted(start.connections.get(name, [])) != sorted(final.connections.get(name, [])):
            reconnected.append(name)
        if before == after:
            continue
        rerouted.append(name)
        for (layer, item), count in ((before - after) + (after - before)).items():
            for drawn in shape_layers(layer, item, final if (layer, item) in after else start, library):
                layers[drawn] += count
    result["layers"] = dict(layers)
    result["rerouted"] = rerouted
    result["reconnected"] = reconnected
    result["others"] = [name for name in rerouted if name not in touched]
    result["new_nets"] = sorted(set(final.connections) - set(start.connections))
    return result


# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

def read_timing(path):
    """Worst slacks, touched ends with their hold slack, their setup
    slack where they have one, and the clock periods of one table."""
    worst = {}
    ends = {}
    setups = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] in ("setup", "hold"):
                worst[words[0]] = float(words[1])
            elif words[0] == "clock":
                clocks[words[1]] = float(words[2])
            elif words[0] == "end":
                instance, pin, net, slack, x, y = words[1:7]
                ends[(instance, pin)] = (net, float(slack), x, y)
                if len(words) > 7 and words[7] != "-":
                    setups[(instance, pin)] = float(words[7])
    return worst, ends, setups, clocks


def read_all_timing(folder):
    timing = {}
    for stage in ("before", "after"):
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(folder, f"{stage}_{mode}_{corner}.txt")
                if not os.path.exists(path):
                    raise ChangeError(f"no timing in {path}")
                timing[(stage, mode, corner)] = read_timing(path)
    return timing


def is_sram_pin(key):
    """SRAM macros stand as u_ram instances of their wrappers."""
    return key[0].split(".")[-1] == "u_ram"


def broken_hold(timing, limits):
    """Ends whose hold the change took below the limit of their class."""
    broken = {}
    for mode in MODES:
        for corner in CORNERS:
            before = timing[("before", mode, corner)][1]
            for key, (net, slack, x, y) in timing[("after", mode, corner)][1].items():
                if slack >= limits[is_sram_pin(key)]:
                    continue
                if key in before and before[key][1] <= slack + 0.05:
                    continue
                if key not in broken or slack < broken[key][1]:
                    broken[key] = (net, slack, x, y, mode, corner)
    return broken


def broken_setup(timing, allowance):
    """Corners whose worst setup the change took below 0 ps, and touched
    ends that it took below 0 ps. An end that fails before the change may
    lose up to the allowance, because a load added to a shared net slows
    it by a fraction of a picosecond. A corner that fails before the change
    is judged by its touched ends alone, because the rerouted wiring moves
    the coupling of untouched critical nets by about a picosecond."""
    worst = []
    ends = {}
    for mode in MODES:
        for corner in CORNERS:
            before = timing[("before", mode, corner)]
            after = timing[("after", mode, corner)]
            if after[0]["setup"] < 0 <= before[0]["setup"]:
                worst.append((mode, corner, before[0]["setup"], after[0]["setup"]))
            for key, slack in after[2].items():
                start = before[2].get(key)
                if slack >= 0 or (start is not None and slack >= min(start, 0) - (allowance if start < 0 else 0)):
                    continue
                if key not in ends or slack < ends[key][0]:
                    ends[key] = (slack, start, mode, corner)
    return worst, ends


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def command_grade(arguments):
    """Design file of the start's grade, which must be the grade given and
    unchanged since the start was built."""
    if not os.path.exists(arguments.file):
        print(f"REFUSED {arguments.file} does not exist: the start carries no grade, which the "
              f"layout's finish stage writes beside final.odb")
        return 1
    fields = {}
    with open(arguments.file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and not words[0].startswith("#"):
                fields[words[0]] = words[1]
    missing = [key for key in ("grade", "design_file", "sha256") if key not in fields]
    if missing:
        print(f"REFUSED {arguments.file} gives no {' or '.join(missing)}")
        return 1
    if fields["grade"] != arguments.grade:
        print(f"REFUSED the start is of grade {fields['grade']} ({arguments.file}), "
              f"but the stage runs for grade {arguments.grade}")
        return 1
    design = fields["design_file"]
    if not os.path.exists(design):
        print(f"REFUSED {design}, the design file of grade {fields['grade']}, does not exist")
        return 1
    with open(design, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest != fields["sha256"]:
        print(f"REFUSED {design} has changed since the start was built "
              f"(sha256 {digest[:12]}, the start's {fields['sha256'][:12]})")
        return 1
    print(f"start of grade {fields['grade']}, timed with the periods of {design}")
    return 0


def hold_limit(arguments):
    """Hold floors of register and SRAM ends (ps). An SRAM input keeps the
    floor and the extra margin of the SRAM class, which sign-off reads worse
    by more."""
    if arguments.limit is not None:
        return (arguments.limit, arguments.limit)
    settings = read_settings(arguments.settings)
    floor = settings["eco_hold_margin"] - settings["eco_hold_slack"]
    return (floor, floor + settings["sram_hold_uncertainty"] - clock_hold_uncertainty())


def clock_hold_uncertainty():
    """The clocks' hold uncertainty of the constraints (ps), which the ECO
    replaces with the SRAM class's at the SRAM clock pins."""
    with open(CLOCK_CONSTRAINTS) as handle:
        found = re.findall(r"^set_clock_uncertainty -hold\s+(\d+(?:\.\d+)?)\s", handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise ChangeError(f"{CLOCK_CONSTRAINTS} gives {len(found)} hold uncertainties, not one")
    return float(found[0])


def limits_text(limits):
    return f"{limits[0]:g} ps" if limits[0] == limits[1] else f"{limits[0]:g} ps, {limits[1]:g} ps at SRAM inputs"


def command_ends(arguments):
    timing = read_all_timing(arguments.timing)
    limits = hold_limit(arguments)
    broken = broken_hold(timing, limits)
    with open(arguments.out, "w") as handle:
        handle.write("# instance pin net slack_ps x_um y_um\n")
        for (instance, pin), (net, slack, x, y, mode, corner) in sorted(broken.items()):
            handle.write(f"{instance} {pin} {net} {slack:.2f} {x} {y}\n")
            print(f"hold at {instance}/{pin} {slack:+.2f} ps ({mode} {corner}) after the change")
    print(f"{len(broken)} touched ends below the hold limit")
    return 0


def read_touched(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


def violations_of(def_path, name):
    path = os.path.join(os.path.dirname(def_path), f"eco_drc_{name}.rpt")
    if not os.path.exists(path):
        return 0
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def command_choose(arguments):
    """Keeps the route that changes the fewest layers, then the fewest
    untouched nets, then the fewest shapes, among those that keep the base
    layers and leave no router violation."""
    library = Library()
    for lef in arguments.lef:
        library.read(lef)
    touched = read_touched(arguments.touched)
    start = Layout(arguments.start, wiring=True)
    rows = []
    for candidate in arguments.candidate:
        name, path = candidate.split("=", 1)
        result = compare(start, path, library, touched)
        violations = violations_of(path, name)
        usable = result["COMPONENTS"] and result["PINS"] and result["SPECIALNETS"] and not violations
        key = (not usable, len(result["layers"]), len(result["others"]), sum(result["layers"].values()))
        rows.append((key, name, result, violations))
    rows.sort(key=lambda row: row[0])
    lines = [rows[0][1]]
    for key, name, result, violations in rows:
        lines.append(f"{name:<12} layers {len(result['layers']):>2}  nets rerouted {len(result['rerouted']):>5}"
                     f" ({len(result['others'])} not touched)  shapes {sum(result['layers'].values()):>7}"
                     f"  violations {violations}{'' if key[0] == 0 else '  (unusable)'}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"route kept: {rows[0][1]}")
    return 1 if rows[0][0][0] else 0


def spares_used(changes_path, spares_path):
    used = collections.defaultdict(list)
    spares = read_spares(spares_path) if spares_path and os.path.exists(spares_path) else {}
    for number, words in read_changes(changes_path):
        if words[0] == "use":
            function = spares.get(words[1], {}).get("function", "?")
            used[function].append(words[1])
    return used


def command_report(arguments):
    library = Library()
    for lef in arguments.lef:
        library.read(lef)
    touched = read_touched(arguments.touched)
    with open(arguments.route) as handle:
        route = handle.read().split("\n")
    layout = compare(arguments.start, arguments.final, library, touched)
    timing = read_all_timing(arguments.timing)
    limits = hold_limit(arguments)
    broken = broken_hold(timing, limits)
    used = spares_used(arguments.changes, arguments.spares)
    frozen = sorted(layer for layer in arguments.frozen if layout["layers"].get(layer))

    failures = []
    if not layout["COMPONENTS"]:
        failures.append("base layers changed: the COMPONENTS of the two DEFs differ")
    if not layout["PINS"]:
        failures.append("pins changed")
    if not layout["SPECIALNETS"]:
        failures.append("supply wiring changed")
    if frozen:
        failures.append(f"frozen layers changed: {' '.join(frozen)}")
    if arguments.violations:
        failures.append(f"{arguments.violations} router violations left")
    worst_setup, setup_ends = broken_setup(timing, arguments.setup_allowance)
    for mode, corner, before, after in worst_setup:
        failures.append(f"setup {after:+.2f} ps in {mode} at {corner.upper()}, {before:+.2f} ps before")
    for (instance, pin), (slack, before, mode, corner) in sorted(setup_ends.items()):
        start = "no setup check" if before is None else f"{before:+.2f} ps"
        failures.append(f"setup {slack:+.2f} ps at {instance}/{pin} in {mode} at {corner.upper()}, "
                        f"{start} before")
    for (instance, pin), (net, slack, x, y, mode, corner) in sorted(broken.items()):
        failures.append(f"hold {slack:+.2f} ps at {instance}/{pin} in {mode} at {corner.upper()}, "
                        f"below {limits[is_sram_pin((instance, pin))]:g} ps")

    lines = ["Metal-only ECO of seim_asr", ""]
    lines += [f"{'start':<22}{arguments.start}",
              f"{'change list':<22}{arguments.changes}",
              f"{'route':<22}{ROUTES.get(route[0], route[0])}",
              f"{'periods in func':<22}{periods(timing)}",
              f"{'result':<22}{'FAIL' if failures else 'PASS'}", ""]
    if len(route) > 2:
        lines.append("Routes tried")
        lines += ["  " + line for line in route[1:] if line]
        lines.append("")

    lines.append("Spares used by function")
    if not used:
        lines.append("  none")
    for function in sorted(used):
        lines.append(f"  {function:<10}{len(used[function]):>4}  {' '.join(used[function])}")
    lines.append("")

    lines.append("Nets")
    lines.append(f"  {'touched by the change':<34}{len(touched):>6}")
    lines.append(f"  {'new':<34}{len(layout['new_nets']):>6}")
    lines.append(f"  {'connections changed':<34}{len(layout['reconnected']):>6}")
    lines.append(f"  {'rerouted':<34}{len(layout['rerouted']):>6}")
    lines.append(f"  {'rerouted, not touched':<34}{len(layout['others']):>6}")
    for name in layout["rerouted"]:
        lines.append(f"    {name}{'' if name in touched else '  (neighbour)'}")
    lines.append("")

    lines.append("Layers whose shapes changed (shapes added or removed)")
    if not layout["layers"]:
        lines.append("  none")
    for layer in sorted(layout["layers"], key=layer_order):
        lines.append(f"  {layer:<6}{layout['layers'][layer]:>8}")
    lines.append("")
    lines.append(f"{'base layers unchanged':<34}{'yes' if layout['COMPONENTS'] else 'no'}")
    lines.append(f"{'pins unchanged':<34}{'yes' if layout['PINS'] else 'no'}")
    lines.append(f"{'supply wiring unchanged':<34}{'yes' if layout['SPECIALNETS'] else 'no'}")
    lines.append(f"{'frozen layers':<34}{' '.join(arguments.frozen) or 'none'}")
    lines.append(f"{'router violations left':<34}{arguments.violations}")
    lines.append("")

    lines.append("Worst slack (ps) on the flow's extraction, before and after")
    lines.append(f"  {'mode':<7}{'corner':<8}{'setup before':>13}{'after':>9}{'hold before':>13}{'after':>9}")
    for mode in MODES:
        for corner in CORNERS:
            before = timing[("before", mode, corner)][0]
            after = timing[("after", mode, corner)][0]
            lines.append(f"  {mode:<7}{corner.upper():<8}{before['setup']:>13.2f}{after['setup']:>9.2f}"
                         f"{before['hold']:>13.2f}{after['hold']:>9.2f}")
    lines.append("")

    lines.append(f"Touched ends whose setup the change broke (allowance {arguments.setup_allowance:g} ps)")
    if not setup_ends:
        lines.append("  none")
    for (instance, pin), (slack, before, mode, corner) in sorted(setup_ends.items()):
        lines.append(f"  {instance}/{pin}  {slack:+.2f}  {mode} {corner.upper()}")
    lines.append("")

    lines.append(f"Touched ends below the hold limit of {limits_text(limits)} after the change")
    if not broken:
        lines.append("  none")
    for (instance, pin), (net, slack, x, y, mode, corner) in sorted(broken.items()):
        lines.append(f"  {instance}/{pin}  {slack:+.2f}  {mode} {corner.upper()}")
    lines.append("")
    lines.append(f"{'hold buffers from spares':<34}{arguments.hold_buffers}")
    lines.append(f"{'wall time':<34}{arguments.wall} s")
    if failures:
        lines.append("")
        lines += ["FAIL " + failure for failure in failures]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(arguments.out)[0] + ".json", "w") as handle:
        json.dump({"layers": layout["layers"], "rerouted": layout["rerouted"], "others": layout["others"],
                   "spares": used, "failures": failures,
                   "timing": {f"{s}_{m}_{c}": value[0] for (s, m, c), value in timing.items()}},
                  handle, indent=1)
    print("\n".join(lines))
    return 1 if failures else 0


def periods(timing):
    clocks = timing[("after", "func", "ss")][3]
    return ", ".join(f"{name} {clocks[name]:g} ps" for name in sorted(clocks)) or "not in the tables"


def layer_order(name):
    kind = 0 if name.startswith("M") else 1
    digits = "".join(character for character in name if character.isdigit())
    return (int(digits) if digits else 99, kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    ends = commands.add_parser("ends", help="touched ends that the change took below the hold limit")
    ends.add_argument("--timing", required=True, help="folder of the timing tables")
    ends.add_argument("--settings", default="flow/settings.tcl")
    ends.add_argument("--limit", type=float, help="hold limit (ps) in place of the settings' ECO margin")
    ends.add_argument("--out", required=True)

    report = commands.add_parser("report", help="report of the stage, which fails on a broken rule")
    report.add_argument("--start", required=True, help="DEF of the start")
    report.add_argument("--final", required=True, help="DEF after the change")
    report.add_argument("--changes", required=True, help="final change list")
    report.add_argument("--spares")
    report.add_argument("--touched", required=True)
    report.add_argument("--timing", required=True)
    report.add_argument("--settings", default="flow/settings.tcl")
    report.add_argument("--limit", type=float, help="hold limit (ps) in place of the settings' ECO margin")
    report.add_argument("--setup-allowance", type=float, default=1.0,
                        help="ps that a touched end which fails setup before the change may lose")
    report.add_argument("--lef", action="append", default=[])
    report.add_argument("--frozen", nargs="*", default=[])
    report.add_argument("--route", required=True, help="file whose first line names the route kept")
    report.add_argument("--violations", type=int, default=0)
    report.add_argument("--hold-buffers", type=int, default=0)
    report.add_argument("--wall", default="?")
    report.add_argument("--out", required=True)

    grade = commands.add_parser("grade", help="design file of the start's grade")
    grade.add_argument("--file", required=True, help="grade file of the start")
    grade.add_argument("--grade", required=True, help="grade that the stage runs for")

    choose = commands.add_parser("choose", help="route that changes the fewest layers")
    choose.add_argument("--start", required=True)
    choose.add_argument("--touched", required=True)
    choose.add_argument("--lef", action="append", default=[])
    choose.add_argument("--candidate", action="append", required=True, help="NAME=DEF")
    choose.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handlers = {"ends": command_ends, "report": command_report, "choose": command_choose,
                "grade": command_grade}
    try:
        return handlers[arguments.command](arguments)
    except (ChangeError, LayoutError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
