#!/usr/bin/env python3
# ----------------------------------------------------------------------
# place_bumps.py : supply bumps over the L for the drop estimate
# ----------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from floorplan_geometry import polygon_boxes
from flow_settings import read_settings


def inside(x, y, margin, boxes):
    return any(b[0] + margin <= x <= b[2] - margin and b[1] + margin <= y <= b[3] - margin for b in boxes)


def main():
    parser = argparse.ArgumentParser(description="Writes supply bump sources for the drop estimate.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", required=True, help="figures from size_outline.py")
    parser.add_argument("--pitch", type=float, help="bump pitch of each rail, default from the settings")
    parser.add_argument("--out", required=True, help="folder for the source files")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = json.loads(Path(args.outline).read_text())
    pitch = args.pitch or settings["bump_pitch"]
    size = settings["bump_size"]
    volts = settings["supply_volts"]
    straps = {strap[0]: [float(v) for v in strap[1:]] for strap in settings["grid_straps"]}
    _, strap_pitch, strap_offset = straps["M9"]

    # A part of the L narrower than a pad can hold no bump, so its parts
    # are taken one by one and the pad must lie wholly inside one.
    boxes = polygon_boxes([tuple(p) for p in outline["die_polygon"]])
    width, height = outline["width"], outline["height"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # VDD and VSS bumps form a checkerboard, each rail at the full pitch.
    # Each bump is moved onto the nearest M9 strap of its own net.
    sources = {}
    for net, shift, strap_shift, voltage in ((settings["power_net"], 0.25, 0.0, volts),
                                             (settings["ground_net"], 0.75, 0.5, 0.0)):
        points = []
        rows = int(height // pitch) + 2
        columns = int(width // pitch) + 2
        for j in range(rows):
            for i in range(columns):
                x = (i + shift) * pitch
                y = (j + shift) * pitch
                k = round((x - strap_offset - strap_shift * strap_pitch) / strap_pitch)
                x = strap_offset + strap_shift * strap_pitch + k * strap_pitch
                if inside(x, y, size / 2, boxes):
                    points.append((round(x, 3), round(y, 3)))
        (out / f"{net}.vsrc").write_text("".join(f"{x}, {y}, {size}, {voltage}\n" for x, y in points))
        sources[net] = points

    # The same points, as sign-off's power sources on M9
    with open(out / "sources.toml", "w") as handle:
        for net, points in sources.items():
            listed = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
            handle.write(f"sources.{net} = [{listed}]\n")
    print(f"bumps at {pitch} um: " + ", ".join(f"{net} {len(points)}" for net, points in sources.items()))


if __name__ == "__main__":
    main()
