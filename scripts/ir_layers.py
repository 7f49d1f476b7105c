#!/usr/bin/env python3
"""Where a supply's static drop accrues, by layer and via layer, from sign-off's IR report.

Reads the solver's branch currents (ir/NET.current.csv of a sign-off run) and the node voltages
(ir/NET.voltage.csv), and prints:
  - the I^2 R power of each metal layer and via layer, as a share of the total, with each wire
    taken at its layer's strap width and each via branch as one cut; the shares rank the layers,
    the absolute figures are not drop figures;
  - the worst drop by zone of the die (slices, spine, channels) and the drop at the cells nearest
    the bump sites, from the node voltages.
This is a diagnostic of the power grid's sizing. It judges nothing; sign-off's ir check does.
"""
import argparse
import collections
import csv
import sys

# Sheet resistance in ohm per square and via resistance in ohm per cut, as sign-off's IR run sets
# them for ASAP7 (its ir/NET.tcl)
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
         "M7": 0.401, "M8": 0.401, "M9": 0.401}
VIA = {("M1", "M2"): 17.2, ("M2", "M3"): 17.2, ("M3", "M4"): 17.2, ("M4", "M5"): 11.8,
       ("M5", "M6"): 11.8, ("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}


def parse_widths(text):
    widths = {}
    for item in text.split(","):
        layer, value = item.split("=")
        widths[layer] = float(value)
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", required=True, help="sign-off run's ir folder")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--widths", required=True,
                        help="strap width in um per layer, e.g. M1=0.018,M2=0.018,M5=0.12,M6=0.288,M7=0.544,M8=2,M9=2")
    parser.add_argument("--spine", required=True, help="spine's y span in um, as LOW,HIGH")
    parser.add_argument("--bumps", required=True, help="bump sites of the net in um, as X:Y,X:Y,...")
    args = parser.parse_args()
    widths = parse_widths(args.widths)
    spine_low, spine_high = (float(v) for v in args.spine.split(","))
    bumps = [tuple(float(v) for v in item.split(":")) for item in args.bumps.split(",")]

    power = collections.defaultdict(float)
    branches = 0
    with open(f"{args.ir}/{args.net}.current.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[0] != "Node0 Layer" or len(header) != 7:
            sys.exit(f"ir_layers: unexpected header {header}")
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            amps = float(current)
            if layer0 != layer1:
                key = tuple(sorted((layer0, layer1), key=lambda name: int(name[1:])))
                if key not in VIA:
                    sys.exit(f"ir_layers: no via resistance for {key}")
                power[key] += amps * amps * VIA[key]
            else:
                if layer0 not in widths:
                    sys.exit(f"ir_layers: no strap width for {layer0}")
                length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                power[layer0] += amps * amps * SHEET[layer0] * length / widths[layer0]
            branches += 1
    if not branches:
        sys.exit("ir_layers: no branch in the current file")
    total = sum(power.values())
    print(f"ir_layers: {args.net}, {branches} branches")
    for key, value in sorted(power.items(), key=lambda item: -item[1]):
        name = "-".join(key) if isinstance(key, tuple) else key
        print(f"ir_layers: {name:6s} {100 * value / total:5.1f} % of I^2 R")

    zones = collections.defaultdict(float)
    near = []
    nodes = 0
    with open(f"{args.ir}/{args.net}.voltage.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[-1] != "Voltage":
            sys.exit(f"ir_layers: unexpected header {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = 1000 * abs(args.volts - volts) if args.net != "VSS" else 1000 * volts
            zone = "spine" if spine_low <= y <= spine_high else "slices and channels"
            zones[zone] = max(zones[zone], drop)
            if any(abs(x - bx) <= 6 and abs(y - by) <= 6 for bx, by in bumps):
                near.append(drop)
            nodes += 1
    if not nodes:
        sys.exit("ir_layers: no node in the voltage file")
    for zone, worst in sorted(zones.items()):
        print(f"ir_layers: worst drop in {zone}: {worst:.2f} mV")
    if near:
        print(f"ir_layers: drop at cells within 6 um of a bump site: {min(near):.2f} to {max(near):.2f} mV")
    else:
        print("ir_layers: no cell within 6 um of a bump site")


if __name__ == "__main__":
    main()
