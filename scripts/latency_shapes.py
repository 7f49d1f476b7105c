#!/usr/bin/env python3
# Worst last-fragment latency per shape and slice position, from a latency_multi log
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
import gen_cases  # noqa: E402

import kells_model as km  # noqa: E402

SHAPE_LINE = re.compile(r"^latency shape (\d+) slice (\d+)$")
LATENCY_LINE = re.compile(r"^latency tag \d+: (\d+) cycles$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, default=gen_cases.LATENCY_LIMIT)
    args = parser.parse_args()

    worst = {}
    best = {}
    counts = {}
    over = {}
    current = None
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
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
                worst[current] = max(worst.get(current, 0), latency)
                best[current] = min(best.get(current, latency), latency)
                counts[current] = counts.get(current, 0) + 1
                over[current] = over.get(current, 0) + int(latency > args.limit)

    # every shape must have been measured at every slice position
    missing = [(shape, index) for shape in range(len(gen_cases.LATENCY_MULTI_SHAPES))
               for index in range(km.SLICES) if (shape, index) not in counts]
    failed = 0
    for shape, name in enumerate(gen_cases.LATENCY_MULTI_SHAPES):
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
        print("latency-shapes: shape {} ({}): worst by slice {}; {} to {} cycles, {} of {} datagrams over {}: {}".format(
            shape, name, " ".join(cells), shape_best, shape_worst, misses, datagrams, args.limit, verdict))
    for shape, index in missing:
        print("latency-shapes: shape {} slice {}: no latency line".format(shape, index))
    if missing:
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
