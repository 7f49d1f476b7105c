#!/usr/bin/env python3
"""Cells that each layout stage adds, by class, from the stages' netlists.

Compares the netlists that the flow writes after each stage (2_floorplan.v ... 6_final.v) and
counts the instances that a stage adds, by the name that the repair step gives them:
  repeaters  rebuffer*, load_slew*, max_length*, fanout*, split*, wire*: buffers of timing and
             electrical repair on long or heavily loaded nets
  hold       hold*: hold repair
  clock      clkbuf*, clkload*, clkdelay*: the clock tree and the buffers before block clock pins
  ports      input*, output*, port_buffer*: port buffers
  logic      remap* and cells without a repair name: rebuilt or copied logic
and the instances whose cell changed (resized or swapped threshold voltage). Taps and fillers are
left out. Prints one table row a stage, and exits 1 when a netlist is missing or holds no cell.
"""
import argparse
import re
import sys

STAGES = ["2_floorplan", "3_place", "4_cts", "5_1_global_route", "5_2_route", "6_final"]
CLASSES = [
    ("repeaters", re.compile(r"^(rebuffer|load_slew|max_length|fanout|split|wire)\d")),
    ("hold", re.compile(r"^hold\d")),
    ("clock", re.compile(r"^(clkbuf|clkload|clkdelay)")),
    ("ports", re.compile(r"^(input|output|port_buffer)")),
]
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"stage_cells: {error}")
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = match.groups()
        if master in KEYWORDS or SKIP.match(master):
            continue
        found[name.lstrip("\\")] = master
    if not found:
        sys.exit(f"stage_cells: no instance in {path}")
    return found


def kind(name):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the level's layout folder, such as build/flow/kells_fra")
    args = parser.parse_args()
    labels = [label for label, _ in CLASSES] + ["logic"]
    print("stage".ljust(18) + "".join(label.rjust(11) for label in labels) + "removed".rjust(9)
          + "resized".rjust(9) + "cells".rjust(9))
    before = instances(f"{args.folder}/{STAGES[0]}.v")
    print(STAGES[0].ljust(18) + "".join("---".rjust(11) for _ in labels) + "---".rjust(9)
          + "---".rjust(9) + str(len(before)).rjust(9))
    for stage in STAGES[1:]:
        after = instances(f"{args.folder}/{stage}.v")
        counts = dict.fromkeys(labels, 0)
        for name in after:
            if name not in before:
                counts[kind(name)] += 1
        removed = sum(1 for name in before if name not in after)
        resized = sum(1 for name in after if name in before and after[name] != before[name])
        print(stage.ljust(18) + "".join(str(counts[label]).rjust(11) for label in labels)
              + str(removed).rjust(9) + str(resized).rjust(9) + str(len(after)).rjust(9))
        before = after


if __name__ == "__main__":
    main()
