# ----------------------------------------------------------------------
# floorplan_geometry.py : L outline, macro slots and channels
# ----------------------------------------------------------------------

import math
import re

# ----------------------------------------------------------------------
# Macro roles
# ----------------------------------------------------------------------

# Each role is found by its master and an instance pattern, with either
# separator that flat netlists use for the hierarchy, and with the index on
# the instance (u_way2) or on its generate block (g_way[2].u_way).
ROLES = {
    "way":     ("fakeram_256x128",
                re.compile(r"u_bank(\d+)[./](?:u_way(\d+)|g_way\[(\d+)\][./]u_way)[./]u_ram$")),
    "context": ("fakeram_256x64",
                re.compile(r"u_lane(\d+)[./]u_ctx[./]u_ram$")),
    "payload": ("fakeram7_128x64",
                re.compile(r"u_tracker[./](?:u_payload(\d+)|g_payload\[(\d+)\][./]u_payload)[./]u_ram$")),
}
ROLE_COUNTS = {"way": 16, "context": 4, "payload": 4}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


# ----------------------------------------------------------------------
# Library and netlist reading
# ----------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def netlist_instances(path, top):
    """(master, name) of every instance in the top module of a flat netlist."""
    instances = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*[(;]", stripped + ";").group(1) == top
                continue
            if stripped.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def netlist_ports(path, top):
    """Ports of the top module as (name, direction, bits), bits in MSB-first order."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"no module {top} in {path}")
    ports = []
    for statement in match.group(1).split(";"):
        declaration = PORT.match(" ".join(statement.split()))
        if not declaration:
            continue
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                bits = [name]
            else:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
            ports.append((name, direction, bits))
    return ports


def find_macros(instances):
    """Macros by role: {role: {key: name}}; key is (bank, way), lane or payload index."""
    found = {role: {} for role in ROLES}
    for master, name in instances:
        for role, (role_master, pattern) in ROLES.items():
            if master != role_master:
                continue
            match = pattern.search(name)
            if not match:
                raise SystemExit(f"macro {name} of {master} fits no role pattern")
            key = tuple(int(group) for group in match.groups() if group is not None)
            found[role][key if len(key) > 1 else key[0]] = name
    for role, count in ROLE_COUNTS.items():
        if len(found[role]) != count:
            raise SystemExit(f"found {len(found[role])} {role} macros, expected {count}")
    return found


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


class Plan:
    """The L outline for a south height and a west arm (notch) height.

    Heights are those of the die. The core stands a margin inside the die
    on every edge, and each macro row fills an arm of the core exactly.
    """

    def __init__(self, settings, sizes, south_height, north_height):
        self.halo = settings["macro_halo"]
        self.clock_strip = settings["clock_strip"]
        self.strip = settings["min_row_strip"]
        self.margin = settings["core_margin"]
        self.way = sizes["fakeram_256x128"]
        self.context = sizes["fakeram_256x64"]
        self.payload = sizes["fakeram7_128x64"]
        width_step = settings["width_step"]

        way_width = self.way[0]
        self.row_width = round(snap_up(8 * way_width + 4 * settings["way_channel"], width_step), 3)
        self.channel = round((self.row_width - 8 * way_width) / 4, 4)
        self.width = round(2 * self.row_width + 2 * self.margin, 3)
        self.notch_x = round(self.row_width + 2 * self.margin, 3)
        self.notch_y = round(south_height, 3)
        self.height = round(south_height + north_height, 3)
        self.slots = {}
        self.channels = []
        self.clock_strips = []
        self._place_ways()
        self._place_contexts(settings["context_x"])
        self._place_payloads()

    # Outline

    def die_polygon(self):
        return [(0.0, 0.0), (self.width, 0.0), (self.width, self.notch_y),
                (self.notch_x, self.notch_y), (self.notch_x, self.height), (0.0, self.height)]

    def core_polygon(self):
        m = self.margin
        return [(m, m), (self.width - m, m), (self.width - m, self.notch_y - m),
                (self.notch_x - m, self.notch_y - m), (self.notch_x - m, self.height - m), (m, self.height - m)]

    def core_area(self):
        boxes = polygon_boxes(self.core_polygon())
        return sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)

    def notch_area(self):
        return (self.width - self.notch_x) * (self.height - self.notch_y)

    # Macro rows

    def _pair_offsets(self, count, width):
        """x offsets of upright macros in MY and R0 pairs that face a channel."""
        offsets = []
        for k in range(count):
            pair, member = divmod(k, 2)
            x = pair * (2 * width + self.channel) + member * (width + self.channel)
            offsets.append((round(x, 4), "MY" if member == 0 else "R0"))
        return offsets

    def _add_pairs(self, role, keys, x0, y, size):
        offsets = self._pair_offsets(len(keys), size[0])
        for key, (dx, orient) in zip(keys, offsets):
            self.slots[(role, key)] = (round(x0 + dx, 4), round(y, 4), orient)
        for pair in range(len(keys) // 2):
            left = x0 + offsets[2 * pair][0] + size[0]
            self.channels.append((round(left, 4), round(y, 4),
                                  round(left + self.channel, 4), round(y + size[1], 4)))

    # Macro pins sit on M4 tracks, so every macro stands on the 0.048 um
    # grid; a row top may then fall short of the core edge by a sliver.
    # The ways' clock pins sit at their top corners, against the north edge
    # and the notch. Each way row stands a clock strip below that edge, so
    # that a row above the halo takes the buffers of those pins.
    def _place_ways(self):
        m = self.margin
        north_keys = [(bank, way) for bank in (0, 1) for way in range(4)]
        south_keys = [(bank, way) for bank in (2, 3) for way in range(4)]
        north_top = self.height - m
        south_top = self.notch_y - m
        self.north_way_y = snap_down(north_top - self.way[1] - self.clock_strip, 0.048)
        south_y = snap_down(south_top - self.way[1] - self.clock_strip, 0.048)
        self._add_pairs("way", north_keys, m, self.north_way_y, self.way)
        self._add_pairs("way", south_keys, self.notch_x - m, south_y, self.way)
        for x0, y, top in ((m, self.north_way_y, north_top), (self.notch_x - m, south_y, south_top)):
            self.clock_strips.append((round(x0, 4), round(y + self.way[1] + self.halo, 4),
                                      round(x0 + self.row_width, 4), round(top, 4)))

    def _place_contexts(self, x0):
        column_top = self.north_way_y - self.halo
        lower = snap_up(self.margin + self.strip + self.halo, 0.048)
        upper = snap_down(column_top - self.strip - self.halo - self.context[1], 0.048)
        self._add_pairs("context", [0, 1], x0, lower, self.context)
        self._add_pairs("context", [2, 3], x0, upper, self.context)

    def _place_payloads(self):
        block = 4 * self.payload[0] + 2 * self.channel
        x0 = self.notch_x - self.margin - self.halo - block
        self._add_pairs("payload", [0, 1, 2, 3], x0, snap_up(self.margin, 0.048), self.payload)

    # Keep-outs

    def macro_box(self, role, key):
        x, y, _ = self.slots[(role, key)]
        size = {"way": self.way, "context": self.context, "payload": self.payload}[role]
        return (x, y, x + size[0], y + size[1])

    def blocked_boxes(self):
        """Macro boxes grown by the halo, and the channels between pairs."""
        h = self.halo
        boxes = []
        for (role, key) in self.slots:
            x0, y0, x1, y1 = self.macro_box(role, key)
            boxes.append((x0 - h, y0 - h, x1 + h, y1 + h))
        for x0, y0, x1, y1 in self.channels:
            boxes.append((x0, y0 - h, x1, y1 + h))
        boxes.extend(self.clock_strips)
        return boxes

    def free_area(self):
        clipped = []
        for box in self.blocked_boxes():
            clipped.extend(clip_to_polygon(box, self.core_polygon()))
        return self.core_area() - union_area(clipped)

    def strip_faults(self, row_height=0.27):
        """Row pieces too short for taps, and slots too low for logic.

        Each row is cut by the keep-outs into pieces, and a piece narrower
        than the strip gets no tap. Along a column, a free run lower than
        the strip counts only where it spans the strip in width.
        """
        boxes = self.blocked_boxes()
        outline = polygon_boxes(self.core_polygon())
        faults = set()
        for row in range(int(round(self.height / row_height))):
            y = (row + 0.5) * row_height
            for x0, x1 in free_runs(y, outline, boxes, vertical=False):
                if x1 - x0 < self.strip - 1e-3:
                    faults.add(f"row piece {x1 - x0:.2f} um wide at x {x0:.2f} to {x1:.2f}, y {y:.2f}")
        slots = {}
        for sample in range(int(self.width)):
            x = sample + 0.5
            for y0, y1 in free_runs(x, outline, boxes, vertical=True):
                if y1 - y0 < self.strip - 1e-3:
                    slots.setdefault((round(y0, 2), round(y1, 2)), []).append(x)
        for (y0, y1), xs in slots.items():
            if len(xs) >= self.strip:
                faults.add(f"slot {y1 - y0:.2f} um high at y {y0:.2f} to {y1:.2f}, {len(xs)} um wide")
        bodies = [self.macro_box(role, key) for role, key in self.slots]
        for i, a in enumerate(bodies):
            for b in bodies[i + 1:]:
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                if gap < -1e-6 or 1e-6 < gap < 2 * self.halo - 1e-6:
                    faults.add(f"macros {fmt_box(a)} and {fmt_box(b)} stand {gap:.2f} um apart")
        return sorted(faults)


def free_runs(position, outline, boxes, vertical):
    """Free intervals along a horizontal line at y, or a vertical one at x."""
    lo, hi = (1, 3) if vertical else (0, 2)
    across_lo, across_hi = (0, 2) if vertical else (1, 3)
    runs = [[part[lo], part[hi]] for part in outline if part[across_lo] < position < part[across_hi]]
    for box in boxes:
        if not box[across_lo] < position < box[across_hi]:
            continue
        cut = []
        for a, b in runs:
            if box[hi] <= a or box[lo] >= b:
                cut.append([a, b])
                continue
            if box[lo] > a:
                cut.append([a, box[lo]])
            if box[hi] < b:
                cut.append([box[hi], b])
        runs = cut
    merged = []
    for a, b in sorted(runs):
        if merged and abs(a - merged[-1][1]) < 1e-6:
            merged[-1][1] = b
        else:
            merged.append([a, b])
    return [(a, b) for a, b in merged if b - a > 1e-6]


def fmt_box(box):
    return "(" + " ".join(f"{v:.2f}" for v in box) + ")"


# ----------------------------------------------------------------------
# Rectangle arithmetic
# ----------------------------------------------------------------------

def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def polygon_boxes(points):
    """A rectilinear polygon as boxes, by vertical slabs."""
    xs = sorted({p[0] for p in points})
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[1] == b[1]]
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        middle = (x0 + x1) / 2
        ys = sorted(a[1] for a, b in edges if min(a[0], b[0]) < middle < max(a[0], b[0]))
        for y0, y1 in zip(ys[0::2], ys[1::2]):
            boxes.append((x0, y0, x1, y1))
    return boxes


def clip_to_polygon(box, points):
    clipped = []
    for p in polygon_boxes(points):
        x0, y0 = max(box[0], p[0]), max(box[1], p[1])
        x1, y1 = min(box[2], p[2]), min(box[3], p[3])
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    return clipped
