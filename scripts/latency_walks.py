#!/usr/bin/env python3
# Summary of the walk sweep (make latency-walks) in one revision: the last-fragment latency of
# each datagram of every generated run, read from the run's log in FOLDER/REVISION and named from
# the generator's notes beside its cases in FOLDER/cases. Prints the worst by tunnel kind, by IHL and over the sweep, the latency by arrival
# position of the completing piece where it differs from the worst, and the worst datagrams.
# The base-only runs (names that start with gen_cases.WALK_SWEEP_BASE_ONLY: datagrams whose
# fragments overlap, which the eco revision discards) are read in base alone.
# Exit 1 when a run has no log, no BENCH PASS, a simulator exit other than 0, no single quiet
# line, a quiet line that counts a fragment taken while a slice was busy, or another number
# of fragments or tagged fragments than were sent, another number of latency lines than the datagrams sent, or an unparsed
# latency line; and when a datagram is over the limit.
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
import gen_cases  # noqa: E402

LATENCY_LINE = re.compile(r"^latency tag \d+: (\d+) cycles$")
QUIET_LINE = re.compile(r"^bench \w+: quiet check: (\d+) fragments, (\d+) tagged, (\d+) taken while a slice was busy$")
NOTE = re.compile(r"^(\w+) \((\d+)-byte tunnel\), IHL (\d+), (\d+) pieces, offset-0 piece (\d+) bytes, "
                  r"completed by piece (\d+) \(\[\d+,\d+\)\), others in (\w+ order(?:, covering \d+ of them)?), "
                  r"slice (\d+)$")
# worst datagrams named
NAMED = 5


def read_run(folder, revision, name):
    """(faults, [(latency, note fields, note)]) of one run."""
    faults = []
    with open(os.path.join(folder, "cases", "fra_{}_notes.txt".format(name))) as handle:
        notes = [line.rstrip("\n") for line in handle if line.strip()]
    log = os.path.join(folder, revision, name + ".log")
    if not os.path.exists(log):
        return ["no log"], []
    status_path = log + ".status"
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    if status != "0":
        faults.append("simulator exit " + status)
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        faults.append("no BENCH PASS")
    latencies = []
    quiet = []
    for line in lines:
        if line.startswith("latency tag "):
            match = LATENCY_LINE.match(line)
            if not match:
                faults.append("unparsed latency line: " + line)
                continue
            latencies.append(int(match.group(1)))
        match = QUIET_LINE.match(line)
        if match:
            quiet.append(tuple(int(group) for group in match.groups()))
    # every piece of every datagram is a fragment of its own
    pieces = 0
    for note in notes:
        match = NOTE.match(note)
        pieces += int(match.group(4)) if match else 0
    if len(quiet) != 1:
        faults.append("{} quiet lines".format(len(quiet)))
    elif quiet[0] != (pieces, len(notes), 0):
        faults.append("quiet check: {} fragments, {} tagged, {} taken while a slice was busy; "
                      "{} fragments and {} datagrams sent".format(*quiet[0], pieces, len(notes)))
    if len(latencies) != len(notes):
        faults.append("{} latency lines against {} datagrams sent".format(len(latencies), len(notes)))
        return faults, []
    datagrams = []
    for latency, note in zip(latencies, notes):
        match = NOTE.match(note)
        if not match:
            faults.append("unparsed note: " + note)
            continue
        datagrams.append((latency, match.groups(), note))
    return faults, datagrams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--revision", default="base")
    parser.add_argument("--limit", type=int, default=18)
    args = parser.parse_args()

    names = sorted(os.path.basename(path)[len("fra_"):-len("_cmd.hex")]
                   for path in glob.glob(os.path.join(args.folder, "cases", "fra_*_cmd.hex")))
    if args.revision != "base":
        skipped = [name for name in names if name.startswith(gen_cases.WALK_SWEEP_BASE_ONLY)]
        names = [name for name in names if name not in skipped]
        if skipped:
            print("latency-walks: {} {} base-only runs not read: {}".format(args.revision, len(skipped), " ".join(skipped)))
    if not names:
        print("latency-walks: no generated run in " + args.folder)
        return 1
    unjudged = 0
    datagrams = []
    for name in names:
        faults, measured = read_run(args.folder, args.revision, name)
        if faults:
            unjudged += 1
            print("latency-walks: {} {} FAIL: {}".format(args.revision, name, "; ".join(faults)))
        datagrams.extend(measured)

    # worst by (pieces, tunnel kind, IHL, offset-0 piece, order)
    groups = {}
    for latency, fields, note in datagrams:
        kind, header, ihl, count, head, completing, order, _ = fields
        key = (int(count), int(header), kind, int(ihl), int(head), order)
        groups.setdefault(key, []).append((latency, int(completing)))
    for key in sorted(groups):
        count, header, kind, ihl, head, order = key
        values = groups[key]
        worst = max(latency for latency, _ in values)
        at_worst = sorted(completing for latency, completing in values if latency == worst)
        others = sorted({(latency, completing) for latency, completing in values if latency != worst})
        print("latency-walks: " + args.revision + " {} pieces, {} ({}-byte tunnel), IHL {}, offset-0 piece {} bytes, {}: "
              "{} arrival positions, worst {} cycles at {} of them ({} to {}); others: {}".format(
                  count, kind, header, ihl, head, order, len(values), worst, len(at_worst),
                  at_worst[0], at_worst[-1],
                  ", ".join("{} at piece {}".format(latency, completing) for latency, completing in others) or "none"))
    over = sum(1 for latency, _, _ in datagrams if latency > args.limit)
    if datagrams:
        ranked = sorted(datagrams, key=lambda item: -item[0])
        for latency, _, note in ranked[:NAMED]:
            print("latency-walks: " + args.revision + " {} cycles: {}".format(latency, note))
        print("latency-walks: " + args.revision + " {} datagrams in {} runs, {} to {} cycles, {} over {}".format(
            len(datagrams), len(names), min(item[0] for item in datagrams), ranked[0][0], over, args.limit))
        print("FIGURE walk_sweep_latency_cycles " + args.revision + " {}".format(ranked[0][0]))
    print("latency-walks: " + args.revision + " {} of {} runs without a full measurement".format(unjudged, len(names)))
    return 1 if unjudged or over or not datagrams else 0


if __name__ == "__main__":
    sys.exit(main())
