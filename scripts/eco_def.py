# ----------------------------------------------------------------------
# eco_def.py : DEF and LEF readers for the metal-only ECO
# ----------------------------------------------------------------------

import gzip
import re

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Library:
    def __init__(self):
        self.pins = {}
        self.via_layers = {}

    def read(self, path):
        macro = pin = via = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif key == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    self.via_layers[via] = set()
                elif key == "LAYER" and via is not None and len(words) >= 2:
                    self.via_layers[via].add(words[1].rstrip(";"))
                elif key == "END" and via is not None and len(words) >= 2 and words[1] == via:
                    via = None
                elif macro is not None and key == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION":
                    self.pins[macro][pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    self.pins[macro][pin]["use"] = words[1]
                elif key == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro:
                        macro = None

    def pin(self, master, name):
        return self.pins.get(master, {}).get(name)


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Layout:
    """Sections of a DEF as text, with the components, the nets'
    connections and, when asked, the nets' wiring."""

    def __init__(self, path, wiring=False):
        self.path = path
        self.sections = {}
        self.components = {}
        self.raw = {}
        self.connections = {}
        self.uses = {}
        self.supplies = set()
        self.wiring = {}
        self.via_layers = {}
        self._read(wiring)

    def _read(self, wiring):
        section = None
        body = []
        record = []
        with open_text(self.path) as handle:
            for line in handle:
                words = line.split()
                if section is None:
                    if words and words[0] in SECTIONS:
                        section = words[0]
                        body = [line]
                    continue
                body.append(line)
                if words[:2] == ["END", section]:
                    self.sections[section] = "".join(body)
                    section = None
                    continue
                if section == "COMPONENTS" and words[:1] == ["-"]:
                    self.components[plain(words[1])] = words[2]
                    self.raw[("instance", plain(words[1]))] = words[1]
                elif section == "VIAS" and words[:1] == ["-"]:
                    self.via_layers[words[1]] = set(re.findall(r"(?:LAYERS|RECT)\s+(\S+)", line))
                    found = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                    if found:
                        self.via_layers[words[1]] = set(found.groups())
                elif section in ("NETS", "SPECIALNETS"):
                    record.append(line)
                    if line.rstrip().endswith(";"):
                        self._net(section, "".join(record), wiring)
                        record = []
        for name in SECTIONS:
            if name not in self.sections and name in ("COMPONENTS", "NETS"):
                raise LayoutError(f"{self.path} has no {name} section")

    def _net(self, section, text, wiring):
        head, _, rest = text.partition("+")
        words = head.split()
        if not words or words[0] != "-":
            return
        name = plain(words[1])
        self.raw[("net", name)] = words[1]
        if section == "SPECIALNETS":
            self.supplies.add(name)
            return
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.connections[name] = [(plain(inst), plain(pin)) for inst, pin in pairs]
        use = re.search(r"\+\s*USE\s+(\S+)", text)
        self.uses[name] = use.group(1) if use else "SIGNAL"
        if use and use.group(1) in ("POWER", "GROUND"):
            self.supplies.add(name)
        if wiring:
            self.wiring[name] = routing_items("+" + rest)

    def layers_of_via(self, via, library):
        if via in self.via_layers:
            return self.via_layers[via]
        return library.via_layers.get(via, {via})


# A routing statement's shapes as layer and item pairs, the points of a
# path made absolute, so that two DEFs written by the router compare item
# by item.
STATEMENT = re.compile(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(.*?)(?=\s+NEW\s+|\s*;\s*$|\s*\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b|$)", re.S)


def routing_items(text):
    items = []
    for match in STATEMENT.finditer(text):
        statement = match.group(1).split()
        if not statement:
            continue
        layer = statement[0]
        x = y = None
        shape = []
        tokens = statement[1:]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                new_x, new_y = tokens[index + 1], tokens[index + 2]
                x = x if new_x == "*" else new_x
                y = y if new_y == "*" else new_y
                index += 4
                shape.append(f"({x} {y})")
                continue
            if token == "(" and index + 4 < len(tokens) and tokens[index + 4] == ")":
                new_x, new_y = tokens[index + 1], tokens[index + 2]
                x = x if new_x == "*" else new_x
                y = y if new_y == "*" else new_y
                shape.append(f"({x} {y} {tokens[index + 3]})")
                index += 5
                continue
            if token == "RECT":
                shape.append("RECT " + " ".join(tokens[index + 1:index + 7]))
                index += 7
                continue
            if token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                step = 1 if token in ("TAPER", "VIRTUAL") else 2
                shape.append(" ".join(tokens[index:index + step]))
                index += step
                continue
            shape.append("via " + token)
            index += 1
        items.append((layer, " ".join(shape)))
    return items


def shape_layers(layer, item, layout, library):
    """Layers that one routing item draws on."""
    layers = set()
    vias = re.findall(r"via (\S+)", item)
    for via in vias:
        layers |= layout.layers_of_via(via, library)
    if item.count("(") >= 2 or "RECT" in item or not vias:
        layers.add(layer)
    return layers
