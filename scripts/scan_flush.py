"""Scan flush of the final netlists: chain trace, bench files, and the reading of a run's log."""
import argparse
import json
import re
import sys

# Cell classes by the kit's names
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+")
SCAN_FLOP = re.compile(r"SDF(H|L)x\w*_ASAP7_75t_\w+")
PLAIN_SEQUENTIAL = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")

# Fillers and taps: an instance without connections, on a line of its own
PINLESS = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)

# Bits that must come out in order for the pattern to count as arrived. The bench runs the longest
# chain's length plus twice this, so that a chain a few flops longer than traced still shows its arrival.
PATTERN_BITS = 64


class NetlistError(Exception):
    pass


def fail(message):
    print("scan_flush: FAIL %s" % message)
    sys.exit(1)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, symbol = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            # an escaped name stays apart from a bit of a bus with the same text
            yield ("name", "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, name):
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def resolve(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


class Parser:
    """Structural Verilog as a layout tool writes it: declarations, assigns and instances."""

    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position]
        return (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("netlist ends early")
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError("expected %s, read %r" % (value or kind, token[1]))
        self.position += 1
        return token[1]

    def range_of(self):
        if self.peek()[1] != "[":
            return (None, None)
        self.take("symbol", "[")
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return (msb, lsb)

    def expression(self, module):
        """The bits of a connection, most significant first"""
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take("symbol") == "}":
                    return bits
        if token[0] == "constant":
            self.take()
            width, value = token[1].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width)))]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take("number"))
                self.take("symbol", "]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("symbol", "]")
            return ["%s[%d]" % (name, msb)]
        if name in module.widths and module.widths[name][0] is not None:
            return module.port_bits(name)
        return [name]

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("name", "module")
            module = Module(self.take("name"))
            self.take("symbol", "(")
            while self.peek()[1] != ")":
                name = self.take("name")
                module.port_order.append(name)
                if self.peek()[1] == ",":
                    self.take()
            self.take("symbol", ")")
            self.take("symbol", ";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                width = self.range_of()
                while True:
                    name = self.take("name")
                    module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if self.take("symbol") == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("symbol", "=")
                right = self.expression(module)
                self.take("symbol", ";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (module.name, len(left), len(right)))
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                self.instance(module, keyword)

    def instance(self, module, cell):
        name = self.take("name")
        self.take("symbol", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            bits = []
            if self.peek()[1] != ")":
                bits = self.expression(module)
            self.take("symbol", ")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        module.instances[name] = (cell, pins)


def read_netlist(path, pinless):
    """Modules of a netlist; the cells of instances without connections are added to pinless"""
    with open(path) as handle:
        text = handle.read()
    pinless.update(match.group(1) for match in PINLESS.finditer(text))
    try:
        return Parser(PINLESS.sub("", text)).modules()
    except NetlistError as error:
        fail("%s: %s" % (path, error))


def model_ports(paths):
    """Direction and bit names of every port of every cell model, from the model files"""
    models = {}
    header = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
    # an ANSI list runs on to the next declaration's keyword, which the names leave out
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            ports = {}
            for declared in declaration.finditer(match.group(2) + ";" + match.group(3)):
                direction, msb, lsb, names = declared.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    if msb is None:
                        ports[name] = (direction, [name])
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        indices = range(int(msb), int(lsb) + step, step)
                        ports[name] = (direction, ["%s[%d]" % (name, index) for index in indices])
            models[match.group(1)] = ports
    return models


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.chains = {}

    def pin_bits(self, cell, pin):
        """(direction, bit names most significant first) of a pin of a cell or block"""
        if cell in self.modules:
            module = self.modules[cell]
            if pin not in module.ports:
                return (None, [])
            return (module.ports[pin], module.port_bits(pin))
        return self.models.get(cell, {}).get(pin, (None, []))

    def drivers(self, module):
        """Driver of each net: (instance, pin) or ('port', name) for an input port bit"""
        found = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    found[module.resolve(bit)] = ("port", bit)
        for instance, (cell, pins) in module.instances.items():
            if cell not in self.modules and cell not in self.models:
                if pins:
                    fail("%s: no model of cell %s (%s)" % (module.name, cell, instance))
                continue
            for pin, bits in pins.items():
                direction, names = self.pin_bits(cell, pin)
                if direction != "output" or not bits:
                    continue
                if len(names) != len(bits):
                    fail("%s: %s.%s has %d bits, %s gives %d" % (module.name, instance, pin, len(bits), cell, len(names)))
                for name, bit in zip(names, bits):
                    net = module.resolve(bit)
                    if net in found:
                        fail("%s: net %s has two drivers, %s and %s.%s" % (module.name, net, found[net], instance, name))
                    found[net] = (instance, name)
        return found

    def pin_net(self, module, instance, bit):
        """Net on one bit of an instance's pin, such as A or scan_in[1]"""
        cell, pins = module.instances[instance]
        pin = bit.partition("[")[0]
        _direction, names = self.pin_bits(cell, pin)
        bits = pins.get(pin, [])
        if bit not in names or len(bits) != len(names):
            return None
        return module.resolve(bits[names.index(bit)])

    def clock_of(self, module, drivers, net, cache):
        """(port, inverted) that clocks a net, through buffers, inverters and clock gates"""
        seen = []
        inverted = 0
        result = None
        while True:
            if net in cache:
                result = (cache[net][0], cache[net][1] ^ inverted)
                break
            seen.append((net, inverted))
            driver = drivers.get(net)
            if driver is None:
                result = ("undriven %s" % net, 0)
                break
            instance, pin = driver
            if instance == "port":
                result = (pin, inverted)
                break
            cell = module.instances[instance][0]
            if BUFFER.fullmatch(cell):
                net = self.pin_net(module, instance, "A")
            elif INVERTER.fullmatch(cell):
                net = self.pin_net(module, instance, "A")
                inverted ^= 1
            elif CLOCK_GATE.fullmatch(cell):
                net = self.pin_net(module, instance, "CLK")
            else:
                result = ("%s.%s (%s)" % (instance, pin, cell), inverted)
                break
            if net is None or len(seen) > 256:
                result = ("unconnected or looped at %s" % instance, 0)
                break
        for visited, parity in seen:
            cache[visited] = (result[0], result[1] ^ parity)
        return result

    def trace(self, name):
        """Chains of a module, scan_in[k] to scan_out[k], traced backwards from each scan-out port"""
        module = self.modules[name]
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            fail("%s has no scan_in or scan_out port" % name)
        inputs = module.port_bits("scan_in")
        outputs = module.port_bits("scan_out")
        if len(inputs) != len(outputs):
            fail("%s: %d scan inputs and %d scan outputs" % (name, len(inputs), len(outputs)))
        drivers = self.drivers(module)
        clock_cache = {}
        faults = []
        on_chain = {}
        chains = []

        for scan_in, scan_out in sorted(zip(inputs, outputs), key=lambda pair: bit_index(pair[0])):
            index = bit_index(scan_in)
            chain = {"index": index, "scan_in": scan_in, "scan_out": scan_out, "length": 0, "invert": 0,
                     "flops": 0, "buffers": 0, "inverters": 0, "blocks": [], "clocks": {}}
            net = module.resolve(scan_out)
            steps = 0
            while True:
                driver = drivers.get(net)
                if driver is None:
                    faults.append("chain %d: net %s has no driver" % (index, net))
                    break
                instance, pin = driver
                if instance == "port":
                    if pin != scan_in:
                        faults.append("chain %d: reaches input port %s, not %s" % (index, pin, scan_in))
                    break
                cell = module.instances[instance][0]
                if BUFFER.fullmatch(cell) and pin == "Y":
                    chain["buffers"] += 1
                    net = self.pin_net(module, instance, "A")
                elif INVERTER.fullmatch(cell) and pin == "Y":
                    chain["inverters"] += 1
                    chain["invert"] ^= 1
                    net = self.pin_net(module, instance, "A")
                elif SCAN_FLOP.fullmatch(cell) and pin == "QN":
                    if instance in on_chain:
                        faults.append("chain %d: %s already on chain %d" % (index, instance, on_chain[instance]))
                        break
                    on_chain[instance] = index
                    chain["length"] += 1
                    chain["flops"] += 1
                    chain["invert"] ^= 1
                    clock = self.clock_of(module, drivers, self.pin_net(module, instance, "CLK"), clock_cache)
                    # a falling-edge scan flop counts as clocked on the inverted clock
                    if cell.startswith("SDFL"):
                        clock = (clock[0], clock[1] ^ 1)
                    chain["clocks"].setdefault("%s%s" % ("~" if clock[1] else "", clock[0]), instance)
                    net = self.pin_net(module, instance, "SI")
                elif cell in self.chains and pin.startswith("scan_out["):
                    inner = self.chains[cell][bit_index(pin)]
                    chain["length"] += inner["length"]
                    chain["invert"] ^= inner["invert"]
                    chain["blocks"].append("%s %s" % (instance, pin))
                    clock_pin = inner["clock"]
                    clock = self.clock_of(module, drivers, self.pin_net(module, instance, clock_pin), clock_cache)
                    chain["clocks"].setdefault("%s%s" % ("~" if clock[1] else "", clock[0]), instance)
                    net = self.pin_net(module, instance, "scan_in[%d]" % bit_index(pin))
                else:
                    faults.append("chain %d: net %s is driven by %s.%s (%s), no chain element" % (
                        index, net, instance, pin, cell))
                    break
                if net is None:
                    faults.append("chain %d: %s has an unconnected chain input" % (index, instance))
                    break
                steps += 1
                if steps > len(module.instances):
                    faults.append("chain %d: loop" % index)
                    break
            if chain["length"] == 0:
                faults.append("chain %d: no flop" % index)
            if len(chain["clocks"]) != 1:
                faults.append("chain %d: elements on %d clocks: %s" % (index, len(chain["clocks"]), ", ".join(
                    "%s (%s)" % item for item in sorted(chain["clocks"].items()))))
            clocks = sorted(chain["clocks"])
            chain["clock"] = clocks[0].lstrip("~") if clocks else "none"
            chain["clock_inverted"] = bool(clocks) and clocks[0].startswith("~")
            chain["blocks"].reverse()
            del chain["clocks"]
            chains.append(chain)

        # every sequential cell must lie on a chain
        off_chain = []
        for instance, (cell, _pins) in sorted(module.instances.items()):
            if SCAN_FLOP.fullmatch(cell) and instance not in on_chain:
                off_chain.append(instance)
            elif PLAIN_SEQUENTIAL.fullmatch(cell):
                off_chain.append(instance)
        if off_chain:
            faults.append("%d flops on no chain: %s" % (len(off_chain), " ".join(off_chain[:8])))
        for chain in chains:
            if chain["clock_inverted"]:
                faults.append("chain %d: clocked on the inverted %s" % (chain["index"], chain["clock"]))
        self.chains[name] = chains
        return chains, faults


def bit_index(bit):
    return int(bit[bit.rindex("[") + 1:-1])


def bench_files(design, top, chains, directory, source):
    """Chain table and the design's instance, included by the bench"""
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join("1'b%d" % chain["invert"] for chain in chains)
    lines = [
        "// Generated by scripts/scan_flush.py from %s; do not edit" % source,
        "localparam integer CHAINS = %d;" % len(chains),
        "localparam integer LENGTH [0:CHAINS-1] = '{%s};" % lengths,
        "localparam bit INVERT [0:CHAINS-1] = '{%s};" % inverts,
        "localparam integer MAX_LENGTH = %d;" % max(chain["length"] for chain in chains),
        "localparam integer PATTERN = %d;" % PATTERN_BITS,
    ]
    with open(directory + "/scan_chains.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    module = design.modules[top]
    bench_signals = ("clk", "ring_clk", "scan_en", "scan_in", "scan_out")
    connections = []
    for port in module.port_order:
        width = len(module.port_bits(port))
        if port in bench_signals:
            connections.append("    .%s(%s)" % (port, port))
        elif module.ports[port] == "input":
            connections.append("    .%s(%d'd0)" % (port, width))
        else:
            connections.append("    .%s()" % port)
    lines = [
        "// Generated by scripts/scan_flush.py from %s; do not edit" % source,
        "// Functional inputs are held low",
        "%s dut (" % top,
        ",\n".join(connections),
        ");",
    ]
    with open(directory + "/scan_design.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def physical_models(names, path):
    """Empty modules for cells without pins (fillers and taps), which have no Liberty"""
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py: cells without pins; do not edit\n")
        for name in sorted(names):
            handle.write("module %s;\nendmodule\n" % name)


def command_trace(arguments):
    modules = {}
    pinless = set()
    for path in arguments.netlist:
        modules.update(read_netlist(path, pinless))
    if arguments.top not in modules:
        fail("no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))
    design = Design(modules, model_ports(arguments.models))

    faults = []
    for name in modules:
        if name != arguments.top:
            _chains, block_faults = design.trace(name)
            faults += ["%s: %s" % (name, fault) for fault in block_faults]
    chains, top_faults = design.trace(arguments.top)
    faults += ["%s: %s" % (arguments.top, fault) for fault in top_faults]

    lines = []
    for chain in chains:
        parts = ["%d flops" % chain["flops"]]
        if chain["blocks"]:
            parts.append("then " + ", ".join(chain["blocks"]))
        lines.append("scan_flush: chain %d %s -> %s on %s: length %d, %s, %d buffers, %d inverters (%s)" % (
            chain["index"], chain["scan_in"], chain["scan_out"], chain["clock"], chain["length"],
            "inverting" if chain["invert"] else "non-inverting", chain["buffers"], chain["inverters"], "; ".join(parts)))
    with open(arguments.out + "/chains.json", "w") as handle:
        json.dump({"design": arguments.top, "netlists": arguments.netlist, "chains": chains,
                   "blocks": {name: design.chains[name] for name in design.chains if name != arguments.top},
                   "faults": faults}, handle, indent=1)
    with open(arguments.out + "/chains.txt", "w") as handle:
        handle.write("\n".join(lines + ["scan_flush: trace fault: " + fault for fault in faults]) + "\n")
    for line in lines:
        print(line)
    if faults:
        for fault in faults:
            print("scan_flush: trace fault: %s" % fault)
        fail("%s: %d faults in the chain trace" % (arguments.top, len(faults)))

    bench_files(design, arguments.top, chains, arguments.out, " ".join(arguments.netlist))
    physical_models(pinless - set(design.models), arguments.out + "/physical.v")
    files = ["+incdir+" + arguments.out] + arguments.models + [arguments.out + "/physical.v"]
    files += arguments.netlist + [arguments.bench]
    with open(arguments.out + "/files.f", "w") as handle:
        handle.write("\n".join(files) + "\n")
    print("scan_flush: %s: %d chains, %d scan flops in all" % (
        arguments.top, len(chains), sum(chain["length"] for chain in chains)))


def command_check(arguments):
    """A run passes only with a good line for every traced chain, the closing line and a clean exit"""
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    try:
        with open(arguments.log) as handle:
            log = handle.read().splitlines()
    except OSError as error:
        fail("%s: no log: %s" % (arguments.label, error))
    result = re.compile(r"scan_flush: chain (\d+) length (\d+) (inverting|non-inverting): arrived after (\d+|none), "
                        r"(\d+) bits checked, (\d+) wrong, (\d+) unknown")
    closing = re.compile(r"scan_flush: (PASS|FAIL) (\d+) chains")
    found = {}
    verdict = None
    problems = []
    for line in log:
        line = line.strip()
        if not line.startswith("scan_flush:"):
            continue
        match = result.fullmatch(line)
        if match:
            found[int(match.group(1))] = match.groups()
            continue
        match = closing.fullmatch(line)
        if match:
            verdict = match.groups()
            continue
        if line.startswith("scan_flush: wrong bit"):
            print(line)
        else:
            problems.append("unread line: %s" % line)

    cycles = max(chain["length"] for chain in chains) + 2 * PATTERN_BITS
    for chain in chains:
        index = chain["index"]
        if index not in found:
            problems.append("chain %d: no result line" % index)
            continue
        _index, length, invert, arrived, checked, wrong, unknown = found.pop(index)
        if int(length) != chain["length"] or (invert == "inverting") != bool(chain["invert"]):
            problems.append("chain %d: the bench ran length %s %s, the trace gives %d" % (
                index, length, invert, chain["length"]))
        if arrived == "none":
            problems.append("chain %d: the pattern never arrived; the chain has %d flops" % (index, chain["length"]))
        elif arrived != str(chain["length"]):
            problems.append("chain %d: the pattern arrived after %s cycles; the chain has %d flops" % (
                index, arrived, chain["length"]))
        if int(wrong) or int(unknown):
            problems.append("chain %d: %s wrong and %s unknown bits" % (index, wrong, unknown))
        if int(checked) != cycles - chain["length"] + 1:
            problems.append("chain %d: %s bits checked, %d expected" % (index, checked, cycles - chain["length"] + 1))
    for index in found:
        problems.append("chain %d: a result line for a chain that the trace does not have" % index)
    if verdict is None:
        problems.append("no closing line: the run did not finish")
    elif verdict[0] != "PASS" or int(verdict[1]) != len(chains):
        problems.append("closing line: %s %s chains" % verdict)
    if arguments.exit != 0:
        problems.append("the simulator exited with %d" % arguments.exit)

    measured = []
    for path in arguments.time:
        try:
            with open(path) as handle:
                measured.append(handle.read().strip().splitlines()[-1])
        except (OSError, IndexError):
            problems.append("no time record %s" % path)
    if problems:
        for problem in problems:
            print("scan_flush: %s: %s" % (arguments.label, problem))
        fail("%s: %d problems in %s" % (arguments.label, len(problems), arguments.log))
    print("scan_flush: PASS %s: %d chains, lengths %s, %d cycles (%s)" % (
        arguments.label, len(chains), " ".join(str(chain["length"]) for chain in chains), cycles, "; ".join(measured)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--bench", required=True)
    trace.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--label", required=True)
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--exit", type=int, required=True)
    check.add_argument("--time", action="append", default=[])
    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
    else:
        command_check(arguments)


if __name__ == "__main__":
    main()
