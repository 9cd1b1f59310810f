#!/usr/bin/env python3
# ----------------------------------------------------------------------
# place_pins.py : port placement by interface and edge
# ----------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import floorplan_geometry as geometry
from flow_settings import read_settings


def read_tracks(path):
    """Track offsets and pitches per layer from the platform's track script."""
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = tuple(float(v) for v in match.groups()[1:])
    return tracks


def on_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def group_bits(ports, pattern):
    """Bits of the ports whose names match, in the order of the pattern's groups."""
    bits = []
    for name, direction, port_bits in ports:
        if re.fullmatch(pattern, name):
            bits.extend((bit, direction) for bit in reversed(port_bits))
    return bits


def spread(bits, start, end, pitch, offset, track_pitch):
    """Positions on tracks, centred in the span at the given pitch."""
    length = (len(bits) - 1) * pitch
    if length > end - start:
        raise SystemExit(f"{len(bits)} pins need {length:.2f} um, span {start:.2f} to {end:.2f} has {end - start:.2f}")
    first = on_track(start + (end - start - length) / 2, offset, track_pitch)
    return [(bit, direction, round(first + i * pitch, 3)) for i, (bit, direction) in enumerate(bits)]


def main():
    parser = argparse.ArgumentParser(description="Writes the pin placement and the notch pin order.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--outline", required=True, help="figures from size_outline.py")
    parser.add_argument("--tcl", required=True, help="pin commands to write")
    parser.add_argument("--order", required=True, help="notch pin order to write (CSV)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = json.loads(Path(args.outline).read_text())
    sizes = geometry.lef_sizes([f"{settings['platform_dir']}/lef/{m}.lef" for m in settings["macro_masters"]])
    plan = geometry.Plan(settings, sizes, outline["south_height"], outline["north_height"])
    ports = geometry.netlist_ports(args.netlist, settings["design"])
    tracks = read_tracks(settings["tracks_script"])

    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    h_offset, h_pitch = tracks[horizontal][2], tracks[horizontal][3]
    v_offset, v_pitch = tracks[vertical][0], tracks[vertical][1]
    pitch_h = settings["pin_pitch_tracks"] * h_pitch
    pitch_v = settings["pin_pitch_tracks"] * v_pitch
    clearance = settings["pin_edge_clearance"]
    halo = settings["macro_halo"]
    length = 0.084
    width = 0.024
    inset = settings["notch_pin_inset"]

    placed = []

    # West edge: scan and test, lanes, core clock between lanes 1 and 2
    north_row = min(plan.slots[key][1] for key in plan.slots if key[0] == "way" and key[1][0] < 2)
    west_top = north_row - halo - clearance
    scan = (group_bits(ports, r"scan_in") + group_bits(ports, r"scan_out")
            + group_bits(ports, r"scan_en") + group_bits(ports, r"test_mode"))
    scan_end = clearance + len(scan) * pitch_h
    west = [("scan", spread(scan, clearance, scan_end, pitch_h, h_offset, h_pitch))]
    lane_start = scan_end + clearance
    band = (west_top - lane_start) / 4
    for lane in range(4):
        bits = (group_bits(ports, rf"req{lane}_valid") + group_bits(ports, rf"req{lane}_data")
                + group_bits(ports, rf"req{lane}_ready"))
        low, high = lane_start + lane * band, lane_start + (lane + 1) * band
        if lane == 2:
            clock = group_bits(ports, r"core_clk") + group_bits(ports, r"core_rst_n")
            west.append(("clock", spread(clock, low - 1.0, low + 1.0, pitch_h, h_offset, h_pitch)))
            low += 1.5
        west.append((f"lane{lane}", spread(bits, low, high - 0.5, pitch_h, h_offset, h_pitch)))
    for group, pins in west:
        for bit, direction, y in pins:
            placed.append((bit, direction, "west", horizontal, length / 2, y, group))

    # South edge: resolved outputs west of the payloads, links east of them
    payload_west = min(plan.slots[("payload", k)][0] for k in range(4)) - halo - clearance
    rsp_band = (payload_west - clearance) / 4
    for lane in range(4):
        bits = (group_bits(ports, rf"rsp{lane}_valid") + group_bits(ports, rf"rsp{lane}_data")
                + group_bits(ports, rf"rsp{lane}_ready"))
        low = clearance + lane * rsp_band
        for bit, direction, x in spread(bits, low, low + rsp_band - 0.5, pitch_v, v_offset, v_pitch):
            placed.append((bit, direction, "south", vertical, x, length / 2, f"rsp{lane}"))
    links = (group_bits(ports, r"fet_valid") + group_bits(ports, r"fet_data") + group_bits(ports, r"fet_credit")
             + group_bits(ports, r"fil_valid") + group_bits(ports, r"fil_data") + group_bits(ports, r"fil_credit"))
    link_start = plan.notch_x + clearance
    link_end = link_start + len(links) * pitch_v
    for bit, direction, x in spread(links, link_start, link_end, pitch_v, v_offset, v_pitch):
        placed.append((bit, direction, "south", vertical, x, length / 2, "links"))

    # Notch, west-facing edge: command clock at the corner, then the command channel
    notch_edge_x = plan.notch_x - inset - length / 2
    command = (group_bits(ports, r"cmd_clk") + group_bits(ports, r"cmd_rst_n")
               + group_bits(ports, r"cmd_valid") + group_bits(ports, r"cmd_data") + group_bits(ports, r"cmd_ready"))
    command_start = plan.notch_y + clearance
    command_end = min(command_start + len(command) * pitch_h, north_row - halo - clearance)
    for bit, direction, y in spread(command, command_start, command_end, pitch_h, h_offset, h_pitch):
        placed.append((bit, direction, "notch_west", horizontal, notch_edge_x, y, "command"))

    # Notch, south-facing edge: completions in the mouth of the first channel
    mouth = min(channel for channel in plan.channels if channel[1] < plan.notch_y and channel[0] >= plan.notch_x)
    completion = (group_bits(ports, r"cpl_valid") + group_bits(ports, r"cpl_data") + group_bits(ports, r"cpl_ready"))
    notch_edge_y = plan.notch_y - inset - length / 2
    for bit, direction, x in spread(completion, mouth[0] + 0.2, mouth[2] - 0.2, pitch_v, v_offset, v_pitch):
        placed.append((bit, direction, "notch_south", vertical, x, notch_edge_y, "completion"))

    all_bits = {bit for _, _, port_bits in ports for bit in port_bits}
    placed_bits = [entry[0] for entry in placed]
    missing = sorted(all_bits - set(placed_bits))
    if missing or len(placed_bits) != len(set(placed_bits)):
        raise SystemExit("ports without a place or placed twice: " + " ".join(missing[:20]))

    lines = ["# Generated by place_pins.py"]
    current = None
    for bit, direction, edge, layer, x, y, group in placed:
        if group != current:
            lines.extend(["", f"# {edge.replace('_', ' ')} edge, {group}"])
            current = group
        size = f"{length} {width}" if layer == horizontal else f"{width} {length}"
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    with open(args.order, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "position", "pin", "direction", "layer", "x_um", "y_um"])
        for edge in ("notch_west", "notch_south"):
            rows = [entry for entry in placed if entry[2] == edge]
            # Each edge is listed from the notch corner outwards.
            for position, (bit, direction, _, layer, x, y, _) in enumerate(rows):
                writer.writerow([edge, position, bit, direction, layer, f"{x:.3f}", f"{y:.3f}"])

    sides = {}
    for entry in placed:
        sides[entry[2]] = sides.get(entry[2], 0) + 1
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sides.items()))


if __name__ == "__main__":
    main()
