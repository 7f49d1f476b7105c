#!/usr/bin/env python3
"""Slice utilization from its DEFs: standard cells with taps plus macros over the core area."""
import argparse
import collections
import os
import sys


class CheckError(Exception):
    pass


# Sizes in um and classes of the LEF macros, and sizes of the LEF sites
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None}
                elif words[0] == "SITE" and macro is None and words[-1] != ";":
                    site = words[1]
                elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
                    # a PORT may carry a CLASS of its own; the macro's comes first
                    macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        macros[macro]["size"] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return macros, sites


def read_def(path):
    units = None
    die = None
    rows = []
    masters = collections.Counter()
    declared = None
    entry = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["ROW"]:
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9])))
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entry.extend(words)
            if entry and entry[-1].endswith(";"):
                if entry[0] != "-" or len(entry) < 3:
                    raise CheckError(f"{path}: unparsed component entry: {' '.join(entry[:6])}")
                masters[entry[2]] += 1
                entry = []
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not rows:
        raise CheckError(f"{path}: no ROW, so no core area")
    if declared is None or sum(masters.values()) != declared:
        raise CheckError(f"{path}: COMPONENTS missing or not read whole")
    return units, die, rows, masters


def measure(path, macros, sites):
    units, die, rows, masters = read_def(path)

    # The core is the bounding box of the rows, as the layout database takes it
    boxes = []
    for site, x, y, across, up in rows:
        if site not in sites:
            raise CheckError(f"{path}: row site {site} is in no LEF given")
        width, height = sites[site]
        boxes.append((x / units, y / units, x / units + across * width, y / units + up * height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    area = collections.Counter()
    count = collections.Counter()
    for master, number in masters.items():
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"{path}: master {master} is in no LEF given")
        lef_class = macros[master]["class"] or ""
        width, height = macros[master]["size"]
        if lef_class.startswith("BLOCK"):
            kind = "macros"
        elif lef_class == "CORE WELLTAP":
            kind = "taps"
        elif lef_class == "CORE SPACER":
            kind = "fillers"
        elif lef_class.startswith("CORE"):
            kind = "cells"
        else:
            raise CheckError(f"{path}: master {master} has LEF class {lef_class}, not counted by this check")
        area[kind] += number * width * height
        count[kind] += number

    die_um = tuple(value / units for value in die)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = area["cells"] + area["taps"] + area["macros"]
    return {
        "die": die_um,
        "die_area": (die_um[2] - die_um[0]) * (die_um[3] - die_um[1]),
        "core": core,
        "core_area": core_area,
        "area": area,
        "count": count,
        "utilization": 100.0 * used / core_area,
    }


def report(stage, path, figures, target, tolerance):
    die = figures["die"]
    core = figures["core"]
    area = figures["area"]
    count = figures["count"]
    print(f"utilization: {stage} DEF {path}")
    print(f"  die   {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {figures['die_area']:,.1f} um2")
    print(f"  core  {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {figures['core_area']:,.1f} um2"
          f" at ({core[0]:.3f}, {core[1]:.3f})")
    print(f"  standard cells {count['cells']:>9,}  {area['cells']:>10,.1f} um2")
    print(f"  taps           {count['taps']:>9,}  {area['taps']:>10,.1f} um2")
    print(f"  macros         {count['macros']:>9,}  {area['macros']:>10,.1f} um2")
    print(f"  fillers        {count['fillers']:>9,}  {area['fillers']:>10,.1f} um2 (not counted)")
    low = target - tolerance
    high = target + tolerance
    passed = low <= figures["utilization"] <= high
    verdict = "PASS" if passed else "FAIL"
    print(f"utilization: {verdict} {stage} {figures['utilization']:.2f} %, target {target:g} % +- {tolerance:g} points")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final DEF of the slice")
    parser.add_argument("--floorplan", help="floorplan DEF of the slice, read where it exists")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--target", type=float, required=True, help="utilization target, percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target, points")
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        stages = [("final", args.final, measure(args.final, macros, sites))]
        if args.floorplan and os.path.exists(args.floorplan):
            stages.insert(0, ("floorplan", args.floorplan, measure(args.floorplan, macros, sites)))
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"utilization: FAIL, the check could not run: {error}")
        return 1

    print("utilization: standard cells with taps plus SRAM macros over the core area; fillers and decaps")
    print("utilization: (LEF class CORE SPACER) are left out. The core is the bounding box of the rows.")
    passed = True
    for stage, path, figures in stages:
        passed = report(stage, path, figures, args.target, args.tolerance) and passed
    if args.floorplan and not os.path.exists(args.floorplan):
        print(f"utilization: floorplan figure not measured, {args.floorplan} does not exist")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
