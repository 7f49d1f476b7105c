#!/usr/bin/env python3
"""SLVT share of the placed block, from the final DEFs of the slice and the top."""
import argparse
import collections
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVORS = (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"))


class CheckError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    classes[macro] = None
                elif macro and words[0] == "CLASS" and classes[macro] is None:
                    # a PORT may carry a CLASS of its own; the macro's comes first
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return classes


# Masters of the COMPONENTS section and the instance names of the masters in 'keep'
def read_components(path, keep=()):
    design = None
    declared = None
    masters = collections.Counter()
    kept = collections.defaultdict(list)
    entry = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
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
                if entry[2] in keep:
                    kept[entry[2]].append(entry[1])
                entry = []
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise CheckError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return design, masters, kept


def count_level(path, masters, classes, blocks=()):
    level = collections.Counter()
    for master, count in masters.items():
        if master in blocks:
            level["blocks"] += count
            continue
        lef_class = classes.get(master)
        if lef_class is None:
            raise CheckError(f"{path}: master {master} is in no LEF given")
        if lef_class.startswith("BLOCK"):
            level["macros"] += count
        elif lef_class == "CORE WELLTAP":
            level["taps"] += count
        elif lef_class == "CORE SPACER":
            level["fillers"] += count
        elif lef_class.startswith("CORE"):
            match = FLAVOR.search(master)
            if not match:
                raise CheckError(f"{path}: standard cell {master} has no threshold flavor in its name")
            level[match.group(1)] += count
        else:
            raise CheckError(f"{path}: master {master} has LEF class {lef_class}, not counted by this check")
    level["cells"] = sum(level[flavor] for flavor, _ in FLAVORS)
    return level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="final DEF of kells_slice")
    parser.add_argument("--top", required=True, help="final DEF of kells_fra")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent of cells")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        slice_design, slice_masters, _ = read_components(args.slice)
        top_design, top_masters, kept = read_components(args.top, keep=(slice_design,))
        slice_level = count_level(args.slice, slice_masters, classes)
        top_level = count_level(args.top, top_masters, classes, blocks=(slice_design,))
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"vt-share: FAIL, the check could not run: {error}")
        return 1

    instances = sorted(kept[slice_design])
    slices = len(instances)
    if slices == 0:
        print(f"vt-share: FAIL, {args.top} holds no instance of {slice_design}")
        return 1

    total = collections.Counter()
    for key in list(slice_level) + list(top_level):
        total[key] = slices * slice_level[key] + top_level[key]

    print("vt-share: standard cells as placed, counted from the final DEFs; each slice instance counts the")
    print("vt-share: slice's cells once. Taps (LEF class CORE WELLTAP) and fillers and decaps (CORE SPACER)")
    print("vt-share: are left out; SRAM macros and slice instances are counted apart.")
    print(f"vt-share: slice DEF {args.slice}")
    print(f"vt-share: top DEF {args.top}")
    print(f"vt-share: {slices} instances of {slice_design}: {' '.join(instances)}")
    print()
    header = f"{'level':<20} {'copies':>6} {'LVT':>9} {'SLVT':>9} {'RVT':>9} {'cells':>9} {'SLVT %':>8} {'taps':>7} {'macros':>6}"
    print(header)
    rows = (
        (slice_design, slices, slice_level),
        (f"{top_design} own", 1, top_level),
        ("block", None, total),
    )
    for name, copies, level in rows:
        share = 100.0 * level["SL"] / level["cells"] if level["cells"] else 0.0
        copies = "" if copies is None else copies
        print(f"{name:<20} {copies:>6} {level['L']:>9,} {level['SL']:>9,} {level['R']:>9,} "
              f"{level['cells']:>9,} {share:>7.2f}% {level['taps']:>7,} {level['macros']:>6}")
    print()

    if total["cells"] == 0:
        print("vt-share: FAIL, no standard cell counted")
        return 1
    share = 100.0 * total["SL"] / total["cells"]
    print(f"vt-share: cells {total['cells']:,} ({slices} x {slice_level['cells']:,} + {top_level['cells']:,})")
    print(f"vt-share: SRAM macros {total['macros']} ({slices} x {slice_level['macros']} + {top_level['macros']})")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt-share: {verdict} SLVT {total['SL']:,} of {total['cells']:,} cells = {share:.2f} %, limit {args.limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
