#!/usr/bin/env python3
"""Power and area census of the slice and the top, and the expected savings of macro clock gates
and bank clock gates, from the census runs of both levels and the slice workload's counters."""
import argparse
import collections
import json
import os
import re
import sys
import tomllib

SLICE = "kells_slice"
TOP = "kells_fra"
CLOCK_PORTS = ("clk", "ring_clk")

# A report total and the sum of the cells may differ by rounding only
SUM_TOLERANCE = 1e-6
# The activity file rounds duties to three places; the workload counters must agree within this
RATE_TOLERANCE = 0.003

# Register banks of the slice: the counter's name, the RTL arrays, the flop names with the word in
# the first group, the unit clock that writes them, and the write condition as the RTL states it.
# The shadow signatures are read by assertions only and have no flops in the netlist.
BANKS = [
    ("u_bufwr.next_blk", "next_blk", r"u_bufwr\.next_blk\[(\d+)\]\[", "u_bufwr",
     "link_write at link_addr"),
    ("u_bufwr.short_map", "short_map", r"u_bufwr\.short_map\[(\d+)\]", "u_bufwr",
     "init_step, free_accept or a short fragment's end, at the block"),
    ("u_order.free_map", "free_map", r"u_order\.free_map\[(\d+)\]", "u_order",
     "rst, or a descriptor set free or taken"),
    ("u_ctx.shadow0", "shadow0", None, "u_ctx",
     "clearing, update, expiry or result write to way 0"),
    ("u_ctx.shadow1", "shadow1", None, "u_ctx",
     "clearing, update, expiry or result write to way 1"),
    ("u_order.command", "command", r"u_order\.command\[(\d+)\]\[", "u_order",
     "oc_valid at write_ptr"),
    ("u_order.fetch_queue", "queue_word, queue_idx, queue_end, queue_before, queue_after, "
     "queue_front_len, queue_skip_delta",
     r"u_order\.queue_(?:word|idx|end|before|after|front_len|skip_delta)\[(\d+)\]", "u_order",
     "a shift (emit of a piece) or a fetched word at the queue's end"),
    ("u_order.write_queue", "write_idx, write_word", r"u_order\.write_(?:idx|word)\[(\d+)\]",
     "u_order", "write_push at write_slot, or write_pop into entry 0"),
    ("u_reader.queue", "queue_kind, queue_head, queue_bytes, queue_port, queue_tunnel, "
     "queue_discard", r"u_reader\.queue_(?:kind|head|bytes|port|tunnel|discard)\[(\d+)\]",
     "u_reader", "cc_valid, wc_valid or bp_valid at its slot"),
    ("u_reader.queue_tail", "queue_tail", r"u_reader\.queue_tail\[(\d+)\]", "u_reader",
     "cc_valid or wc_valid at its slot"),
    ("u_reader.queue_cc", "queue_last, queue_word, queue_prior",
     r"u_reader\.queue_(?:last|word|prior)\[(\d+)\]", "u_reader", "cc_valid at queue_write"),
    ("u_reader.out_fifo", "out_data_mem, out_keep_mem, out_eof_mem, out_abort_mem",
     r"u_reader\.out_(?:data|keep|eof|abort)_mem\[(\d+)\]", "u_reader", "push_valid at out_write"),
    ("u_reader.free_fifo", "free_blk, free_rel", r"u_reader\.free_(?:blk|rel)\[(\d+)\]", "u_reader",
     "free_push at free_write"),
    ("u_infifo.beat_mem", "beat_mem", r"u_infifo\.beat_mem\[(\d+)\]", "u_infifo.store",
     "take_input at write_ptr"),
    ("u_infifo.meta_mem", "meta_mem", r"u_infifo\.meta_mem\[(\d+)\]", "u_infifo.store",
     "take_input with in_sof at meta_write_ptr"),
    ("u_ctx.slot", "slot", r"u_ctx\.slot\[(\d+)\]", "u_ctx", "queue_push at free_slot"),
    ("u_ctx.walk", "walk_key, walk_set", r"u_ctx\.walk_(?:key|set)\[(\d+)\]", "u_ctx",
     "walk_start at walks_started"),
    ("u_bufwr.sn_word", "sn_word0, sn_word1, sn_word2", r"u_bufwr\.sn_word(\d)\[", "u_bufwr",
     "snoop_word, by word_count"),
    ("u_bufwr.snoop", "snoop_key, snoop_len, snoop_port, sn_desc",
     r"u_bufwr\.(?:snoop_key|snoop_len|snoop_port|sn_desc)()\[", "u_bufwr",
     "first_frag without sn_hold"),
]

# Banks whose words load from two or three sources: without the hold term the multiplexer still
# selects the source, so only its feedback inverter goes
SEVERAL_SOURCES = {"u_order.fetch_queue", "u_order.write_queue", "u_reader.queue", "u_reader.queue_tail"}


class CensusFailed(Exception):
    pass


def fail(message):
    raise CensusFailed(message)


def read_tsv(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty input %s" % path)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    return rows


def dynamic(cell):
    return cell["internal"] + cell["switching"]


def total(cell):
    return cell["internal"] + cell["switching"] + cell["leakage"]


class Level:
    """One level's cells, nets and clock network from its census run."""

    def __init__(self, folder, name):
        self.name = name
        self.cells = {}
        for row in read_tsv(os.path.join(folder, name + ".cells.tsv")):
            self.cells[row["instance"]] = {
                "master": row["master"],
                "kind": row["kind"],
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
                "clock_internal": float(row["clock_internal_w"]),
                "data_internal": float(row["data_internal_w"]),
            }
        self.groups = {}
        for row in read_tsv(os.path.join(folder, name + ".summary.tsv")):
            self.groups[row["group"]] = [float(row[key]) for key in
                                         ("internal_w", "switching_w", "leakage_w", "total_w")]
        if "Total" not in self.groups:
            fail("%s: no Total line in the timer's report" % name)
        self.gate = read_tsv(os.path.join(folder, name + ".gate.tsv"))
        self.macro_pins = read_tsv(os.path.join(folder, name + ".macro_pins.tsv"))

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        self.capacitance = {}
        self.density = {}
        for row in read_tsv(os.path.join(folder, name + ".pins.tsv")):
            instance, pin, direction, net = row["instance"], row["pin"], row["direction"], row["net"]
            if instance == "(port)":
                # an input port drives its net, an output port loads it
                if direction == "input":
                    self.driver[net] = ("(port)", pin)
                else:
                    self.loads[net].append(("(port)", pin))
                continue
            if instance not in self.cells:
                fail("%s: pin of unknown cell %s" % (name, instance))
            self.pins[instance][pin] = net
            self.capacitance[(instance, pin)] = float(row["capacitance_pf"])
            self.density[(instance, pin)] = float(row["density_per_s"]) * 1e-9
            if direction == "output":
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))
        self.find_clock_network()

    def outputs(self, instance):
        return [net for pin, net in self.pins[instance].items() if self.driver.get(net) == (instance, pin)]

    def find_clock_network(self):
        """Cells from the clock ports to the register and macro clock pins, through buffers,
        inverters and clock gates (their CLK pin only)."""
        self.clock_cells = set()
        self.clock_nets = set()
        self.sink_net = {}
        pending = []
        for net, (instance, pin) in self.driver.items():
            if instance == "(port)" and pin in CLOCK_PORTS:
                pending.append(net)
        if not pending:
            fail("%s: no clock port net found" % self.name)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for instance, pin in self.loads[net]:
                if instance == "(port)":
                    continue
                kind = self.cells[instance]["kind"]
                if kind in ("register", "macro"):
                    self.sink_net[instance] = net
                elif kind == "gate":
                    if pin == "CLK":
                        self.clock_cells.add(instance)
                        pending.extend(self.outputs(instance))
                else:
                    self.clock_cells.add(instance)
                    pending.extend(self.outputs(instance))

    def data_density(self, flop, mux, feedback):
        """Transitions per ns that D would see without the multiplexer: at most the busiest of the
        multiplexer's other inputs, its data and its enables."""
        inputs = [pin for pin, net in self.pins[mux].items()
                  if self.driver.get(net) != (mux, pin) and net != feedback]
        return max((self.density.get((mux, pin), 0.0) for pin in inputs), default=0.0)

    def pin_capacitance_sum(self, net):
        return sum(self.capacitance.get(load, 0.0) for load in self.loads[net] if load[0] != "(port)")

    def sink_share(self, instance):
        """Switching power of the clock net at a sink's clock pin, shared out by pin capacitance."""
        net = self.sink_net.get(instance)
        if net is None:
            return 0.0
        driver = self.driver.get(net)
        if driver is None or driver[0] == "(port)":
            return 0.0
        pin = "clk" if self.cells[instance]["kind"] == "macro" else "CLK"
        own = self.capacitance.get((instance, pin), 0.0)
        return self.cells[driver[0]]["switching"] * own / self.pin_capacitance_sum(net)

    def feedback_muxes(self):
        """The cell that holds each enabled register's word: the first cell behind D (through
        buffers and inverters) with the register's own QN at an input, directly or through one
        buffer or inverter. The inverter counts with it when the multiplexer is its only load."""
        found = {}
        for name, cell in self.cells.items():
            if cell["kind"] != "register" or not re.search(r"\$_S?DFFE_", name):
                continue
            qn = self.pins[name].get("QN")
            net = self.pins[name].get("D")
            mux = None
            while net in self.driver:
                candidate, _ = self.driver[net]
                if candidate == "(port)":
                    break
                master = self.cells[candidate]["master"]
                if master.startswith(("BUF", "HB", "INV")):
                    net = self.pins[candidate].get("A")
                    continue
                mux = candidate
                break
            if mux is None or qn is None:
                continue
            for pin, input_net in self.pins[mux].items():
                if self.driver.get(input_net) == (mux, pin):
                    continue
                if input_net == qn:
                    found[name] = (mux, None, input_net)
                    break
                source = self.driver.get(input_net)
                if source and source[0] != "(port)" and self.cells[source[0]]["master"].startswith(("INV", "BUF")) \
                        and self.pins[source[0]].get("A") == qn:
                    only_mux = all(load[0] == mux for load in self.loads[input_net])
                    found[name] = (mux, source[0] if only_mux else None, input_net)
                    break
        return found


def register_unit(name):
    base = name.split("$")[0]
    return base.split(".")[0] if "." in base else "(pin registers)"


def cell_role(level, name, muxes):
    cell = level.cells[name]
    if cell["kind"] == "macro":
        return "macros"
    if cell["kind"] == "register":
        return "registers"
    if name in level.clock_cells:
        return "clock gates" if cell["kind"] == "gate" else "clock tree buffers"
    if name in muxes:
        return "feedback multiplexers"
    for prefix, role in (("hold", "hold buffers"), ("rebuffer", "repair buffers"),
                         ("fanout", "repair buffers"), ("load_slew", "repair buffers"),
                         ("input", "port buffers"), ("output", "port buffers"),
                         ("port_buffer", "port buffers")):
        if name.startswith(prefix):
            return role
    if cell["master"].startswith("TIE"):
        return "tie cells"
    return "logic"


def attribute_units(level):
    """Each cell that is not a register, macro or clock cell gets the unit of the nearest register
    whose D input it reaches, or of the output ports; cells are visited level by level back from
    the registers in name order."""
    unit = {}
    frontier = []
    for name in sorted(level.cells):
        if level.cells[name]["kind"] == "register":
            net = level.pins[name].get("D")
            if net:
                frontier.append((net, register_unit(name)))
    for net, loads in sorted(level.loads.items()):
        if any(load[0] == "(port)" for load in loads):
            frontier.append((net, "(output ports)"))
        elif any(level.cells[load[0]]["kind"] == "macro" for load in loads):
            frontier.append((net, "(macro inputs)"))
    seen = set()
    while frontier:
        following = []
        for net, label in frontier:
            if net in seen:
                continue
            seen.add(net)
            driver = level.driver.get(net)
            if driver is None or driver[0] == "(port)":
                continue
            name = driver[0]
            cell = level.cells[name]
            if cell["kind"] in ("register", "macro") or name in level.clock_cells or name in unit:
                continue
            unit[name] = label
            for pin, input_net in level.pins[name].items():
                if level.driver.get(input_net) != (name, pin):
                    following.append((input_net, label))
        frontier = following
    return unit


def power_groups(level, muxes):
    """Macros, register clock pins, the rest of the registers, the clock network, other logic (and
    the feedback multiplexers within it): [internal, switching, leakage, cells]."""
    groups = collections.OrderedDict((key, [0.0, 0.0, 0.0, 0]) for key in (
        "macros", "register clock pins", "registers, rest", "clock tree buffers and clock gates",
        "other logic", "of which feedback multiplexers"))
    mux_cells = set()
    for mux, inverter, _ in muxes.values():
        mux_cells.add(mux)
        if inverter:
            mux_cells.add(inverter)

    def add(key, internal, switching, leakage, count):
        entry = groups[key]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += count

    for name, cell in level.cells.items():
        if cell["kind"] == "macro":
            add("macros", cell["internal"], cell["switching"], cell["leakage"], 1)
        elif cell["kind"] == "register":
            add("register clock pins", cell["clock_internal"], 0.0, 0.0, 1)
            add("registers, rest", cell["internal"] - cell["clock_internal"], cell["switching"],
                cell["leakage"], 1)
        elif name in level.clock_cells:
            add("clock tree buffers and clock gates", cell["internal"], cell["switching"], cell["leakage"], 1)
        else:
            add("other logic", cell["internal"], cell["switching"], cell["leakage"], 1)
            if name in mux_cells:
                add("of which feedback multiplexers", cell["internal"], cell["switching"], cell["leakage"], 1)
    for key, entry in groups.items():
        if entry[3] == 0:
            fail("%s: power group '%s' is empty" % (level.name, key))
    summed = sum(total(cell) for cell in level.cells.values())
    reported = level.groups["Total"][3]
    if abs(summed - reported) > SUM_TOLERANCE * max(reported, 1e-9) + 1e-12:
        fail("%s: cells sum to %.6f mW, the report says %.6f mW" % (level.name, summed * 1e3, reported * 1e3))
    return groups, summed


def read_counts(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty counter file %s" % path)
    window = None
    clocks = {}
    macros = {}
    banks = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "window" and len(fields) == 3:
                window = (float(fields[1]), int(fields[2]))
            elif fields[0] in ("clock", "reset") and len(fields) == 3:
                clocks[fields[0] + ":" + fields[1] if fields[0] == "reset" else fields[1]] = int(fields[2])
            elif fields[0] == "macro" and len(fields) == 4:
                macros[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "bank" and len(fields) == 4:
                banks[fields[1]][int(fields[2])] = int(fields[3])
            else:
                fail("%s:%d: unparsed line" % (path, number))
    if window is None or window[1] == 0:
        fail("%s: no window line" % path)
    return window, clocks, macros, banks


def mw(watts):
    return "%.2f" % (watts * 1e3)


def table(lines, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines.append("  ".join(str(item).ljust(width) for item, width in zip(header, widths)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--census", required=True, help="folder of both levels' census runs")
    parser.add_argument("--counts", required=True, help="counter file of the slice workload run")
    parser.add_argument("--limits", required=True, help="the slice's locked limits (macro power, cells)")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report (IR drop)")
    parser.add_argument("--run", required=True, help="name of this census run")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    if not os.path.isfile(args.limits):
        fail("missing limits file %s" % args.limits)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_adder = limits.get("power", {}).get("macro_mw")
    cell_ceiling = limits.get("cells")
    if not macro_adder or not cell_ceiling:
        fail("%s: no [power.macro_mw] table or cells ceiling" % args.limits)
    if not os.path.isfile(args.top_report):
        fail("missing top report %s" % args.top_report)
    with open(args.top_report) as handle:
        top_figures = json.load(handle).get("figures", {})
    if "ir_drop_pct" not in top_figures:
        fail("%s: no ir_drop_pct figure" % args.top_report)
    top_ir_pct = top_figures["ir_drop_pct"]

    (window_ns, cycles), clocks, macro_counts, bank_counts = read_counts(args.counts)
    slice_level = Level(args.census, SLICE)
    top_level = Level(args.census, TOP)
    lines = ["Power and area census %s" % args.run, ""]
    lines.append("Slice workload window: 0 to %.1f ns, %d clk cycles, %d of them with u_order in reset" % (
        window_ns, cycles, clocks.get("reset:u_order", -1)))
    lines.append("")

    # Both levels by power group
    slice_muxes = slice_level.feedback_muxes()
    top_muxes = top_level.feedback_muxes()
    slice_groups, slice_cells_w = power_groups(slice_level, slice_muxes)
    top_groups, top_cells_w = power_groups(top_level, top_muxes)

    adder_w = 0.0
    for name, cell in slice_level.cells.items():
        if cell["kind"] == "macro":
            if cell["master"] not in macro_adder:
                fail("%s: no specification power for %s" % (args.limits, cell["master"]))
            adder_w += macro_adder[cell["master"]] * 1e-3
    slice_total_w = slice_cells_w + adder_w
    slices = [name for name, cell in top_level.cells.items() if cell["kind"] == "macro"]
    top_own_w = top_cells_w - sum(total(top_level.cells[name]) for name in slices)
    top_total_w = top_own_w + len(slices) * slice_total_w
    placed_cells = sum(1 for cell in slice_level.cells.values() if cell["kind"] != "macro")

    for level, groups, level_total in ((slice_level, slice_groups, slice_total_w),
                                       (top_level, top_groups, top_total_w)):
        rows = []
        for key, (internal, switching, leakage, count) in groups.items():
            if level is top_level and key == "macros":
                rows.append(["slices (%d, each at the slice's total)" % count, "", "", "",
                             mw(count * slice_total_w), count])
                continue
            rows.append([key, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage), count])
        if level is slice_level:
            rows.insert(1, ["macros, the specification's power", "", "", "", mw(adder_w), ""])
        rows.append(["total", "", "", "", mw(level_total), ""])
        lines.append("%s: power by group at TT (mW)" % level.name)
        table(lines, ["group", "internal", "switching", "leakage", "total", "cells"], rows)
    lines.append("kells_slice: %d cells placed (macros apart)" % placed_cells)
    lines.append("")

    # Macros: accesses per cycle of the window, checked against the activity's duties
    activity = {}
    for row in slice_level.macro_pins:
        activity[(row["instance"], row["pin"])] = (float(row["density_per_s"]), float(row["duty"]))
    rows = []
    macro_saving = []
    gate_closed = gate_open = None
    for row in slice_level.gate:
        if row["enable"] == "0":
            gate_closed = float(row["internal_w"])
        else:
            gate_open = float(row["internal_w"])
    if gate_closed is None or gate_open is None:
        fail("kells_slice: no clock gate figures")
    gate_clock_capacitance = None
    for (instance, pin), value in slice_level.capacitance.items():
        if pin == "CLK" and slice_level.cells[instance]["kind"] == "gate":
            gate_clock_capacitance = value
            break
    for name in sorted(name for name, cell in slice_level.cells.items() if cell["kind"] == "macro"):
        short = name.replace(".u_macro", "")
        if short not in macro_counts:
            fail("no counts for macro %s" % short)
        selected, written = macro_counts[short]
        unit = short.split(".")[0]
        if unit not in clocks:
            fail("no clock edge count for %s" % unit)
        edges = clocks[unit]
        duty = activity.get((name, "ce_in"), (0.0, None))[1]
        if duty is None or abs(duty - selected / cycles) > RATE_TOLERANCE:
            fail("%s: ce in %.4f of the cycles counted, %s in the activity" % (short, selected / cycles, duty))
        clock_density = activity[(name, "clk")][0] * 1e-9 / 2
        if abs(clock_density - edges / cycles) > RATE_TOLERANCE:
            fail("%s: %.4f clock edges per cycle counted, %.4f in the activity" % (short, edges / cycles, clock_density))
        cell = slice_level.cells[name]
        # Clock cells that serve this macro alone are gated with it
        own_clock = []
        net = slice_level.sink_net.get(name)
        while net in slice_level.driver:
            driver = slice_level.driver[net][0]
            if driver == "(port)" or driver not in slice_level.clock_cells:
                break
            loads = [load for load in slice_level.loads[net] if load[0] != "(port)"]
            if len(loads) != 1:
                break
            own_clock.append(driver)
            net = slice_level.pins[driver].get("A")
        rate = selected / edges
        pin_saved = cell["clock_internal"] * (1 - rate)
        chain_saved = sum(dynamic(slice_level.cells[buffer]) for buffer in own_clock) * (1 - rate)
        gate_cost = gate_closed * edges / cycles + (gate_open - gate_closed) * selected / cycles
        macro_saving.append(pin_saved + chain_saved - gate_cost)
        rows.append([short, cell["master"], edges, selected, written, selected - written,
                     "%.3f" % (selected / cycles), "%.3f" % (written / cycles), "%.3f" % ((selected - written) / cycles),
                     mw(cell["clock_internal"]), mw(total(cell)), len(own_clock), mw(pin_saved + chain_saved - gate_cost)])
    lines.append("kells_slice macros: accesses in the window (rates per clk cycle), clock pin power (mW)")
    table(lines, ["macro", "master", "clock edges", "ce", "writes", "reads", "ce rate", "write rate",
                  "read rate", "clock pin", "total", "own clock buffers", "gate saves"], rows)

    # Register banks
    flops_by_bank = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, cell in slice_level.cells.items():
        if cell["kind"] != "register":
            continue
        base = name.split("$")[0]
        for bank, _, pattern, _, _ in BANKS:
            if pattern is None:
                continue
            match = re.match(pattern, base)
            if match:
                word = int(match.group(1)) if match.group(1) else 0
                flops_by_bank[bank][word].append(name)
                break
    rows = []
    saving_rows = []
    gated_saving = 0.0
    gated_removed = 0
    gated_added = 0
    for bank, arrays, pattern, unit, condition in BANKS:
        words = flops_by_bank.get(bank, {})
        counts = bank_counts.get(bank)
        if counts is None:
            fail("no counts for bank %s" % bank)
        flops = sum(len(members) for members in words.values())
        if pattern is None:
            if flops:
                fail("%s: %d flops, expected none (assertion state)" % (bank, flops))
        elif flops == 0:
            fail("bank %s has no flops in the netlist" % bank)
        edges = clocks[unit]
        writes = sum(counts.values())
        word_rates = [count / cycles for count in counts.values()]
        width = max((len(members) for members in words.values()), default=0)
        muxes = [slice_muxes[flop] for members in words.values() for flop in members if flop in slice_muxes]
        inverters = [inverter for _, inverter, _ in muxes if inverter]
        clock_pin = sum(slice_level.cells[flop]["clock_internal"] for members in words.values() for flop in members)
        rows.append([bank, arrays, "%d x %d" % (len(counts), width), flops, len(muxes), len(inverters),
                     condition, "%.4f" % (sum(word_rates) / len(word_rates)), "%.4f" % max(word_rates),
                     "%.3f" % (writes / cycles), mw(clock_pin)])
        if not muxes:
            continue

        # A gate per word in place of the word's multiplexers
        pin_saved = mux_saved = tree_saved = gate_cost = data_cost = 0.0
        removed = 0
        for word, members in words.items():
            rate = min(counts.get(word, 0) / edges, 1.0)
            for flop in members:
                if flop not in slice_muxes:
                    continue
                mux, inverter, feedback = slice_muxes[flop]
                if bank not in SEVERAL_SOURCES:
                    mux_saved += total(slice_level.cells[mux])
                    removed += 1
                if inverter:
                    mux_saved += total(slice_level.cells[inverter])
                    removed += 1
                # D then follows the data between writes
                extra = slice_level.data_density(flop, mux, feedback) - slice_level.density.get((flop, "D"), 0.0)
                data_cost += slice_level.cells[flop]["data_internal"] * max(extra, 0.0)
            pin_saved += sum(slice_level.cells[flop]["clock_internal"] for flop in members) * (1 - rate)
            share = sum(slice_level.sink_share(flop) for flop in members)
            flop_capacitance = sum(slice_level.capacitance.get((flop, "CLK"), 0.0) for flop in members)
            tree_saved += share * (1 - rate) - share * gate_clock_capacitance / flop_capacitance
            gate_cost += gate_closed * edges / cycles + (gate_open - gate_closed) * counts.get(word, 0) / cycles
        saving = pin_saved + mux_saved + tree_saved - gate_cost - data_cost
        saving_rows.append([bank, len(words), removed, mw(pin_saved), mw(mux_saved), mw(tree_saved),
                            mw(gate_cost), mw(data_cost), mw(saving), "yes" if saving > 0 else "no"])
        if saving > 0:
            gated_saving += saving
            gated_removed += removed
            gated_added += len(words)
    lines.append("kells_slice register banks: writes per clk cycle of the window")
    table(lines, ["bank", "RTL arrays", "words x bits", "flops", "multiplexers", "own inverters",
                  "written on", "per word, mean", "per word, most", "bank", "clock pin mW"], rows)
    lines.append("kells_slice bank gates, one per word (mW; a bank is gated only where it saves)")
    table(lines, ["bank", "gates", "cells removed", "clock pins", "multiplexers", "clock tree", "gates cost",
                  "data at D", "saves", "gated"], saving_rows)

    # Both changes
    macro_total = sum(macro_saving)
    slice_after = slice_total_w - macro_total - gated_saving
    cells_after = placed_cells + len(macro_saving) - gated_removed + gated_added
    top_after = top_own_w + len(slices) * slice_after
    lines.append("Expected with both changes")
    table(lines, ["figure", "now", "macro gates", "bank gates", "after"], [
        ["slice power (mW)", mw(slice_total_w), "-" + mw(macro_total), "-" + mw(gated_saving), mw(slice_after)],
        ["slice cells placed", placed_cells, "+%d" % len(macro_saving), "-%d +%d" % (gated_removed, gated_added),
         cells_after],
        ["top power (mW)", mw(top_total_w), "-" + mw(len(slices) * macro_total),
         "-" + mw(len(slices) * gated_saving), mw(top_after)],
        ["top IR drop (%)", "%.3f" % top_ir_pct, "", "", "%.3f" % (top_ir_pct * top_after / top_total_w)],
    ])
    lines.append("Slice ceiling %d cells; macro gates %d; bank gates %d; clock gate CLK %.2f fF; "
                 "gate closed %.3f uW, open %.3f uW at 1 GHz" % (
                     cell_ceiling, len(macro_saving), gated_added, gate_clock_capacitance * 1e3,
                     gate_closed * 1e6, gate_open * 1e6))
    lines.append("")

    # Each level's own cells by role and unit
    for level, muxes in ((slice_level, slice_muxes), (top_level, top_muxes)):
        units = attribute_units(level)
        mux_cells = {mux for mux, _, _ in muxes.values()}
        roles = collections.OrderedDict()
        for name, cell in level.cells.items():
            if cell["kind"] == "macro":
                continue
            role = cell_role(level, name, mux_cells)
            if role in ("registers", "logic", "feedback multiplexers"):
                unit = register_unit(name) if role == "registers" else units.get(name, "(unattributed)")
                unit = re.sub(r"u_parser\d", "u_parser0..3", unit)
                role = "%s, %s" % (role, unit)
            entry = roles.setdefault(role, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += dynamic(cell)
            entry[2] += cell["leakage"]
        rows = [[role, count, mw(dynamic_w), mw(leakage_w)] for role, (count, dynamic_w, leakage_w)
                in sorted(roles.items(), key=lambda item: -item[1][0])]
        rows.append(["total", sum(entry[0] for entry in roles.values()),
                     mw(sum(entry[1] for entry in roles.values())), mw(sum(entry[2] for entry in roles.values()))])
        lines.append("%s own cells by role and unit (power in mW)" % level.name)
        table(lines, ["group", "cells", "dynamic", "leakage"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except CensusFailed as error:
        sys.stderr.write("power_census: %s\n" % error)
        sys.exit(1)
