"""Write zero-delay Verilog models of the kit cells that a set of netlists uses, from Liberty."""
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace that opens at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def subgroups(body, kind):
    """(arguments, body) of every group of this kind inside body."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        found.append((match.group(1).strip(), group_body(body, match.start())))
    return found


def verilog_expression(function):
    """Liberty function to Verilog, for the operators that the kit's cells use: ! * + ^."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError("unread characters in function %r" % function)
    words = {"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}
    return " ".join(words.get(token, token) for token in tokens)


def cell_model(name, body):
    pins = subgroups(body, "pin")
    inputs = []
    outputs = []
    for pin_name, pin_body in pins:
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin_name)
        elif direction == "output":
            outputs.append((pin_name, attribute(pin_body, "function")))
        else:
            raise ValueError("%s: pin %s has direction %s" % (name, pin_name, direction))

    for kind in ("latch", "statetable", "ff_bank", "latch_bank"):
        if subgroups(body, kind):
            raise ValueError("%s: %s groups are not modelled" % (name, kind))
    flops = subgroups(body, "ff")
    if len(flops) > 1:
        raise ValueError("%s: more than one ff group" % name)

    lines = ["module %s (" % name]
    ports = ["    input  wire %s" % pin for pin in inputs]
    ports += ["    output wire %s" % pin for pin, _function in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    if flops:
        variables, flop_body = flops[0]
        state, state_not = [part.strip() for part in variables.split(",")]
        if attribute(flop_body, "clear") or attribute(flop_body, "preset"):
            raise ValueError("%s: clear and preset are not modelled" % name)
        clock = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
            edge = "posedge " + clock
        elif re.fullmatch(r"!\s*[A-Za-z_][A-Za-z0-9_]*", clock):
            edge = "negedge " + clock.lstrip("!").strip()
        else:
            raise ValueError("%s: clock %r is not modelled" % (name, clock))
        lines.append("    reg %s;" % state)
        if any(re.search(r"\b%s\b" % state_not, function or "") for _pin, function in outputs):
            lines.append("    wire %s = ~%s;" % (state_not, state))
        lines.append("    always @(%s) %s <= %s;" % (edge, state, verilog_expression(next_state)))

    for pin, function in outputs:
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("    assign %s = %s;" % (pin, verilog_expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_cells(netlists, pattern):
    names = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(")
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if match and re.fullmatch(pattern, match.group(1)):
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist, r".*_ASAP7_75t_S?L") - set(arguments.skip)
    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in models:
                models[name] = cell_model(name, group_body(text, match.start()))

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("idle_power_cells: no Liberty cell for %s" % " ".join(missing))
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/idle_power_cells.py from the kit's Liberty; do not edit\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            handle.write(models[name])
    print("idle_power_cells: %d cell models" % len(models))


if __name__ == "__main__":
    main()
