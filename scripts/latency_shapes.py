#!/usr/bin/env python3
# Worst last-fragment latency per shape and slice position, from a log of the block bench's
# latency, latency_multi or latency_idle run; the worst datagrams of the random sweep are named
# from the generator's notes. The long-walk shape's datagrams are listed by piece count, with
# the latency's rise per successor, and the span-walk shape's by piece count, completing
# piece and order of the others, each with its figure by slice position. Exit 1 when a datagram is over the limit, a
# shape or slice position has no latency line, a slice position's long-walk or span-walk
# datagrams are not all measured, or the log can't be read. A latency_idle log must also hold
# one quiet line (the bench built with the quiet check) that counts every fragment of the
# run's command file, a tagged fragment for each latency line and none taken while a slice
# was busy.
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
QUIET_LINE = re.compile(r"^bench \w+: quiet check: (\d+) fragments, (\d+) tagged, (\d+) taken while a slice was busy$")
# command word: [167:160] op, [159:128] argument; bit 3 of a beat's argument marks a frame's
# first beat
OP_BEAT = 0x01
# the sweep's datagrams named, worst first
SWEEP_NAMED = 5


def sweep_notes(run):
    """The sweep's notes, regenerated with the seed of the committed case file."""
    path = case_path(run)
    with open(path) as handle:
        match = SEED_LINE.search(handle.readline())
    if not match:
        raise ValueError("no seed in the first line of " + path)
    gen_cases.generate("fra", run, gen_cases.FRA_RUNS[run], int(match.group(1)))
    return list(gen_cases.SWEEP_NOTES)


def case_path(run):
    return os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "fra_{}_cmd.hex".format(run))


def fragments_sent(run):
    """Frames (fragments) in the run's committed command file: beats that are a frame's first."""
    count = 0
    with open(case_path(run)) as handle:
        handle.readline()
        for line in handle:
            word = int(line, 16)
            if word >> 160 == OP_BEAT and (word >> 131) & 1:
                count += 1
    return count


def by_slice(datagrams):
    """'N N N N N N': a figure per slice position from {slice: latency}, '-' where none."""
    return " ".join(str(datagrams[index]) if index in datagrams else "-" for index in range(km.SLICES))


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
    # every latency by (shape, slice position), in the order measured
    measured_all = {}
    quiet = []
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
                measured_all.setdefault(current, []).append(latency)
                worst[current] = max(worst.get(current, 0), latency)
                best[current] = min(best.get(current, latency), latency)
                counts[current] = counts.get(current, 0) + 1
                over[current] = over.get(current, 0) + int(latency > args.limit)
                continue
            match = QUIET_LINE.match(line)
            if match:
                quiet.append(tuple(int(group) for group in match.groups()))

    if run == "latency":
        names = gen_cases.LATENCY_RUN_SHAPES
    elif run == "latency_multi":
        names = gen_cases.LATENCY_MULTI_SHAPES
    elif run == "latency_idle":
        names = gen_cases.LATENCY_IDLE_SHAPES
    else:
        print("latency-shapes: no 'bench latency', 'bench latency_multi' or 'bench latency_idle' line in " + args.log)
        return 1
    # the walk and sweep shapes are those of latency_multi, which the latency run sends too
    walk_run = run in ("latency", "latency_multi")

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

    # the quiet check: a latency_idle log must show every fragment taken with the slices idle
    quiet_failed = False
    if run == "latency_idle":
        sent = fragments_sent(run)
        tagged = sum(counts.values())
        if len(quiet) != 1:
            print("latency-shapes: {} quiet check: {} quiet lines, 1 needed (bench built with the quiet check)".format(
                run, len(quiet)))
            quiet_failed = True
        else:
            fragments, quiet_tagged, busy = quiet[0]
            verdict = "PASS" if (fragments, quiet_tagged, busy) == (sent, tagged, 0) else "FAIL"
            quiet_failed = verdict == "FAIL"
            print("latency-shapes: {} quiet check: {} fragments ({} sent), {} tagged ({} latency lines), "
                  "{} taken while a slice was busy: {}".format(run, fragments, sent, quiet_tagged, tagged, busy, verdict))

    walk_unread = False
    if not walk_run:
        if missing or walk_unread or quiet_failed:
            return 1
        return 1 if failed else 0

    # the long-walk shape by piece count: the generator sends each slice position's counts
    # in order, one datagram each, and each frame leaves before the next datagram starts
    walk_shape = gen_cases.LATENCY_MULTI_SENDERS.index(gen_cases.multi_long_walk)
    walk_counts = gen_cases.long_walk_counts(run)
    by_count = {}
    for index in range(km.SLICES):
        measured = measured_all.get((walk_shape, index), [])
        if len(measured) != len(walk_counts[index]):
            print("latency-shapes: {} long walk slice {}: {} latency lines against {} datagrams sent".format(
                run, index, len(measured), len(walk_counts[index])))
            walk_unread = True
            continue
        for count, latency in zip(walk_counts[index], measured):
            by_count.setdefault(count, {})[index] = latency
    for count in sorted(by_count):
        latencies = list(by_count[count].values())
        print("latency-shapes: {} long walk, {} pieces ({} successors): by slice {}; {} to {} cycles, {} over {}".format(
            run, count, count - 1, by_slice(by_count[count]), min(latencies), max(latencies),
            sum(int(latency > args.limit) for latency in latencies), args.limit))
    walk_sizes = sorted(by_count)
    if len(walk_sizes) > 1:
        # rise of the worst latency from the fewest to the most pieces, per added successor
        low = max(by_count[walk_sizes[0]].values())
        high = max(by_count[walk_sizes[-1]].values())
        print("latency-shapes: {} long walk: {:.2f} cycles per successor from {} to {} pieces".format(
            run, (high - low) / (walk_sizes[-1] - walk_sizes[0]), walk_sizes[0], walk_sizes[-1]))

    # the span-walk shape by piece count, completing piece and order of the others: the
    # generator sends, for each count of a slice position, the datagrams of
    # span_walk_completions in their order (multi_span_walk)
    span_shape = gen_cases.LATENCY_MULTI_SENDERS.index(gen_cases.multi_span_walk)
    span_counts = gen_cases.span_walk_counts(run)
    by_completing = {}
    for index in range(km.SLICES):
        measured = measured_all.get((span_shape, index), [])
        sent = [(count, completing, order) for count in span_counts[index]
                for completing, order in gen_cases.span_walk_completions(run, count)]
        if len(measured) != len(sent):
            print("latency-shapes: {} span walk slice {}: {} latency lines against {} datagrams sent".format(
                run, index, len(measured), len(sent)))
            walk_unread = True
            continue
        for item, latency in zip(sent, measured):
            by_completing.setdefault(item, {})[index] = latency
    for count, completing, order in sorted(by_completing):
        latencies = list(by_completing[(count, completing, order)].values())
        print("latency-shapes: {} span walk, {} pieces, completed by piece {} ([{},{})), others in {} order: "
              "by slice {}; {} to {} cycles, {} over {}".format(
                  run, count, completing, 8 * completing, 8 * completing + 8, order,
                  by_slice(by_completing[(count, completing, order)]), min(latencies), max(latencies),
                  sum(int(latency > args.limit) for latency in latencies), args.limit))

    # (latency, slice, place in the sweep's slice position) of every sweep datagram
    sweep_shape = gen_cases.LATENCY_MULTI_SENDERS.index(gen_cases.multi_sweep)
    sweep = []
    for index in range(km.SLICES):
        for place, latency in enumerate(measured_all.get((sweep_shape, index), [])):
            sweep.append((latency, index, place))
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
    if missing or walk_unread or quiet_failed:
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
