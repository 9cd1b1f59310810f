#!/usr/bin/env python3
# ==============================================================================
# cell_list.py : approved ASAP7 cell list, don't-use lists, netlist audit
# ==============================================================================

import argparse
import functools
import glob
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings  # noqa: E402
from spare_cells import read_list as read_spare_list  # noqa: E402

# ------------------------------------------------------------------------------
# Library selection
# ------------------------------------------------------------------------------

FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
DELAY_CELL_NAME = re.compile(r"^HB\dxp67_")
CELL_NAME = re.compile(r"^(?P<stem>(?P<base>[A-Za-z0-9]+?)x(?P<drive>[0-9]*p?[0-9]+[A-Za-z]*))"
                       r"_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")

# ------------------------------------------------------------------------------
# Yield rules
# ------------------------------------------------------------------------------

BANNED_DRIVE = "p33"
ADDER_BASES = ("FA", "HA", "MAJ", "MAJI")
STACK_LIMIT = 3

# A non-inverting AO or OA cell is an AOI or OAI stage followed by an
# inverter, so its first stage carries the same series stacks. Such cells are
# held to the stack rule like their inverting twins. NAND and NOR gates are
# single-operator gates, not AOI or OAI, and the rule does not cover them.
COUNT_NONINVERTING = True

# ------------------------------------------------------------------------------
# Flow bars, kept apart from the yield rules
# ------------------------------------------------------------------------------

# Synthesis leaves scan flops, latches and delay cells to the layout, which
# swaps every flop for its scan twin, adds lockup latches and repairs hold.
SYNTH_BAR_BASES = ("SDFH", "SDFL", "DHL", "DLL", "HB1", "HB2", "HB3", "HB4")

# The reset synchronizers need the one flop with an asynchronous clear, which
# has no scan twin. They stay out of the chains by design.
SYNTH_KEEP_UNTWINNED = ("DFFASRHQN",)

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
MACRO_CLASSES = ("BLOCK", "PAD", "RING")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty boolean functions as truth vectors
# ------------------------------------------------------------------------------

class Function:
    """A Liberty function evaluated over named inputs, one bit per point."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text, names):
        self.names = list(names)
        self.size = 1 << len(self.names)
        self.full = (1 << self.size) - 1
        self.tokens = self._tokens(text)
        self.position = 0
        self.truth = self._or()
        if self.position != len(self.tokens):
            raise Failure("cannot read function %r" % text)

    def variable(self, index):
        return variable_mask(index, len(self.names))

    def _tokens(self, text):
        tokens = []
        for name, constant, symbol in self.TOKEN.findall(text):
            if name:
                tokens.append(("name", name))
            elif constant:
                tokens.append(("const", constant))
            elif symbol.strip():
                tokens.append(("op", symbol))
        return tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        value = self._and()
        while self._peek() in (("op", "+"), ("op", "|")):
            self._take()
            value |= self._and()
        return value

    def _and(self):
        value = self._xor()
        while True:
            kind, text = self._peek()
            if (kind, text) in (("op", "*"), ("op", "&")):
                self._take()
            elif not (kind in ("name", "const") or (kind, text) in (("op", "!"), ("op", "("))):
                return value
            value &= self._xor()

    def _xor(self):
        value = self._unary()
        while self._peek() == ("op", "^"):
            self._take()
            value ^= self._unary()
        return value

    def _unary(self):
        if self._peek() == ("op", "!"):
            self._take()
            return ~self._unary() & self.full
        kind, text = self._take()
        if kind == "name":
            if text not in self.names:
                raise Failure("function names unknown pin %s" % text)
            value = self.variable(self.names.index(text))
        elif kind == "const":
            value = self.full if text == "1" else 0
        elif (kind, text) == ("op", "("):
            value = self._or()
            if self._take() != ("op", ")"):
                raise Failure("unbalanced parentheses in function")
        else:
            raise Failure("unexpected %r in function" % text)
        while self._peek() == ("op", "'"):
            self._take()
            value = ~value & self.full
        return value


@functools.lru_cache(maxsize=None)
def variable_mask(index, width):
    mask = 0
    for point in range(1 << width):
        if point >> index & 1:
            mask |= 1 << point
    return mask


def cofactor(truth, index, value, width):
    stride = 1 << index
    mask = variable_mask(index, width)
    if value:
        kept = truth & mask
        return kept | (kept >> stride)
    kept = truth & ~mask
    return kept | (kept << stride)


def support(truth, width):
    return [index for index in range(width)
            if cofactor(truth, index, 0, width) != cofactor(truth, index, 1, width)]


def unateness(truth, width, indexes):
    """'positive', 'negative' or 'binate' over the given inputs."""
    senses = set()
    for index in indexes:
        low = cofactor(truth, index, 0, width)
        high = cofactor(truth, index, 1, width)
        if low & ~high == 0:
            senses.add("positive")
        elif high & ~low == 0:
            senses.add("negative")
        else:
            return "binate"
    return senses.pop() if len(senses) == 1 else "binate"


# ------------------------------------------------------------------------------
# Series-parallel form and stack heights
# ------------------------------------------------------------------------------

def restrict(truth, indexes, value, width):
    for index in indexes:
        truth = cofactor(truth, index, value, width)
    return truth


def series_parallel(truth, indexes, width):
    """Read-once AND/OR tree of a monotone function, or None."""
    if len(indexes) == 1:
        return ("leaf", indexes[0])
    first, rest = indexes[0], indexes[1:]
    for size in range(len(rest)):
        for chosen in itertools.combinations(rest, size):
            left = [first] + list(chosen)
            right = [index for index in rest if index not in chosen]
            for operator, others in (("or", 0), ("and", 1)):
                left_truth = restrict(truth, right, others, width)
                right_truth = restrict(truth, left, others, width)
                joined = left_truth | right_truth if operator == "or" else left_truth & right_truth
                if joined != truth:
                    continue
                left_tree = series_parallel(left_truth, left, width)
                right_tree = series_parallel(right_truth, right, width)
                if left_tree is None or right_tree is None:
                    return None
                return (operator, left_tree, right_tree)
    return None


def operators(tree):
    if tree[0] == "leaf":
        return set()
    return {tree[0]} | operators(tree[1]) | operators(tree[2])


def nmos_height(tree):
    if tree[0] == "leaf":
        return 1
    left, right = nmos_height(tree[1]), nmos_height(tree[2])
    return left + right if tree[0] == "and" else max(left, right)


def pmos_height(tree):
    if tree[0] == "leaf":
        return 1
    left, right = pmos_height(tree[1]), pmos_height(tree[2])
    return max(left, right) if tree[0] == "and" else left + right


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

LIBERTY_KEYS = ("cell", "pin", "bus", "ff", "latch", "statetable", "direction", "function",
                "clocked_on", "next_state", "clear", "preset", "clock_gating_integrated_cell")
LIBERTY_LINE = re.compile(r'^(\w+)\s*(?:\(\s*"?([^")]*?)"?\s*\)|:\s*(?:"([^"]*)"|([^;]*?))\s*;)')


def liberty_files(lib_dir, corner):
    found = []
    for family in FAMILIES:
        for vt in VT_TAGS:
            pattern = os.path.join(lib_dir, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (family, vt, corner))
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise Failure("no Liberty file for %s %s %s in %s" % (family, vt, corner, lib_dir))
            found.append(matches[-1])
    return found


def read_liberty(path):
    """{cell: description} with pins, functions and sequential groups."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = None
    with opener(path, "rt") as handle:
        for raw in handle:
            line = raw.lstrip()
            if not line.startswith(LIBERTY_KEYS):
                continue
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            key = match.group(1)
            value = next(group for group in match.groups()[1:] + ("",) if group is not None).strip()
            if key == "cell":
                cell = cells.setdefault(value, {"pins": {}, "ff": None, "latch": False, "gate": False})
                pin = None
            elif cell is None:
                continue
            elif key in ("pin", "bus"):
                pin = cell["pins"].setdefault(value, {"direction": None, "function": None})
            elif key == "direction" and pin is not None:
                pin["direction"] = value
            elif key == "function" and pin is not None:
                pin["function"] = value
            elif key == "ff":
                cell["ff"] = {"clocked_on": None, "next_state": None, "clear": None, "preset": None}
                pin = None
            elif key in ("clocked_on", "next_state", "clear", "preset") and cell["ff"] is not None:
                cell["ff"][key] = value
            elif key in ("latch", "statetable"):
                cell["latch"] = True
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = True
    return cells


def read_lef_classes(lef_dir):
    classes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes.setdefault(macro, " ".join(word for word in words[1:] if word != ";"))
                    macro = None
    return classes


# ------------------------------------------------------------------------------
# Rules applied to each cell
# ------------------------------------------------------------------------------

def inputs_of(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")


def stack_verdict(name, cell):
    """(kind, nmos, pmos) of the worst complex output, or None."""
    if cell["ff"] or cell["latch"] or cell["gate"]:
        return None
    worst = None
    names = inputs_of(cell)
    width = len(names)
    for pin_name, pin in sorted(cell["pins"].items()):
        if pin["direction"] != "output" or not pin["function"]:
            continue
        truth = Function(pin["function"], names).truth
        used = support(truth, width)
        if len(used) < 2:
            continue
        sense = unateness(truth, width, used)
        if sense == "binate":
            continue
        if sense == "positive" and not COUNT_NONINVERTING:
            continue
        monotone = truth if sense == "positive" else ~truth & ((1 << (1 << width)) - 1)
        tree = series_parallel(monotone, used, width)
        if tree is None:
            raise Failure("%s/%s: no series-parallel form for %r" % (name, pin_name, pin["function"]))
        if operators(tree) != {"and", "or"}:
            continue
        kind = "inverting" if sense == "negative" else "non-inverting"
        verdict = (kind, nmos_height(tree), pmos_height(tree))
        if worst is None or max(verdict[1:]) > max(worst[1:]):
            worst = verdict
    return worst


def next_state_truth(ff, names, scan_off):
    width = len(names)
    truth = Function(ff["next_state"], names).truth
    if scan_off:
        truth = cofactor(truth, names.index("SE"), 0, width)
        scan_in = names.index("SI")
        if cofactor(truth, scan_in, 0, width) != cofactor(truth, scan_in, 1, width):
            return None
    return truth


def untwinned_flops(cells):
    """Flops for which no scan flop of the same Vt stores the same state."""
    scan = {name: cell for name, cell in cells.items()
            if cell["ff"] and {"SE", "SI"} <= set(inputs_of(cell))}
    missing = []
    for name, cell in sorted(cells.items()):
        if not cell["ff"] or name in scan:
            continue
        outputs = sorted((pin_name, pin["function"]) for pin_name, pin in cell["pins"].items()
                         if pin["direction"] == "output")
        vt = CELL_NAME.match(name).group("vt")
        found = False
        for other_name, other in scan.items():
            if CELL_NAME.match(other_name).group("vt") != vt:
                continue
            other_outputs = sorted((pin_name, pin["function"]) for pin_name, pin in other["pins"].items()
                                   if pin["direction"] == "output")
            if other_outputs != outputs:
                continue
            if any(other["ff"][key] != cell["ff"][key] for key in ("clocked_on", "clear", "preset")):
                continue
            names = sorted(set(inputs_of(cell)) | set(inputs_of(other)))
            if next_state_truth(other["ff"], names, True) == next_state_truth(cell["ff"], names, False):
                found = True
                break
        if not found:
            missing.append(name)
    return missing


def derive(lib_dir, corner, flow_barred=()):
    cells = {}
    for path in liberty_files(lib_dir, corner):
        for name, cell in read_liberty(path).items():
            if name in cells:
                raise Failure("cell %s is defined twice" % name)
            cells[name] = cell

    banned = {}
    complex_gates = {}
    for name, cell in sorted(cells.items()):
        match = CELL_NAME.match(name)
        if not match or match.group("vt") not in VT_TAGS.values():
            raise Failure("unexpected cell name %s" % name)
        reasons = []
        if match.group("drive") == BANNED_DRIVE:
            reasons.append("drive xp33")
        if match.group("base") in ADDER_BASES:
            reasons.append("adder or majority")
        else:
            verdict = stack_verdict(name, cell)
            if verdict:
                kind, nmos, pmos = verdict
                complex_gates[match.group("stem")] = verdict
                if max(nmos, pmos) >= STACK_LIMIT:
                    reasons.append("stack %d (NMOS %d, PMOS %d, %s)" % (max(nmos, pmos), nmos, pmos, kind))
        if reasons:
            banned[name] = "; ".join(reasons)

    untwinned = untwinned_flops(cells)
    approved = sorted(name for name in cells if name not in banned)
    synth_bars = sorted(set(banned)
                        | {name for name in untwinned
                           if CELL_NAME.match(name).group("base") not in SYNTH_KEEP_UNTWINNED}
                        | {name for name in cells if CELL_NAME.match(name).group("base") in SYNTH_BAR_BASES})
    layout_bars = sorted(set(banned) | set(untwinned))

    # Cells that the flow leaves out beside the approved list
    unknown = sorted(set(flow_barred) - set(cells))
    if unknown:
        raise Failure("flow-barred cells not in the libraries: %s" % ", ".join(unknown))
    synth_bars = sorted(set(synth_bars) | set(flow_barred))
    layout_bars = sorted(set(layout_bars) | set(flow_barred))
    return {"cells": cells, "approved": approved, "banned": banned, "complex": complex_gates,
            "untwinned": untwinned, "synth": synth_bars, "layout": layout_bars,
            "flow_barred": sorted(flow_barred)}


def flow_barred_cells(settings_path):
    if not os.path.isfile(settings_path):
        raise Failure("no flow settings file %s" % settings_path)
    values = read_settings(settings_path)
    if "flow_barred_cells" not in values:
        raise Failure("%s sets no flow_barred_cells" % settings_path)
    barred = values["flow_barred_cells"]
    return [barred] if isinstance(barred, str) else list(barred)


# ------------------------------------------------------------------------------
# Gate-level netlist reading
# ------------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
                "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "integer",
                "timeunit", "timeprecision"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "generate", "function", "task"}


def strip_netlist(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def skip_group(tokens, position):
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise Failure("unbalanced parentheses")


def read_netlist(path):
    """{module: [(cell type, instance name)]}."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        tokens = NETLIST_TOKEN.findall(strip_netlist(handle.read()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] not in ("module", "macromodule"):
            raise Failure("%s: expected a module, found %r" % (path, tokens[position]))
        name = tokens[position + 1]
        position = tokens.index(";", position) + 1
        instances = modules.setdefault(name, [])
        while tokens[position] != "endmodule":
            first = tokens[position]
            if first in BEHAVIOUR:
                raise Failure("%s: module %s is not a gate-level netlist (%s)" % (path, name, first))
            if first in DECLARATIONS:
                position = tokens.index(";", position) + 1
                continue
            position += 1
            if tokens[position] == "#":
                position = skip_group(tokens, position + 1)
            while True:
                instance = tokens[position]
                position += 1
                if tokens[position] == "[":
                    position = tokens.index("]", position) + 1
                position = skip_group(tokens, position)
                instances.append((first, instance))
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ";":
                    raise Failure("%s: malformed instance %s in %s" % (path, instance, name))
                position += 1
                break
        position += 1
    return modules


def flatten(modules, top):
    """[(cell type, hierarchical instance name)] below top."""
    leaves = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for cell_type, instance in modules[module]:
            path = prefix + instance.lstrip("\\")
            if cell_type in modules:
                stack.append((cell_type, path + "/"))
            else:
                leaves.append((cell_type, path))
    return sorted(leaves, key=lambda leaf: leaf[1])


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise Failure("top module %s is not in the netlist" % requested)
        return requested
    used = {cell_type for instances in modules.values() for cell_type, _ in instances}
    tops = sorted(name for name in modules if name not in used)
    if len(tops) != 1:
        raise Failure("cannot tell the top module among %s: name it with --top" % ", ".join(tops))
    return tops[0]


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# A list is written only when its content changes, because synthesis and the
# layout stages follow the lists' dates.
def write_lines(path, lines):
    text = "".join(line + "\n" for line in lines)
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def command_build(arguments):
    result = derive(arguments.lib_dir, arguments.corner, flow_barred_cells(arguments.flow_settings))
    os.makedirs(arguments.out, exist_ok=True)

    write_lines(os.path.join(arguments.out, "approved_cells.txt"), result["approved"])
    write_lines(os.path.join(arguments.out, "banned_cells.tsv"),
                ["cell\treason"]
                + ["%s\t%s" % (name, result["banned"][name]) for name in sorted(result["banned"])])
    write_lines(os.path.join(arguments.out, "complex_gates.tsv"),
                ["stem\tkind\tnmos\tpmos\tverdict"]
                + ["%s\t%s\t%d\t%d\t%s" % (stem, kind, nmos, pmos,
                                           "banned" if max(nmos, pmos) >= STACK_LIMIT else "approved")
                   for stem, (kind, nmos, pmos) in sorted(result["complex"].items())])
    write_lines(os.path.join(arguments.out, "untwinned_flops.txt"), result["untwinned"])
    write_lines(os.path.join(arguments.out, "flow_barred_cells.txt"), result["flow_barred"])
    write_lines(os.path.join(arguments.out, "dont_use_synthesis.txt"), result["synth"])
    write_lines(os.path.join(arguments.out, "dont_use_layout.txt"), result["layout"])

    print("approved  %5d cells" % len(result["approved"]))
    print("banned    %5d cells" % len(result["banned"]))
    print("synthesis %5d cells barred" % len(result["synth"]))
    print("layout    %5d cells barred" % len(result["layout"]))
    print("flow bar  %5d cells barred beside the approved list" % len(result["flow_barred"]))
    return 0


# Spares are counted apart from repair: a spare delay cell or buffer is
# never one that repair inserted. Every listed spare must be in the
# netlist with its master.
def audit_spares(path, masters):
    listed = read_spare_list(path)
    faults = ["%s is %s, listed as %s" % (name, masters.get(name, "missing"), row["master"])
              for name, row in listed.items() if masters.get(name) != row["master"]]
    unlisted = [name for name in masters if name.startswith("spare_") and name not in listed]
    faults += ["%s is not on the spare list" % name for name in unlisted]
    functions = {}
    for row in listed.values():
        functions[row["function"]] = functions.get(row["function"], 0) + 1
    delay_cells = [name for name in masters if DELAY_CELL_NAME.match(masters[name])]
    spare_delay = sum(1 for name in delay_cells if name in listed)
    spare_buffers = sum(1 for name in listed if masters.get(name, "").startswith("BUF"))
    lines = ["spares     %d instances in %d groups, counted apart  %s"
             % (len(listed), len({row["group"] for row in listed.values()}), "pass" if not faults else "FAIL"),
             "  " + ", ".join("%s %d" % item for item in functions.items())]
    lines += ["  %s" % fault for fault in faults[:8]]
    lines.append("delay      %d delay cells outside the spares, %d spare delay cells and %d spare buffers apart"
                 % (len(delay_cells) - spare_delay, spare_delay, spare_buffers))
    return not faults, lines


def command_audit(arguments):
    result = derive(arguments.lib_dir, arguments.corner, flow_barred_cells(arguments.flow_settings))
    classes = read_lef_classes(arguments.lef_dir)
    approved = set(result["approved"])
    flow_barred = set(result["flow_barred"])
    failed = False

    for path in arguments.netlists:
        modules = read_netlist(path)
        top = find_top(modules, arguments.top)
        counted = {}
        excluded = {}
        offenders = {}
        barred_here = {}
        unknown = {}
        masters = {}
        # Kit cells outside the three Vts' libraries, such as the SRAM-Vt
        # flavour, count as cells that are not approved.
        for cell_type, instance in flatten(modules, top):
            masters[instance] = cell_type
            cell_class = classes.get(cell_type, "")
            named = CELL_NAME.match(cell_type)
            if cell_class.startswith(MACRO_CLASSES) or cell_class in PHYSICAL_CLASSES:
                excluded[cell_type] = excluded.get(cell_type, 0) + 1
            elif named:
                counted[named.group("vt")] = counted.get(named.group("vt"), 0) + 1
                if cell_type not in approved:
                    offenders.setdefault(cell_type, []).append(instance)
                elif cell_type in flow_barred:
                    barred_here.setdefault(cell_type, []).append(instance)
            else:
                unknown.setdefault(cell_type, []).append(instance)

        if unknown:
            names = ", ".join("%s (%d)" % (name, len(unknown[name])) for name in sorted(unknown))
            raise Failure("%s: cells that are neither kit cells, macros nor physical cells: %s" % (path, names))
        total = sum(counted.values())
        if total == 0:
            raise Failure("%s: no standard-cell instance below %s" % (path, top))

        slvt = counted.get("SL", 0)
        share = 100.0 * slvt / total
        slvt_ok = slvt * 100 <= arguments.slvt_limit * total
        banned_count = sum(len(instances) for instances in offenders.values())
        barred_count = sum(len(instances) for instances in barred_here.values())

        lines = ["netlist    %s" % path,
                 "top        %s" % top,
                 "counted    %d standard-cell instances" % total,
                 "excluded   %d macro and physical-only instances%s"
                 % (sum(excluded.values()),
                    (" (" + ", ".join("%s %d" % (name, excluded[name]) for name in sorted(excluded)) + ")")
                    if excluded else ""),
                 "vt         " + ", ".join("%s %d" % (vt, counted[vt]) for vt in sorted(counted)),
                 "slvt       %.2f%% of counted instances, limit %.2f%%  %s"
                 % (share, arguments.slvt_limit, "pass" if slvt_ok else "FAIL"),
                 "banned     %d instance%s  %s"
                 % (banned_count, "" if banned_count == 1 else "s", "pass" if banned_count == 0 else "FAIL")]
        for cell_type in sorted(offenders):
            instances = offenders[cell_type]
            reason = result["banned"].get(cell_type, "not on the approved list")
            shown = ", ".join(instances[:5]) + (", ..." if len(instances) > 5 else "")
            lines.append("  %-28s %6d  %s  %s" % (cell_type, len(instances), reason, shown))
        lines.append("flow bar   %d instance%s of %d cells barred by the flow  %s"
                     % (barred_count, "" if barred_count == 1 else "s", len(flow_barred),
                        "pass" if barred_count == 0 else "FAIL"))
        for cell_type in sorted(barred_here):
            lines.append("  %-28s %6d" % (cell_type, len(barred_here[cell_type])))
        passed = slvt_ok and banned_count == 0 and barred_count == 0
        if arguments.spares:
            spares_ok, spare_lines = audit_spares(arguments.spares, masters)
            lines += spare_lines
            passed = passed and spares_ok
        lines.append("result     %s" % ("PASS" if passed else "FAIL"))
        print("\n".join(lines))
        if arguments.report:
            with open(arguments.report, "a") as handle:
                handle.write("\n".join(lines) + "\n")
        failed = failed or not passed
    return 1 if failed else 0


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description="Approved ASAP7 cell list and netlist audit.")
    parser.add_argument("--lib-dir", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--corner", default="SS", help="Liberty corner read for the cell set (SS, TT or FF)")
    parser.add_argument("--flow-settings",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"),
                        help="layout settings whose flow_barred_cells the flow leaves out")
    commands = parser.add_subparsers(dest="command", required=True)

    build = commands.add_parser("build", help="write the approved list and the don't-use lists")
    build.add_argument("--out", required=True, help="folder for the lists")

    audit = commands.add_parser("audit", help="check gate-level netlists against the approved list")
    audit.add_argument("netlists", nargs="+")
    audit.add_argument("--top")
    audit.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share in percent")
    audit.add_argument("--report", help="file to which the summary is appended")
    audit.add_argument("--spares", help="spare list of the layout, whose cells are counted apart")

    arguments = parser.parse_args()
    if not flow_home and (arguments.lib_dir.startswith("platforms") or arguments.lef_dir.startswith("platforms")):
        raise Failure("FLOW_HOME is not set and no --lib-dir and --lef-dir are given")
    if arguments.command == "build":
        return command_build(arguments)
    return command_audit(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("cell_list.py: error: %s" % error, file=sys.stderr)
        sys.exit(2)
