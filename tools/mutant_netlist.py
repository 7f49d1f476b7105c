#!/usr/bin/env python3
"""Copy of a flat gate-level netlist with one AND2x2 cell made an OR2x2 (same pins A, B and Y).

Rules for the cell:
  first      the first AND2x2 in netlist order
  port-cone  the first AND2x2 in netlist order that lies in the combinational input cone of an
             output register, or in an output port's own combinational cone. An output register
             is a register whose output reaches an output port through combinational cells only.
             The rule of the equivalence check's mutant (eqcheck_mutant.sh).

The cell kinds come from the Liberty files (--lib): a cell with an ff group is a register; a cell
whose every output pin has a function, and which has no ff, latch, statetable or memory group, is
combinational; any other cell (latches, clock gates, macros) ends a cone. A register's input cone
starts at every input pin but its clock pins (those in clocked_on).

--ignore-port GLOB takes output ports off the rule, as the equivalence check takes the scan outputs
off both sides; a netlist that still has them then gets the same cell as one that lacks them.

--port GLOB starts the rule from the output ports that match (all when none is given), so that the
cell lies behind those ports only; a --port that matches no output port left by --ignore-port fails.

--to CELL names the cell that the picked AND2x2 becomes (OR2x2_ASAP7_75t_L). A cell of the same
function (AND2x4_ASAP7_75t_L) writes a netlist equal in function: the bad input of a mutant check.
With --lib, CELL must be a Liberty cell with the AND2x2's input and output pins.

Prints one line naming the cell; exits 1 when no cell fits the rule, when a netlist statement
does not parse, when a cell of the netlist has no Liberty cell (port-cone only), or when --to
names a cell that the Liberty files lack or whose pins differ.

tools/mutant_netlist.py --rule first|port-cone --netlist IN --out OUT [--lib LIB ...] [--ignore-port GLOB ...]
    [--port GLOB ...] [--to CELL]
"""
import argparse
import fnmatch
import gzip
import re
import sys

FROM_CELL = "AND2x2_ASAP7_75t_L"
TO_CELL = "OR2x2_ASAP7_75t_L"


def fail(message):
    print("mutant_netlist: " + message)
    sys.exit(1)


# ---------------------------------------------------------------- Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


PIN_OR_ATTRIBUTE = re.compile(
    r"\b(pg_pin|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
    r"|\b(direction|function|clocked_on)\s*:\s*\"?([^\";]*)\"?\s*;")
STATE_GROUP = re.compile(r"\b(ff|latch|statetable|memory)\s*\(")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


def read_liberty(paths):
    """Cell name -> {"inputs", "outputs", "functions", "state", "register", "clocks"}."""
    cells = {}
    for path in paths:
        # One chunk a cell: from its 'cell (' to the next one. Pins and their attributes are
        # read in order; an attribute belongs to the last pin named before it.
        chunks = re.split(r"\bcell\s*\(", re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S))
        for chunk in chunks[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", chunk)
            if not name:
                fail("%s: a cell group without a name" % path)
            cell = {"inputs": set(), "outputs": set(), "functions": set(), "clocks": set()}
            states = set(match.group(1) for match in STATE_GROUP.finditer(chunk))
            cell["state"] = bool(states)
            cell["register"] = "ff" in states
            pin = None
            for match in PIN_OR_ATTRIBUTE.finditer(chunk):
                if match.group(1):
                    # power pins carry no logic
                    pin = None if match.group(1) == "pg_pin" else match.group(2)
                    continue
                attribute, value = match.group(3), match.group(4).strip()
                if attribute == "clocked_on":
                    cell["clocks"].update(IDENTIFIER.findall(value))
                elif pin is None:
                    continue
                elif attribute == "direction" and value == "input":
                    cell["inputs"].add(pin)
                elif attribute == "direction" and value == "output":
                    cell["outputs"].add(pin)
                elif attribute == "function":
                    cell["functions"].add(pin)
            cells[name.group(1)] = cell
    return cells


def combinational(cell):
    return not cell["state"] and cell["outputs"] and cell["outputs"] <= cell["functions"]


# ---------------------------------------------------------------- netlist

def statements(path):
    """(first line number, text) of each statement; 'endmodule' has no semicolon."""
    text = []
    first = None
    with open(path) as handle:
        for number, line in enumerate(handle):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if stripped == "endmodule":
                yield number, "endmodule"
                continue
            if first is None:
                first = number
            text.append(stripped)
            if stripped.endswith(";"):
                yield first, " ".join(text)
                text = []
                first = None
    if text:
        fail("%s: the last statement has no semicolon" % path)


def net_names(expression):
    """Bit nets of a pin's expression: one name, a concatenation, a constant or nothing."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        names = []
        for part in split_top(expression[1:-1]):
            names += net_names(part)
        return names
    if not expression or re.match(r"^\d+'[bhd][0-9a-fA-FxXzZ_]+$", expression):
        return []
    if expression.startswith("\\"):
        # an escaped name ends at white space
        return [expression.split()[0]]
    return [expression]


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def port_bits(names, width):
    if width is None:
        return names
    high, low = width
    bits = []
    for name in names:
        for index in range(min(high, low), max(high, low) + 1):
            bits.append("%s[%d]" % (name, index))
    return bits


INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def read_netlist(path):
    """Instances in netlist order and the port bits by direction."""
    instances = []
    ports = {"input": [], "output": []}
    assigns = []
    for number, text in statements(path):
        keyword = text.split()[0].split("(")[0]
        if keyword in ("module", "endmodule", "wire"):
            continue
        if keyword in ("input", "output", "inout"):
            match = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*);$", text)
            if not match or keyword == "inout":
                fail("%s:%d: port declaration not read: %s" % (path, number + 1, text[:80]))
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            names = [name.strip() for name in match.group(4).split(",")]
            ports[keyword] += port_bits(names, width)
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+?)\s*;$", text)
            if not match:
                fail("%s:%d: assign not read: %s" % (path, number + 1, text[:80]))
            assigns.append((net_names(match.group(1)), net_names(match.group(2))))
            continue
        match = INSTANCE.match(text)
        if not match:
            fail("%s:%d: statement not read: %s" % (path, number + 1, text[:80]))
        pins = {}
        body = match.group(3)
        starts = [found for found in PIN.finditer(body)]
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
            # the pin's expression runs to the closing parenthesis before the next pin
            expression = body[found.end():end].rstrip().rstrip(",").rstrip()
            if not expression.endswith(")"):
                fail("%s:%d: pin %s not read" % (path, number + 1, found.group(1)))
            pins[found.group(1)] = net_names(expression[:-1])
        instances.append({"type": match.group(1), "name": match.group(2).strip(), "line": number, "pins": pins})
    return instances, ports, assigns


# ---------------------------------------------------------------- rules

def first_rule(instances):
    for instance in instances:
        if instance["type"] == FROM_CELL:
            return instance, "the first %s in netlist order" % FROM_CELL
    return None, None


def port_cone_rule(instances, ports, assigns, cells, ignored, chosen_ports):
    missing = sorted(set(instance["type"] for instance in instances) - set(cells))
    if missing:
        fail("no Liberty cell for %s" % ", ".join(missing[:5]))

    # driver of each net: an instance and its kind, or an assign's right-hand net
    driver = {}
    assigned = {}
    for instance in instances:
        cell = cells[instance["type"]]
        for pin, nets in instance["pins"].items():
            if pin in cell["outputs"]:
                for net in nets:
                    driver[net] = instance
    for left, right in assigns:
        if len(left) != len(right):
            fail("an assign of %d bits from %d" % (len(left), len(right)))
        for net, source in zip(left, right):
            assigned[net] = source

    def cone(start_nets):
        """Combinational cells behind start_nets, and the registers where the walk stops."""
        seen_nets = set()
        combinational_cells = set()
        registers = set()
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            if net in assigned:
                stack.append(assigned[net])
                continue
            instance = driver.get(net)
            if instance is None:
                # an input port, a constant or an undriven net
                continue
            cell = cells[instance["type"]]
            if combinational(cell):
                if instance["name"] not in combinational_cells:
                    combinational_cells.add(instance["name"])
                    for pin in cell["inputs"]:
                        stack += instance["pins"].get(pin, [])
            elif cell["register"]:
                registers.add(instance["name"])
        return combinational_cells, registers

    # output registers and the output ports' own cones
    in_cone = {}
    output_registers = {}
    outputs = [port for port in ports["output"]
               if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored)]
    for pattern in chosen_ports:
        if not any(fnmatch.fnmatchcase(port, pattern) for port in outputs):
            fail("no output port matches --port %s" % pattern)
    if chosen_ports:
        outputs = [port for port in outputs
                   if any(fnmatch.fnmatchcase(port, pattern) for pattern in chosen_ports)]
    for port in outputs:
        port_cells, port_registers = cone([port])
        for name in port_cells:
            in_cone.setdefault(name, "the cone of output port %s" % port)
        for name in port_registers:
            output_registers.setdefault(name, port)
    if not output_registers and not in_cone:
        fail("no register output and no combinational cell reaches an output port")

    by_name = dict((instance["name"], instance) for instance in instances)
    for name in sorted(output_registers):
        instance = by_name[name]
        cell = cells[instance["type"]]
        start = []
        for pin in sorted(cell["inputs"] - cell["clocks"]):
            start += instance["pins"].get(pin, [])
        register_cells, _ = cone(start)
        for cone_cell in register_cells:
            in_cone.setdefault(cone_cell, "the input cone of register %s, whose output reaches port %s"
                               % (name, output_registers[name]))
    print("mutant_netlist: %d output registers, %d combinational cells in their cones and the ports' cones"
          % (len(output_registers), len(in_cone)))

    for instance in instances:
        if instance["type"] == FROM_CELL and instance["name"] in in_cone:
            return instance, in_cone[instance["name"]]
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rule", choices=["first", "port-cone"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ignore-port", action="append", default=[])
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--to", default=TO_CELL)
    args = parser.parse_args()

    instances, ports, assigns = read_netlist(args.netlist)
    cells = read_liberty(args.lib) if args.lib else None
    if cells is not None:
        # the new cell must fit the AND2x2's pins, or the copy is not a netlist of the same ports
        if args.to not in cells:
            fail("no Liberty cell for %s (--to)" % args.to)
        if FROM_CELL in cells and (cells[args.to]["inputs"] != cells[FROM_CELL]["inputs"]
                                   or cells[args.to]["outputs"] != cells[FROM_CELL]["outputs"]):
            fail("%s (--to) has other pins than %s" % (args.to, FROM_CELL))
    if args.rule == "first":
        chosen, where = first_rule(instances)
    else:
        if cells is None:
            fail("the port-cone rule needs the Liberty files (--lib)")
        chosen, where = port_cone_rule(instances, ports, assigns, cells, args.ignore_port, args.port)
    if chosen is None:
        fail("no %s cell fits the rule %s in %s" % (FROM_CELL, args.rule, args.netlist))

    # The cell name on the instance's first line; the rest of the file is copied unchanged
    with open(args.netlist) as reader:
        lines = reader.readlines()
    line = lines[chosen["line"]]
    if not re.match(r"^\s*%s\s" % FROM_CELL, line):
        fail("line %d does not begin the instance %s" % (chosen["line"] + 1, chosen["name"]))
    lines[chosen["line"]] = line.replace(FROM_CELL, args.to, 1)
    with open(args.out, "w") as writer:
        writer.writelines(lines)
    print("mutant_netlist: %s to %s at %s (rule %s: %s)" % (FROM_CELL, args.to, chosen["name"], args.rule, where))


if __name__ == "__main__":
    main()
