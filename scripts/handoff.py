#!/usr/bin/env python3
"""Checks of the hand-off views, and their manifest.

    handoff.py sdc FILE --source CONSTRAINTS [--commit TEXT]
        a written SDC is standalone: its first line names the built commit (TEXT, where given),
        CONSTRAINTS and the commit in which CONSTRAINTS last changed, and no line sources a file or
        calls the sign-off helper
    handoff.py slack --source FILE --written FILE [--flow-log LOG]
        the read-back of a written SDC gives the slack of the constraint file it came from, at each
        corner and summed over the endpoints, and, with --flow-log, the final stage's own figures
    handoff.py lef FILE --edge SIDE:PATTERN:LAYERS ... [--bumps NET:COUNT ...] [--supply-layer LAYER]
        every signal pin of an abstract reaches the edge that its first matching rule gives, on
        that rule's layers, the supply pins are bump ports or have shapes on the supply layer, and
        obstructions stay in the die
    handoff.py libs --ss FILE --tt FILE --ff FILE [--clock PIN]
        three timing views, one per corner, whose clock-to-output falls from SS to TT to FF
    handoff.py stage --record FILE --inputs FILE... --outputs FILE... [--proof STATUS] [--write]
        whether a stage's outputs were built from its inputs as they are now
    handoff.py manifest --root DIR --out FILE --commit TEXT --entry FILE=SOURCE=CONFIG ...
        size and sha256 of every hand-off file, with the commit and the sign-off run that covers it

Every check prints what it found and exits 1 on a fault, and on a file or line it can't read.
"""
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys


class Fault(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        raise Fault(f"{path} is empty")
    with open(path, errors="replace") as handle:
        return handle.read()


# ---------------------------------------------------------------- SDC

# The built commit carries +modified where the checkout differs from it, as in the manifest
HEADER = re.compile(r"^# (\S+) (\S+) mode: built from commit ([0-9a-f]{7,40}(?:\+modified)?); "
                    r"(\S+) last changed in commit ([0-9a-f]{7,40})$")
# What only the sign-off helper, or a file that an SDC sources, would give
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "clock_tree_built")


def check_sdc(args):
    text = read_text(args.file)
    lines = text.splitlines()
    faults = []
    match = HEADER.match(lines[0])
    if not match:
        faults.append(f"first line does not name the built commit, the constraint file and its commit: {lines[0][:120]!r}")
    else:
        if match.group(4) != args.source:
            faults.append(f"first line names {match.group(4)}, not {args.source}")
        if args.commit is not None and match.group(3) != args.commit:
            faults.append(f"first line names the built commit {match.group(3)}, not {args.commit}")
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0].strip()
        if not code:
            continue
        if re.match(r"(source|package\s+require|load)\b", code):
            faults.append(f"line {number} reads another file: {code[:120]}")
        for word in HELPER_WORDS:
            if word in code:
                faults.append(f"line {number} needs the sign-off helper ({word}): {code[:120]}")
    if not any(line.startswith("create_clock ") for line in lines):
        faults.append("no create_clock")
    references = len(re.findall(r"-reference_pin", text))
    if faults:
        for fault in faults[:10]:
            print(f"handoff sdc: {args.file}: {fault}")
        raise Fault(f"{args.file}: {len(faults)} faults")
    print(f"handoff sdc: {args.file}: standalone, {len(lines)} lines, {references} port delays with a reference pin, "
          f"built from commit {match.group(3)}, {match.group(4)} last changed in commit {match.group(5)}")


# ---------------------------------------------------------------- slack read-back

SLACK = re.compile(r"^handoff: slack (\w+) (\w+) setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+)$")
ENDPOINTS = re.compile(r"^handoff: endpoints (\w+) (\d+) timed, (\d+) unconstrained, setup sum (\S+), hold sum (\S+)$")
FLOW = re.compile(r"^flow: 6_final (\w+) setup WNS (\S+) ps TNS (\S+) ps, hold WNS (\S+) ps TNS (\S+) ps$")


def read_slack(path):
    corners = {}
    endpoints = None
    for line in read_text(path).splitlines():
        match = SLACK.match(line)
        if match:
            corners[match.group(2)] = tuple(float(value) for value in match.group(3, 4, 5, 6))
            continue
        match = ENDPOINTS.match(line)
        if match:
            endpoints = (int(match.group(2)), int(match.group(3)), float(match.group(4)), float(match.group(5)))
            continue
        raise Fault(f"{path}: unread line {line[:120]!r}")
    if not corners or endpoints is None:
        raise Fault(f"{path}: no slack or no endpoint line")
    return corners, endpoints


def read_flow_log(path):
    corners = {}
    for line in read_text(path).splitlines():
        match = FLOW.match(line)
        if match:
            corners[match.group(1)] = tuple(float(value) for value in match.group(2, 3, 4, 5))
    if not corners:
        raise Fault(f"{path}: no 'flow: 6_final CORNER setup WNS' line")
    return corners


def check_slack(args):
    source, source_ends = read_slack(args.source)
    written, written_ends = read_slack(args.written)
    faults = []
    names = ("setup WNS", "setup TNS", "hold WNS", "hold TNS")
    if sorted(source) != sorted(written):
        faults.append(f"corners differ: {sorted(source)} and {sorted(written)}")
    for corner in sorted(set(source) & set(written)):
        for name, a, b in zip(names, source[corner], written[corner]):
            state = "same" if abs(a - b) <= args.tolerance else "DIFFERS"
            if state != "same":
                faults.append(f"{corner} {name}")
            print(f"handoff slack: {corner} {name}: constraint file {a:.3f} ps, written SDC {b:.3f} ps, {state}")
    for index, name in enumerate(("timed endpoints", "unconstrained endpoints")):
        if source_ends[index] != written_ends[index]:
            faults.append(name)
        print(f"handoff slack: {name}: {source_ends[index]} and {written_ends[index]}")
    for index, name in ((2, "setup slack summed over endpoints"), (3, "hold slack summed over endpoints")):
        a, b = source_ends[index], written_ends[index]
        state = "same" if abs(a - b) <= args.sum_tolerance else "DIFFERS"
        if state != "same":
            faults.append(name)
        print(f"handoff slack: {name}: {a:.1f} ps and {b:.1f} ps, {state}")
    if args.flow_log:
        flow = read_flow_log(args.flow_log)
        for corner in sorted(written):
            if corner not in flow:
                faults.append(f"the final report has no {corner} line")
                continue
            for name, a, b in zip(names, flow[corner], written[corner]):
                # the final report has one decimal
                state = "same" if abs(a - b) <= 0.05 + args.tolerance else "DIFFERS"
                if state != "same":
                    faults.append(f"final report {corner} {name}")
                print(f"handoff slack: {corner} {name}: final report {a:.1f} ps, written SDC {b:.3f} ps, {state}")
    if faults:
        raise Fault(f"read-back differs: {', '.join(faults)}")


# ---------------------------------------------------------------- LEF

def lef_macro(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Fault("no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\S+) ;", body)
        ports = []
        for port in re.finditer(r"PORT\n(.*?)^\s*END\s*$", body, re.S | re.M):
            klass = re.search(r"CLASS (\S+) ;", port.group(1))
            shapes = []
            layer = None
            for line in port.group(1).splitlines():
                line = line.strip()
                if line.startswith("LAYER"):
                    layer = line.split()[1]
                elif line.startswith("RECT"):
                    shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
                elif line and not line.startswith("CLASS"):
                    raise Fault(f"pin {name}: unread port line {line!r}")
            ports.append((klass.group(1) if klass else None, shapes))
        pins[name] = (use.group(1) if use else "SIGNAL", ports)
    obs = []
    match = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.S | re.M)
    if match:
        layer = None
        for line in match.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                obs.append((layer, tuple(float(value) for value in line.split()[1:5])))
            elif line:
                raise Fault(f"unread obstruction line {line!r}")
    return float(size.group(1)), float(size.group(2)), pins, obs


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if x0 == 0:
        edges.append("W")
    if abs(x1 - width) < 1e-6:
        edges.append("E")
    if y0 == 0:
        edges.append("S")
    if abs(y1 - height) < 1e-6:
        edges.append("N")
    return edges


def check_lef(args):
    width, height, pins, obs = lef_macro(read_text(args.file))
    rules = []
    for rule in args.edge:
        side, pattern, layers = rule.split(":")
        rules.append((side, pattern, layers.split(",")))
    faults = []
    counts = {}
    for name, (use, ports) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        rule = next((r for r in rules if fnmatch.fnmatchcase(base, r[1]) or fnmatch.fnmatchcase(name, r[1])), None)
        if rule is None:
            faults.append(f"pin {name} matches no rule")
            continue
        side, _, layers = rule
        shapes = [shape for _, port_shapes in ports for shape in port_shapes]
        if not shapes:
            faults.append(f"pin {name} has no shape")
        # Each shape on an allowed layer, and at least one on the edge: a pin may carry more shapes
        # inside the die, such as a slice's own metal in its pin-access band
        for layer, rect in shapes:
            if layer not in layers:
                faults.append(f"pin {name} on {layer}, not {'/'.join(layers)}")
        if shapes and not any(side in edge_of(rect, width, height) for _, rect in shapes):
            faults.append(f"pin {name} has no shape on the {side} edge")
        counts[(side, tuple(sorted({layer for layer, _ in shapes})))] = counts.get((side, tuple(sorted({layer for layer, _ in shapes}))), 0) + 1
    for rule in args.bumps:
        net, count = rule.split(":")
        if net not in pins:
            faults.append(f"no supply pin {net}")
            continue
        ports = pins[net][1]
        bumps = [shapes for klass, shapes in ports if klass == "BUMP"]
        if len(bumps) != int(count) or len(bumps) != len(ports):
            faults.append(f"{net}: {len(bumps)} bump ports of {len(ports)} ports, {count} wanted")
        for shapes in bumps:
            if not shapes or any(layer != args.bump_layer for layer, _ in shapes):
                faults.append(f"{net}: a bump port with no shape or not on {args.bump_layer}")
        print(f"handoff lef: {net}: {len(bumps)} bump ports on {args.bump_layer}, "
              f"{sum(len(shapes) for shapes in bumps)} rectangles")
    if args.supply_layer:
        for net, (use, ports) in pins.items():
            if use not in ("POWER", "GROUND"):
                continue
            layers = {layer for _, shapes in ports for layer, _ in shapes}
            if args.supply_layer not in layers:
                faults.append(f"supply pin {net} has no shape on {args.supply_layer}")
            print(f"handoff lef: supply pin {net} on {', '.join(sorted(layers))}")
    supplies = [net for net, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        faults.append(f"supply pins {supplies}, not VDD and VSS")
    # The first and last rows' supply rails straddle the south and north edges, and the supply
    # vias on them land up to --rail-overhang past the edge: that metal stands as obstructions.
    overhang = args.rail_overhang + 1e-6
    for layer, (x0, y0, x1, y1) in obs:
        if x0 < 0 or x1 > width + 1e-6 or y0 < -overhang or y1 > height + overhang:
            faults.append(f"obstruction on {layer} {x0} {y0} {x1} {y1} reaches out of the die")
    for (side, layers), count in sorted(counts.items()):
        print(f"handoff lef: {count} signal pins on the {side} edge, {'/'.join(layers)}")
    if faults:
        for fault in faults[:10]:
            print(f"handoff lef: {args.file}: {fault}")
        raise Fault(f"{args.file}: {len(faults)} faults")
    print(f"handoff lef: {args.file}: {width} x {height} um, {len(pins)} pins, {len(obs)} obstructions inside the die")


# ---------------------------------------------------------------- Liberty

CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}


def liberty_figures(path, clock):
    text = read_text(path)
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(\S+)\s*;", text, re.M)
    if not (library and voltage and temperature):
        raise Fault(f"{path}: no library name, nom_voltage or nom_temperature")
    # Clock-to-output: the first table value (least slew and load) of every rising_edge arc
    # related to the clock on an output pin; the largest of them
    clock_to_output = []
    tree = {}
    for pin in re.finditer(r'^    pin\("?([^")]+)"?\)\s*\{(.*?)^    \}', text, re.S | re.M):
        body = pin.group(2)
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            first = re.search(r'cell_rise\(\w+\)\s*\{\s*values\("([^",]+)', group)
            if not kind or not first:
                continue
            if kind.group(1) == "rising_edge" and related and related.group(1) == clock and "direction : output" in body:
                clock_to_output.append(float(first.group(1)))
            if pin.group(1) == clock and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                tree[kind.group(1)] = float(first.group(1))
    if not clock_to_output:
        raise Fault(f"{path}: no clock-to-output arc from {clock}")
    if len(tree) != 2:
        raise Fault(f"{path}: no min and max clock tree path at {clock}")
    return library.group(1), float(voltage.group(1)), float(temperature.group(1)), max(clock_to_output), tree


def check_libs(args):
    figures = {}
    faults = []
    for corner in ("ss", "tt", "ff"):
        path = getattr(args, corner)
        name, voltage, temperature, clock_to_output, tree = liberty_figures(path, args.clock)
        figures[corner] = clock_to_output
        want_voltage, want_temperature = CORNERS[corner]
        if not name.endswith("_" + corner):
            faults.append(f"{path}: library {name} is not named for {corner}")
        if abs(voltage - want_voltage) > 1e-6 or abs(temperature - want_temperature) > 1e-6:
            faults.append(f"{path}: {voltage} V {temperature} C, not the {corner} corner's {want_voltage} V {want_temperature} C")
        print(f"handoff libs: {corner}: {name}, {voltage} V {temperature} C, largest clock-to-output {clock_to_output:.1f} ps, "
              f"{args.clock} insertion {tree['min_clock_tree_path']:.1f} to {tree['max_clock_tree_path']:.1f} ps at 0 ps slew")
    # A view written with several corners loaded takes the slow corner's clock-to-output
    if not figures["ff"] < figures["tt"] < figures["ss"]:
        faults.append(f"clock-to-output does not fall from SS to TT to FF: {figures}")
    if faults:
        for fault in faults:
            print(f"handoff libs: {fault}")
        raise Fault(f"{len(faults)} faults")


# ---------------------------------------------------------------- stage record

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_stage(args):
    """Exit 0 when the outputs stand as built from the inputs as they are now, else 3.

    A record lists the sha256 of every input and output after a build. Without a record the
    outputs count as built from the inputs when each output is newer than every input and the
    stage's proof passed: that is how the whole sign-off (make signoff) leaves them. With --write
    the record is written from the files as they are."""
    for path in args.inputs + args.outputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            if args.write:
                raise Fault(f"{path} is missing or empty after the stage")
            print(f"handoff stage: {path} is missing or empty: the stage runs")
            return 3
    lines = [f"{sha256(path)}  {path}" for path in args.inputs + args.outputs]
    record = "\n".join(lines) + "\n"
    if args.write:
        with open(args.record, "w") as handle:
            handle.write(record)
        print(f"handoff stage: record {args.record} written")
        return 0
    if os.path.isfile(args.record):
        with open(args.record) as handle:
            if handle.read() == record:
                print(f"handoff stage: inputs and outputs as recorded in {args.record}: the stage is reused")
                return 0
        print(f"handoff stage: inputs or outputs differ from {args.record}: the stage runs")
        return 3
    proof = None
    if args.proof:
        proof = open(args.proof).read().strip() if os.path.isfile(args.proof) else None
        if proof != "0":
            print(f"handoff stage: no record, and the proof status in {args.proof} is {proof!r}: the stage runs")
            return 3
    newest_input = max(os.path.getmtime(path) for path in args.inputs)
    oldest_output = min(os.path.getmtime(path) for path in args.outputs)
    if oldest_output <= newest_input:
        print("handoff stage: no record, and an input is newer than an output: the stage runs")
        return 3
    with open(args.record, "w") as handle:
        handle.write(record)
    print(f"handoff stage: no record; every output is newer than every input and the proof passed: "
          f"the stage is reused and {args.record} written")
    return 0


# ---------------------------------------------------------------- manifest

def signoff_state(config):
    """The run folder's verdict file and what it says"""
    name = os.path.splitext(os.path.basename(config))[0]
    verdict_file = os.path.join("build", "signoff", name, "report.json")
    if not os.path.isfile(verdict_file):
        return verdict_file, "no run", None, {}
    try:
        with open(verdict_file) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return verdict_file, f"unreadable ({error.__class__.__name__})", None, {}
    verdict = report.get("verdict")
    if not isinstance(verdict, str):
        return verdict_file, "unreadable (no verdict)", None, {}
    if report.get("not_run"):
        verdict += " (partial: " + ",".join(report["not_run"][:5]) + ("..." if len(report["not_run"]) > 5 else "") + ")"
    inputs = report.get("inputs") if isinstance(report.get("inputs"), dict) else {}
    return verdict_file, verdict, report.get("release"), inputs


def write_manifest(args):
    runs = {}
    rows = []
    faults = []
    for entry in args.entry:
        name, source, config = entry.split("=")
        path = os.path.join(args.root, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
            continue
        if config not in runs:
            runs[config] = signoff_state(config)
        verdict_file, verdict, release, inputs = runs[config]
        digest = sha256(path)
        # Whether the run read the same bytes: where its inputs list the source, or the file itself
        if source in inputs or name in inputs:
            read = "run read these bytes" if digest in (inputs.get(source), inputs.get(name)) else "run read other bytes"
        else:
            read = "not among the run's inputs"
        rows.append((name, os.path.getsize(path), digest, args.commit, config, verdict_file, verdict,
                     "yes" if release else "no", source, read))
        if args.require_release and (not verdict.startswith("PASS") or not release):
            faults.append(f"{name}: run {verdict_file} says {verdict}, release {bool(release)}")
    if faults:
        for fault in faults:
            print(f"handoff manifest: {fault}")
        raise Fault(f"{len(faults)} faults; no manifest written")
    with open(args.out + ".part", "w") as handle:
        handle.write(f"# KELLS-FRA hand-off, built from commit {args.commit} by make handoff\n")
        handle.write("# Each sign-off run is the config's last run in build/signoff/<config>; its verdict file is report.json there.\n")
        handle.write("file\tbytes\tsha256\tcommit\tsignoff_config\tverdict_file\tverdict\trelease\tsource\tsource_in_run\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    os.replace(args.out + ".part", args.out)
    total = sum(row[1] for row in rows)
    print(f"handoff manifest: {args.out}: {len(rows)} files, {total / 1e9:.2f} GB")
    for config, (verdict_file, verdict, release, _) in sorted(runs.items()):
        print(f"handoff manifest: {config}: {verdict_file}: {verdict}{', release' if release else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("file")
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--commit")

    slack = commands.add_parser("slack")
    slack.add_argument("--source", required=True)
    slack.add_argument("--written", required=True)
    slack.add_argument("--flow-log")
    slack.add_argument("--tolerance", type=float, default=0.001)
    slack.add_argument("--sum-tolerance", type=float, default=0.5)

    lef = commands.add_parser("lef")
    lef.add_argument("file")
    lef.add_argument("--edge", action="append", required=True)
    lef.add_argument("--bumps", action="append", default=[])
    lef.add_argument("--bump-layer", default="M9")
    lef.add_argument("--supply-layer")
    lef.add_argument("--rail-overhang", type=float, default=0.0)

    libs = commands.add_parser("libs")
    for corner in ("ss", "tt", "ff"):
        libs.add_argument("--" + corner, required=True)
    libs.add_argument("--clock", default="clk")

    stage = commands.add_parser("stage")
    stage.add_argument("--record", required=True)
    stage.add_argument("--inputs", nargs="+", required=True)
    stage.add_argument("--outputs", nargs="+", required=True)
    stage.add_argument("--proof")
    stage.add_argument("--write", action="store_true")

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--commit", required=True)
    manifest.add_argument("--entry", action="append", required=True)
    manifest.add_argument("--require-release", action="store_true")

    args = parser.parse_args()
    try:
        if args.command == "stage":
            return check_stage(args)
        {"sdc": check_sdc, "slack": check_slack, "lef": check_lef, "libs": check_libs,
         "manifest": write_manifest}[args.command](args)
    except Fault as fault:
        print(f"handoff {args.command}: FAIL: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
