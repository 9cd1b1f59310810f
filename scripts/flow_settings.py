# ----------------------------------------------------------------------
# flow_settings.py : reads the layout settings file
# ----------------------------------------------------------------------

import os
import re

SET_LINE = re.compile(r"^set\s+(\w+)\s+(.*)$")


def _substitute(text, values):
    text = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), text)
    return re.sub(r"\$(\w+)", lambda m: str(values.get(m.group(1), m.group(0))), text)


def _parse_value(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        inner = text[1:-1].strip()
        if "{" in inner:
            return [item.split() for item in re.findall(r"\{([^{}]*)\}", inner)]
        return inner.split()
    if text.startswith('"') and text.endswith('"'):
        return text[1:-1]
    try:
        return float(text) if "." in text else int(text)
    except ValueError:
        return text


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a Tcl settings file; commands are skipped.

    As the file itself does, a grade other than the 1.05 GHz part (GRADE in
    the environment) reads settings_GRADE.tcl beside it last."""
    values = _read_file(path, {})
    grade = os.environ.get("GRADE", "")
    if grade and grade != "1050":
        values = _read_file(os.path.join(os.path.dirname(path), f"settings_{grade}.tcl"), values)
    return values


def _read_file(path, values):
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].rstrip() if not pending else raw.rstrip()
            if pending:
                pending += " " + line.strip().rstrip("\\")
                if pending.count("{") == pending.count("}") and not line.endswith("\\"):
                    _store(pending, values)
                    pending = ""
                continue
            match = SET_LINE.match(line.strip())
            if not match:
                continue
            if line.endswith("\\") or match.group(2).count("{") > match.group(2).count("}"):
                pending = line.strip().rstrip("\\")
                continue
            _store(line.strip(), values)
    return values


def _store(line, values):
    match = SET_LINE.match(line)
    name, text = match.group(1), match.group(2)
    if "[" in text:
        return
    values[name] = _parse_value(_substitute(text, values))


def pairs(value):
    """A flat Tcl list of name value pairs as a dict of floats."""
    return {value[i]: float(value[i + 1]) for i in range(0, len(value), 2)}
