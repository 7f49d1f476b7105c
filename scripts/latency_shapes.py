#!/usr/bin/env python3
# Worst last-fragment latency per shape and slice position, from a log of the block bench's
# latency or latency_multi run; the worst datagrams of the random sweep are named from the
# generator's notes. The long-walk shape's datagrams are listed by piece count, with the
# latency's rise per successor. Exit 1 when a datagram is over the limit, a shape or slice
# position has no latency line, a slice position's long-walk datagrams are not all
# measured, or the log can't be read.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
import gen_cases  # noqa: E402

import kells_model as km  # noqa: E402

RUN_LINE = re.compile(r"^bench (\w+): \d+ commands, \d+ expected frames$")
SHAPE_LINE = re.compile(r"^latency shape (\d+) slice (\d+)$")
# a datagram's line; an unfragmented frame's line ends in ", bound N" and is not read here
LATENCY_LINE = re.compile(r"^latency tag \d+: (\d+) cycles$")
SEED_LINE = re.compile(r"\(seed (\d+)")
# the sweep's datagrams named, worst first
SWEEP_NAMED = 5


def sweep_notes(run):
    """The sweep's notes, regenerated with the seed of the committed case file."""
    path = os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "fra_{}_cmd.hex".format(run))
    with open(path) as handle:
        match = SEED_LINE.search(handle.readline())
    if not match:
        raise ValueError("no seed in the first line of " + path)
    gen_cases.generate("fra", run, gen_cases.FRA_RUNS[run], int(match.group(1)))
    return list(gen_cases.SWEEP_NOTES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, default=gen_cases.LATENCY_LIMIT)
    args = parser.parse_args()

    run = None
    worst = {}
    best = {}
    counts = {}
    over = {}
    # (latency, slice, place in the sweep's slice position) of every sweep datagram
    sweep = []
    sweep_shape = gen_cases.LATENCY_MULTI_SENDERS.index(gen_cases.multi_sweep)
    # latencies of the long-walk shape by slice position, in the order measured
    walks = {}
    walk_shape = gen_cases.LATENCY_MULTI_SENDERS.index(gen_cases.multi_long_walk)
    current = None
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RUN_LINE.match(line)
            if match:
                run = match.group(1)
                continue
            match = SHAPE_LINE.match(line)
            if match:
                current = (int(match.group(1)), int(match.group(2)))
                continue
            match = LATENCY_LINE.match(line)
            if match:
                # a latency line before any shape line can't be placed: the check fails
                if current is None:
                    print("latency-shapes: latency line before the first shape line: " + line)
                    return 1
                latency = int(match.group(1))
                if current[0] == sweep_shape:
                    sweep.append((latency, current[1], counts.get(current, 0)))
                if current[0] == walk_shape:
                    walks.setdefault(current[1], []).append(latency)
                worst[current] = max(worst.get(current, 0), latency)
                best[current] = min(best.get(current, latency), latency)
                counts[current] = counts.get(current, 0) + 1
                over[current] = over.get(current, 0) + int(latency > args.limit)

    if run == "latency":
        names = gen_cases.LATENCY_RUN_SHAPES
    elif run == "latency_multi":
        names = gen_cases.LATENCY_MULTI_SHAPES
    else:
        print("latency-shapes: no 'bench latency' or 'bench latency_multi' line in " + args.log)
        return 1

    # every shape must have been measured at every slice position
    missing = [(shape, index) for shape in range(len(names))
               for index in range(km.SLICES) if (shape, index) not in counts]
    failed = 0
    overall = None
    for shape, name in enumerate(names):
        cells = []
        for index in range(km.SLICES):
            cells.append(str(worst[(shape, index)]) if (shape, index) in worst else "-")
        measured = [worst[(shape, index)] for index in range(km.SLICES) if (shape, index) in worst]
        datagrams = sum(counts.get((shape, index), 0) for index in range(km.SLICES))
        misses = sum(over.get((shape, index), 0) for index in range(km.SLICES))
        shape_worst = max(measured) if measured else 0
        shape_best = min(best[(shape, index)] for index in range(km.SLICES) if (shape, index) in best) if measured else 0
        verdict = "PASS" if measured and misses == 0 else "FAIL"
        if verdict == "FAIL":
            failed += 1
        if measured and (overall is None or shape_worst > overall[0]):
            overall = (shape_worst, shape, measured.index(shape_worst))
        print("latency-shapes: {} shape {} ({}): worst by slice {}; {} to {} cycles, {} of {} datagrams over {}: {}".format(
            run, shape, name, " ".join(cells), shape_best, shape_worst, misses, datagrams, args.limit, verdict))
    for shape, index in missing:
        print("latency-shapes: {} shape {} slice {}: no latency line".format(run, shape, index))
    if overall is not None:
        print("latency-shapes: {} worst {} cycles, shape {} ({}), slice {}".format(
            run, overall[0], overall[1], names[overall[1]], overall[2]))

    # the long-walk shape by piece count: the generator sends each slice position's counts
    # in order, one datagram each, and each frame leaves before the next datagram starts
    walk_counts = gen_cases.long_walk_counts(run)
    by_count = {}
    walk_unread = False
    for index in range(km.SLICES):
        measured = walks.get(index, [])
        if len(measured) != len(walk_counts[index]):
            print("latency-shapes: {} long walk slice {}: {} latency lines against {} datagrams sent".format(
                run, index, len(measured), len(walk_counts[index])))
            walk_unread = True
            continue
        for count, latency in zip(walk_counts[index], measured):
            by_count.setdefault(count, []).append((index, latency))
    for count in sorted(by_count):
        latencies = [latency for _, latency in by_count[count]]
        print("latency-shapes: {} long walk, {} pieces ({} successors): {} to {} cycles, slice positions {}".format(
            run, count, count - 1, min(latencies), max(latencies),
            " ".join(str(index) for index, _ in by_count[count])))
    walk_sizes = sorted(by_count)
    if len(walk_sizes) > 1:
        # rise of the worst latency from the fewest to the most pieces, per added successor
        low = max(latency for _, latency in by_count[walk_sizes[0]])
        high = max(latency for _, latency in by_count[walk_sizes[-1]])
        print("latency-shapes: {} long walk: {:.2f} cycles per successor from {} to {} pieces".format(
            run, (high - low) / (walk_sizes[-1] - walk_sizes[0]), walk_sizes[0], walk_sizes[-1]))

    # the sweep's worst datagrams, named from the generator's notes in the order sent
    if sweep:
        notes = sweep_notes(run)
        # the run sends the same number of sweep datagrams into each slice position
        per_slice = len(notes) // km.SLICES
        if len(notes) != len(sweep) or len(notes) != per_slice * km.SLICES:
            print("latency-shapes: {} sweep: {} latency lines against {} datagrams sent".format(
                run, len(sweep), len(notes)))
            return 1
        ranked = sorted(sweep, key=lambda item: (-item[0], item[1], item[2]))
        for latency, index, place in ranked[:SWEEP_NAMED]:
            print("latency-shapes: {} sweep: {} cycles, slice {}: {}".format(
                run, latency, index, notes[index * per_slice + place]))
    if missing or walk_unread:
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
