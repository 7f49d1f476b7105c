#!/usr/bin/env python3
"""Compare points that differ, one a line, from the report of an eqcheck "points" search.

tools/eco_points.py REPORT_JSON
The proof's own reasons list each compare point as "differs NAME" or "open NAME". Prints the
names that differ. Exits 1 when a point is left open, when the list is cut short, when a reason
is other than points-left, or when the report has no reason to read: each of these leaves a
point that may differ unknown, and the ECO stage would then miss its cone.
"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        print("eco_points: usage: eco_points.py REPORT_JSON")
        return 1
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    reasons = report.get("reasons")
    if not reasons:
        print("eco_points: the report gives no reason")
        return 1
    differing = []
    for reason in reasons:
        if reason.get("code") != "points-left":
            print("eco_points: reason %s: %s" % (reason.get("code"), reason.get("detail")))
            return 1
        objects = reason.get("objects", [])
        if reason.get("objects_count") != len(objects):
            print("eco_points: %s of %s points listed" % (len(objects), reason.get("objects_count")))
            return 1
        for entry in objects:
            kind, _, name = entry.partition(" ")
            if kind == "differs" and name:
                differing.append(name)
            else:
                print("eco_points: points left open (%s)" % entry)
                return 1
    if not differing:
        print("eco_points: no point differs")
        return 1
    print("\n".join(differing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
