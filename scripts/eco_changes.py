#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_changes.py : change list guard and spare hold buffers
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys

from eco_def import Layout, LayoutError, Library, open_text, plain

COMMANDS = {"use": 2, "net": 1, "connect": 3, "disconnect": 2}
BASE_COMMANDS = ("place", "move", "resize", "swap", "size", "add", "remove", "delete",
                 "create", "insert", "flip", "orient", "unplace", "replace")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_.$\[\]/]*$")
PIN_PREFIX = "pin:"


class ChangeError(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_names(path):
    with open_text(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def read_spares(path):
    """Rows of the spare list by instance. The first line that is not a
    comment, or a comment that names the instance and master columns,
    gives the columns. Rows split on tabs or commas where the header does,
    which keeps empty fields, and on spaces otherwise."""
    rows = {}
    columns = None
    separator = None
    with open_text(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if columns is None:
                header = text.lstrip("#").strip()
                separator = "\t" if "\t" in header else "," if "," in header else None
                fields = [field.strip() for field in header.split(separator)]
                if "instance" in fields and "master" in fields:
                    columns = fields
                elif not text.startswith("#"):
                    break
                continue
            if text.startswith("#"):
                continue
            row = dict(zip(columns, (field.strip() for field in text.split(separator))))
            for axis in ("x", "y"):
                row.setdefault(axis, row.get(axis + "_um"))
            rows[row["instance"]] = row
    if columns is None:
        raise ChangeError(f"{path} has no header line with instance and master columns")
    for column in ("function", "x", "y"):
        if column not in columns and column + "_um" not in columns:
            raise ChangeError(f"{path} has no {column} column")
    return rows


def read_changes(path):
    lines = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                lines.append((number, [plain(word) for word in text.split()]))
    return lines


# ----------------------------------------------------------------------
# Guard
# ----------------------------------------------------------------------

class Guard:
    def __init__(self, layout, library, spares, approved, barred):
        self.layout = layout
        self.library = library
        self.spares = spares
        self.approved = approved
        self.barred = barred
        self.taken = {}
        self.new_nets = set()
        self.pin_net = {}
        self.pin_line = {}
        self.errors = []
        self.commands = []
        self.touched = set()
        self.instance_pins = {}
        for net, pairs in layout.connections.items():
            for instance, pin in pairs:
                self.instance_pins[(instance, pin)] = net

    def raw(self, kind, name):
        return self.layout.raw.get((kind, name), name)

    def refuse(self, path, number, message):
        self.errors.append(f"{path}:{number}: {message}")

    def net_exists(self, name):
        return name in self.layout.connections or name in self.new_nets or name in self.layout.supplies

    def pin_of(self, path, number, instance, pin):
        master = self.layout.components.get(instance)
        if master is None:
            self.refuse(path, number, f"unknown instance {instance}")
            return None
        info = self.library.pin(master, pin)
        if info is None:
            self.refuse(path, number, f"{master} has no pin {pin} (instance {instance})")
            return None
        if info["use"] in ("POWER", "GROUND"):
            self.refuse(path, number, f"{instance}/{pin} is a supply pin")
            return None
        return info

    def pin_move(self, path, number, command, instance, pin):
        info = self.pin_of(path, number, instance, pin)
        if info is None:
            return False
        spare = instance in self.spares
        if spare and instance not in self.taken:
            self.refuse(path, number, f"{command} on spare {instance}, which no use line takes")
            return False
        if not spare and info["direction"] != "INPUT":
            self.refuse(path, number, f"{command} of {instance}/{pin}, an {info['direction'].lower()} "
                                      f"pin of a cell that is not a spare")
            return False
        return True

    def check(self, path, lines):
        for number, words in lines:
            command, arguments = words[0], words[1:]
            if command in BASE_COMMANDS:
                self.refuse(path, number, f"'{command}' changes the base layers; only "
                                          f"{', '.join(COMMANDS)} are allowed")
                continue
            if command not in COMMANDS:
                self.refuse(path, number, f"unknown command '{command}'")
                continue
            if len(arguments) != COMMANDS[command]:
                self.refuse(path, number, f"{command} takes {COMMANDS[command]} arguments, "
                                          f"not {len(arguments)}")
                continue
            getattr(self, "check_" + command)(path, number, *arguments)
        self.check_drivers(path)

    def check_use(self, path, number, instance, master):
        if instance not in self.spares:
            known = "an instance" if instance in self.layout.components else "unknown"
            self.refuse(path, number, f"{instance} is not in the spare list ({known}); new logic "
                                      f"must take a spare")
            return
        listed = self.spares[instance]["master"]
        if listed != master:
            self.refuse(path, number, f"spare {instance} is {listed}, not {master}")
            return
        if master not in self.approved:
            self.refuse(path, number, f"{master} of spare {instance} is not an approved cell")
            return
        if master in self.barred:
            self.refuse(path, number, f"{master} of spare {instance} is barred by the flow")
            return
        placed = self.layout.components.get(instance)
        if placed != master:
            self.refuse(path, number, f"spare {instance} is {placed or 'missing'} in the layout, "
                                      f"not {master}")
            return
        if instance in self.taken:
            self.refuse(path, number, f"spare {instance} is already taken on line {self.taken[instance]}")
            return
        self.taken[instance] = number
        self.commands.append(("use", self.raw("instance", instance), master))

    def check_net(self, path, number, name):
        if not NAME.match(name):
            self.refuse(path, number, f"'{name}' is no plain net name")
        elif self.net_exists(name):
            self.refuse(path, number, f"net {name} already exists")
        else:
            self.new_nets.add(name)
            self.commands.append(("net", name))

    def net_on_pin(self, path, number, reference):
        """The start's net on INSTANCE/PIN, for a net written as
        pin:INSTANCE/PIN."""
        owner, _, pin = reference[len(PIN_PREFIX):].rpartition("/")
        if not owner or not pin:
            self.refuse(path, number, f"'{reference}' names no pin (pin:INSTANCE/PIN)")
            return None
        if self.pin_of(path, number, owner, pin) is None:
            return None
        net = self.instance_pins.get((owner, pin))
        if net is None:
            self.refuse(path, number, f"{owner}/{pin} is on no net in the start")
        return net

    def check_connect(self, path, number, instance, pin, net):
        if net.startswith(PIN_PREFIX):
            net = self.net_on_pin(path, number, net)
            if net is None:
                return
        if not self.pin_move(path, number, "connect", instance, pin):
            return
        if net in self.layout.supplies:
            self.refuse(path, number, f"connect of {instance}/{pin} to the supply net {net}")
            return
        if not self.net_exists(net):
            self.refuse(path, number, f"unknown net {net}")
            return
        self.move(instance, pin, net)
        self.pin_line[(instance, pin)] = number
        self.commands.append(("connect", self.raw("instance", instance), pin, self.raw("net", net)))

    def check_disconnect(self, path, number, instance, pin):
        if not self.pin_move(path, number, "disconnect", instance, pin):
            return
        self.move(instance, pin, None)
        self.commands.append(("disconnect", self.raw("instance", instance), pin))

    def move(self, instance, pin, net):
        old = self.pin_net.get((instance, pin), self.instance_pins.get((instance, pin)))
        for name in (old, net):
            if name is not None:
                self.touched.add(name)
        self.pin_net[(instance, pin)] = net

    def check_drivers(self, path):
        """Each touched net keeps at most one driver after the change."""
        for net in sorted(self.touched):
            pins = {pair for pair in self.layout.connections.get(net, [])}
            pins = {pair for pair in pins if self.pin_net.get(pair, net) == net}
            pins |= {pair for pair, name in self.pin_net.items() if name == net}
            drivers = []
            for instance, pin in sorted(pins):
                if instance == "PIN":
                    continue
                info = self.library.pin(self.layout.components.get(instance, ""), pin)
                if info and info["direction"] in ("OUTPUT", "INOUT"):
                    drivers.append((instance, pin))
            if len(drivers) > 1:
                number = max(self.pin_line.get(pair, 0) for pair in drivers)
                names = ", ".join(f"{instance}/{pin}" for instance, pin in drivers)
                self.refuse(path, number, f"net {net} would have {len(drivers)} drivers: {names}")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, commands):
    with open(path, "w") as handle:
        for command in commands:
            handle.write("eco_" + command[0] + " " + " ".join(tcl_word(word) for word in command[1:]) + "\n")


def load(arguments):
    library = Library()
    for lef in arguments.lef:
        library.read(lef)
    layout = Layout(arguments.layout)
    spares = read_spares(arguments.spares) if arguments.spares else {}
    return layout, library, spares


def command_check(arguments):
    lines = []
    for path in arguments.changes:
        lines.append((path, read_changes(path)))
    layout, library, spares = load(arguments)
    guard = Guard(layout, library, spares, read_names(arguments.approved), read_names(arguments.barred))
    for path, numbered in lines:
        guard.check(path, numbered)
    for error in guard.errors:
        print("REFUSED " + error)
    if guard.errors:
        return 1
    if arguments.tcl:
        write_tcl(arguments.tcl, guard.commands)
    if arguments.touched:
        with open(arguments.touched, "w") as handle:
            handle.write("".join(net + "\n" for net in sorted(guard.touched)))
    used = sum(1 for command in guard.commands if command[0] == "use")
    print(f"change list accepted: {len(guard.commands)} changes, {used} spares taken, "
          f"{len(guard.touched)} nets touched")
    return 0


# ----------------------------------------------------------------------
# Hold buffers from the spares
# ----------------------------------------------------------------------

def command_hold(arguments):
    """Appends, for each end that misses hold, the nearest unused spare
    buffer between the end's pin and its net. A function named earlier is
    taken up to the preference distance further away than a later one."""
    spares = read_spares(arguments.spares)
    taken = set()
    for number, words in read_changes(arguments.changes):
        if words[0] == "use":
            taken.add(words[1])
    buffers = [row for name, row in spares.items()
               if row["function"] in arguments.function and name not in taken]
    ends = []
    with open_text(arguments.ends) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            instance, pin, net, slack, x, y = line.split()
            ends.append((instance, pin, net, float(slack), float(x), float(y)))
    if not ends:
        print("no end misses hold")
        return 0
    library = Library()
    for lef in arguments.lef:
        library.read(lef)
    added = []
    count = arguments.first
    for instance, pin, net, slack, x, y in sorted(ends, key=lambda end: end[3]):
        if not buffers:
            print(f"FAIL no unused spare buffer is left for {instance}/{pin} ({slack:+.1f} ps)")
            return 1
        nearest = min(buffers, key=lambda row: math.hypot(float(row["x"]) - x, float(row["y"]) - y)
                      + arguments.function.index(row["function"]) * arguments.preference)
        buffers.remove(nearest)
        pins = library.pins.get(nearest["master"], {})
        inputs = [name for name, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        outputs = [name for name, info in pins.items() if info["direction"] == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise ChangeError(f"{nearest['master']} is no buffer with one input and one output")
        name = f"eco_hold_net_{count}"
        count += 1
        distance = math.hypot(float(nearest["x"]) - x, float(nearest["y"]) - y)
        added += [f"# hold at {instance}/{pin} {slack:+.1f} ps, spare {distance:.1f} um away",
                  f"use {nearest['instance']} {nearest['master']}",
                  f"net {name}",
                  f"connect {nearest['instance']} {inputs[0]} {net}",
                  f"connect {nearest['instance']} {outputs[0]} {name}",
                  f"connect {instance} {pin} {name}"]
        print(f"hold buffer {nearest['instance']} ({nearest['master']}) for {instance}/{pin}, "
              f"{slack:+.1f} ps, {distance:.1f} um")
    with open(arguments.out, "w") as out:
        with open_text(arguments.changes) as handle:
            out.write(handle.read())
        out.write("\n# spare buffers for hold, added by the stage\n")
        out.write("\n".join(added) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="refuse a change list that is not metal-only")
    check.add_argument("changes", nargs="+")
    check.add_argument("--layout", required=True, help="DEF of the start")
    check.add_argument("--lef", action="append", default=[])
    check.add_argument("--spares", help="spare list of the start")
    check.add_argument("--approved", required=True)
    check.add_argument("--barred", required=True)
    check.add_argument("--tcl", help="accepted changes as commands of the ECO script")
    check.add_argument("--touched", help="nets whose pins the changes move")

    hold = commands.add_parser("hold", help="spare buffers for the ends that miss hold")
    hold.add_argument("--changes", required=True)
    hold.add_argument("--spares", required=True)
    hold.add_argument("--ends", required=True)
    hold.add_argument("--lef", action="append", default=[])
    hold.add_argument("--function", action="append", default=[])
    hold.add_argument("--preference", type=float, default=20.0, help="um given up for each function named earlier")
    hold.add_argument("--first", type=int, default=1)
    hold.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return command_check(arguments) if arguments.command == "check" else command_hold(arguments)
    except (ChangeError, LayoutError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
