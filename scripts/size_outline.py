#!/usr/bin/env python3
# ----------------------------------------------------------------------
# size_outline.py : sizes the L outline from the cell area
# ----------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import floorplan_geometry as geometry
from flow_settings import read_settings


def cell_area(settings, netlist):
    """Standard-cell area of the netlist after the scan swap, macros apart."""
    sizes = geometry.lef_sizes(settings["cell_lefs"].split())
    swap = settings["scan_swap"]
    swap = dict(zip(swap[0::2], swap[1::2]))
    total = 0.0
    growth = 0.0
    flops = 0
    missing = set()
    for master, _ in geometry.netlist_instances(netlist, settings["design"]):
        if master in settings["macro_masters"]:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        total += width * height
        drive = master.split("_ASAP7")[0]
        if drive in swap:
            flavor = master[len(drive):]
            scan_width, scan_height = sizes[swap[drive] + flavor]
            growth += scan_width * scan_height - width * height
            flops += 1
    if missing:
        raise SystemExit("cells without a LEF size: " + " ".join(sorted(missing)))
    return total, growth, flops


def choose(settings, sizes, cells):
    step = settings["height_step"]
    target = settings["target_utilization"]

    # A frozen outline keeps its heights whatever the netlist.
    if "frozen_heights" in settings:
        south, north = (float(value) for value in settings["frozen_heights"])
        plan = geometry.Plan(settings, sizes, south, north)
        if plan.strip_faults():
            raise SystemExit("the frozen outline leaves illegal row strips: %s" % plan.strip_faults())
        return plan, 100.0 * cells / plan.free_area()

    best = None
    for south_steps in range(40, 120):
        for north_steps in (south_steps - 1, south_steps, south_steps + 1):
            plan = geometry.Plan(settings, sizes, south_steps * step, north_steps * step)
            utilization = 100.0 * cells / plan.free_area()
            score = (abs(utilization - target), plan.height)
            if (best is None or score < best[0]) and not plan.strip_faults():
                best = (score, plan, utilization)
    if best is None:
        raise SystemExit("no outline in the search range leaves legal row strips")
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description="Sizes the L outline of seim_asr from its cell area.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesized netlist")
    source.add_argument("--cell-area", type=float, help="cell area in um2, scan swap included")
    parser.add_argument("--tcl", required=True, help="floorplan command to write")
    parser.add_argument("--json", required=True, help="outline figures to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = geometry.lef_sizes([f"{settings['platform_dir']}/lef/{m}.lef" for m in settings["macro_masters"]])

    if args.netlist:
        synthesized, growth, flops = cell_area(settings, args.netlist)
        cells = synthesized + growth
    else:
        synthesized, growth, flops = args.cell_area, 0.0, 0
        cells = args.cell_area

    plan, utilization = choose(settings, sizes, cells)
    way_w, way_h = sizes["fakeram_256x128"]
    blocked = plan.core_area() - plan.free_area()

    print("Outline of seim_asr")
    print(f"  way macro                {way_w:.3f} x {way_h:.3f} um, upright, pins on the west edge")
    print(f"  row of eight ways        8 x {way_w:.3f} + 4 x {plan.channel:.3f} channel = {plan.row_width:.3f} um")
    print(f"  arm width                {plan.row_width:.3f} um of core (west arm and south arm alike)")
    print(f"  core margin              {plan.margin:.3f} um inside the die on every edge")
    print(f"  bounding box             {plan.width:.3f} x {plan.height:.3f} um")
    print(f"  notch                    {plan.width - plan.notch_x:.3f} x {plan.height - plan.notch_y:.3f} um"
          f" at ({plan.notch_x:.3f}, {plan.notch_y:.3f}), {100 * plan.notch_area() / (plan.width * plan.height):.1f}% of the box")
    print(f"  south height             {plan.notch_y:.3f} um (south-west corner and south arm)")
    print(f"  west arm height          {plan.height - plan.notch_y:.3f} um (north of the corner)")
    print(f"  L core area              {plan.core_area():.1f} um2")
    print(f"  macros, halos, channels  {blocked:.1f} um2 (halo {settings['macro_halo']} um)")
    print(f"  area left for cells      {plan.free_area():.1f} um2")
    print(f"  synthesized cells        {synthesized:.1f} um2")
    print(f"  scan swap                {growth:+.1f} um2 ({flops} flops)")
    print(f"  cells after the swap     {cells:.1f} um2")
    print(f"  utilization              {utilization:.2f}% (target {settings['target_utilization']}%)")
    print(f"  heights step by          {settings['height_step']} um (8 rows, 45 M4 tracks)")

    die = " ".join(f"{x:.3f} {y:.3f}" for x, y in plan.die_polygon())
    core = " ".join(f"{x:.3f} {y:.3f}" for x, y in plan.core_polygon())
    Path(args.tcl).write_text(
        "# Generated by size_outline.py\n"
        f"initialize_floorplan -site {settings['site']} \\\n"
        f"  -die_area {{{die}}} \\\n"
        f"  -core_area {{{core}}}\n")
    Path(args.json).write_text(json.dumps({
        "width": plan.width, "height": plan.height,
        "notch_x": plan.notch_x, "notch_y": plan.notch_y,
        "south_height": plan.notch_y, "north_height": round(plan.height - plan.notch_y, 3),
        "row_width": plan.row_width, "channel": plan.channel,
        "die_polygon": plan.die_polygon(), "core_polygon": plan.core_polygon(),
        "l_area": round(plan.core_area(), 2), "free_area": round(plan.free_area(), 2),
        "cell_area": round(cells, 2), "synthesized_area": round(synthesized, 2),
        "scan_growth": round(growth, 2), "utilization": round(utilization, 2),
    }, indent=2) + "\n")


if __name__ == "__main__":
    main()
