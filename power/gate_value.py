#!/usr/bin/env python3
"""Workload and slot-period value of every unit clock gate: keep, drop or split."""
import argparse
import collections
import pathlib
import re
import statistics
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_check  # noqa: E402
import power_breakdown  # noqa: E402

WRAPPER_TOP = "chest_gate_value_tb"
SLOT_US = 47.17
SLOT_PERIOD_US = 125.0
GATE_SIGNALS = ("clk", "reset_active", "enable_or_reset", "clk_gated")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[(\d+)\]$")

# A drop or a move must take at least this much off the average, in mW. The
# figures share a branch tree out by clock-pin load and draw narrowed enables
# from one run, so smaller gains are within what the estimate can tell.
VERDICT_MARGIN_MW = 0.05

# An enable narrowed to a register's changes stays open across gaps of up to
# this many edges, since a real one follows bursts of work, not single loads.
GAP_EDGES = 64


class GateValueError(Exception):
    pass


def fail(message):
    raise GateValueError(message)


# gate lists

def read_gates(paths):
    """Gate instances below chest with their scope, in list order, each once."""
    gates = {}
    for path in paths:
        try:
            for gate, scope in gate_check.read_gate_list(path):
                gates.setdefault(gate, scope)
        except gate_check.CheckError as error:
            fail(str(error))
    return gates


# bench wrapper

def write_wrapper(gates, traced_scopes, output):
    dumps = [f"    $dumpvars(0, bench.dut.{gate}.{signal});" for gate in gates for signal in GATE_SIGNALS]
    dumps += [f"    $dumpvars(0, bench.dut.{scope});" for scope in traced_scopes]
    body = "\n".join(dumps)
    text = f"""// Bench that traces the unit clock gates and the registers behind them
`timescale 1ns/1ps

module {WRAPPER_TOP} #(
  parameter int LANES = chest_pkg::DEFAULT_LANES
);

  chest_tb #(
    .LANES(LANES)
  ) bench ();

  string trace;

  initial begin
    if (!$value$plusargs("gate_trace=%s", trace)) begin
      $fatal(1, "gate value: no +gate_trace=FILE given");
    end
    $dumpfile(trace);
    $dumpvars(0, bench.dut.clk);
{body}
  end

endmodule
"""
    output = pathlib.Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


# trace

def variable_ranges(path):
    """Bit range of every traced variable, by full name, from the VCD header."""
    ranges = {}
    scopes = []
    with open(path) as handle:
        words = []
        for line in handle:
            words += line.split()
            if "$end" not in words:
                continue
            keyword, body = words[0], words[1:words.index("$end")]
            words = []
            if keyword == "$scope":
                scopes.append(body[-1])
            elif keyword == "$upscope":
                scopes.pop()
            elif keyword == "$var":
                found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", body[4]) if len(body) > 4 else None
                width = int(body[1])
                if found:
                    high = int(found.group(1))
                    low = int(found.group(2)) if found.group(2) is not None else high
                else:
                    high, low = width - 1, 0
                ranges[".".join(scopes + [body[3]])] = (high, low)
            elif keyword == "$enddefinitions":
                break
    return ranges


def bit_position(value_range, index):
    """Position of a bit in a VCD value, most significant first, or None."""
    high, low = value_range
    if low <= index <= high:
        return high - index
    if high <= index <= low:
        return index - high
    return None


class Activity:
    """What the workload trace shows of every gate and of the registers behind them."""

    def __init__(self, path, gates, tracked):
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
        try:
            trace = gate_check.Trace(path)
        except gate_check.CheckError as error:
            fail(str(error))
        prefix = f"{WRAPPER_TOP}.bench.dut."
        codes = {}
        for code, names in trace.names.items():
            for name in names:
                if name.startswith(prefix):
                    codes[name[len(prefix):]] = code
        if "clk" not in codes:
            fail(f"{path}: bench.dut.clk was not traced")
        signals = {}
        for gate in gates:
            for signal in GATE_SIGNALS:
                if f"{gate}.{signal}" not in codes:
                    fail(f"{path}: {gate}.{signal} was not traced")
                signals[gate, signal] = codes[f"{gate}.{signal}"]

        # register bits by their trace variable
        ranges = variable_ranges(path)
        self.found = set()
        watched = collections.defaultdict(list)
        for register, group in tracked.items():
            name = REGISTER_SUFFIX.sub("", register)
            place = None
            if name in codes and ranges.get(prefix + name, (0, 0))[0] == ranges.get(prefix + name, (0, 0))[1]:
                place = (codes[name], 0)
            else:
                index = INDEX.search(name)
                base = name[:index.start()] if index else None
                if base in codes:
                    position = bit_position(ranges[prefix + base], int(index.group(1)))
                    if position is not None:
                        place = (codes[base], position)
            if place:
                watched[place[0]].append((place[1], group))
                self.found.add(register)

        # every rising edge of clk
        clock = codes["clk"]
        values = {}
        self.edges = 0
        self.gated_edges = collections.Counter()
        self.enabled_edges = collections.Counter()
        self.open = {gate: [] for gate in gates}
        self.reset = {gate: [] for gate in gates}
        self.changes = collections.defaultdict(list)
        self.end_ns = 0.0
        try:
            for time, changes in trace.steps():
                rising = values.get(clock) == "0" and any(code == clock and value == "1" for code, value in changes)
                if rising:
                    edge = self.edges
                    self.edges += 1
                    for gate in gates:
                        if values.get(signals[gate, "enable_or_reset"]) == "1":
                            self.enabled_edges[gate] += 1
                        if values.get(signals[gate, "reset_active"]) == "1":
                            self.reset[gate].append(edge)
                    new = dict(changes)
                    for gate in gates:
                        code = signals[gate, "clk_gated"]
                        if values.get(code) == "0" and new.get(code) == "1":
                            self.gated_edges[gate] += 1
                            self.open[gate].append(edge)
                    for code, value in changes:
                        old = values.get(code)
                        if old is None or code not in watched:
                            continue
                        for position, group in watched[code]:
                            if old[position] != value[position]:
                                marks = self.changes[group]
                                if not marks or marks[-1] != edge:
                                    marks.append(edge)
                for code, value in changes:
                    values[code] = value
                self.end_ns = time * trace.timescale_ns
        except gate_check.CheckError as error:
            fail(str(error))
        if self.edges == 0:
            fail(f"{path}: no rising edge of bench.dut.clk, the simulation is empty")
        for gate in gates:
            if self.gated_edges[gate] == 0:
                fail(f"{path}: {gate} never passes the clock, so its branch cannot be scaled to every edge")
            if self.enabled_edges[gate] != self.gated_edges[gate]:
                fail(f"{path}: {gate} had its enable high before {self.enabled_edges[gate]} edges, "
                     f"but passed {self.gated_edges[gate]}")

    def share(self, gate):
        return self.gated_edges[gate] / self.edges


# clock network

def clock_pin_capacitance(paths, wanted):
    """Capacitance of the clock pin of each wanted cell, as {cell: pF}."""
    found = {}
    cell = pin = None
    for path in paths:
        for line in power_breakdown.liberty_lines(path):
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1) if match.group(1) in wanted else None
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and pin == wanted[cell] and cell not in found:
                found[cell] = float(match.group(1))
    return found


def every_edge_references(design, clock_table, liberty):
    """Clock-pin power of a register or gate master at every clk edge, in W.

    The idle window's clock-only table gives it for cells that sit on the
    clk trunk. A master with no such cell takes the figure of its family
    (SDFH, ICG) scaled by the clock pin's capacitance.
    """
    samples = collections.defaultdict(list)
    for name, role in design.clock_role.items():
        if role in ("register", "gate") and design.gate_of[name] is None and design.clock_of[name] == "clk":
            samples[design.instances[name][0]].append(clock_table[name][1][0])
    references = {master: statistics.median(values) for master, values in samples.items()}

    missing = {}
    for name, role in design.clock_role.items():
        master = design.instances[name][0]
        if role in ("register", "gate") and master not in references:
            facts = design.cells[master]
            missing[master] = facts["gate_clock"] if role == "gate" else sorted(facts["clock_pins"])[0]
    if not missing:
        return references
    known = {master: design.cells[master]["gate_clock"] or sorted(design.cells[master]["clock_pins"])[0]
             for master in references}
    capacitance = clock_pin_capacitance(liberty, {**missing, **known})
    for master in missing:
        family = re.match(r"[A-Z]+", master).group(0)
        corner = master.rsplit("_", 1)[-1]
        candidates = sorted((other for other in references if other.startswith(family) and other in capacitance),
                            key=lambda other: (other.rsplit("_", 1)[-1] != corner, other))
        if master not in capacitance or not candidates:
            fail(f"no every-edge clock-pin figure for {master}: no cell of its family on the trunk in the idle window")
        source = candidates[0]
        references[master] = references[source] * capacitance[master] / capacitance[source]
    return references


def register_group(name):
    """The RTL register a netlist register was made from, without its bit indices."""
    stem = REGISTER_SUFFIX.sub("", name)
    while INDEX.search(stem):
        stem = stem[:INDEX.search(stem).start()]
    return stem


class Branch:
    """Cells clocked through one unit gate, down to the next gates."""

    def __init__(self, gate, design):
        self.gate = gate
        self.cell = gate + ".u_icg"
        if design.clock_role.get(self.cell) != "gate":
            fail(f"{self.cell} is not a clock gate on the traced clock network of the netlist")
        below = collections.defaultdict(list)
        for name, owner in design.gate_of.items():
            if owner:
                below[owner].append(name)
        direct = below[self.cell]
        self.buffers = [name for name in direct if design.clock_role[name] == "buffer"]
        self.gates = [name for name in direct if design.clock_role[name] == "gate"]
        self.registers = [name for name in direct if design.clock_role[name] == "register"]
        self.macros = [name for name in direct if design.clock_role[name] == "macro"]

        # registers further down, by the gate below that they hang on
        self.under = {}
        for gate in self.gates:
            pending = [gate]
            found = []
            while pending:
                for name in below[pending.pop()]:
                    if design.clock_role[name] == "gate":
                        pending.append(name)
                    elif design.clock_role[name] == "register":
                        found.append(name)
            self.under[gate] = found
        self.register_count = len(self.registers) + sum(len(found) for found in self.under.values())
        if self.register_count == 0:
            fail(f"{gate}: no registers found behind the gate in the netlist")

    def groups(self):
        """RTL register of every clock pin on the branch: the register's own, or for a
        gate below, the one most of its registers belong to."""
        owner = {name: register_group(name) for name in self.registers}
        for gate, found in self.under.items():
            if found:
                owner[gate] = collections.Counter(register_group(name) for name in found).most_common(1)[0][0]
            else:
                owner[gate] = gate.rsplit(".u_icg", 1)[0]
        return owner

    def traced_names(self, owner):
        """Trace name of every clock pin's activity, with its RTL register: a
        register's own bits, and the output clock of a gate below that the RTL
        instantiates."""
        names = {name: owner[name] for name in self.registers}
        for gate, found in self.under.items():
            for name in found:
                names[name] = owner[gate]
            if gate.endswith(".u_icg"):
                names[gate[:-len(".u_icg")] + ".clk_gated"] = owner[gate]
            elif not found:
                names[gate] = owner[gate]
        return names


# power

def milliwatts(watts):
    return watts * 1e3


def average_change(workload_mw, idle_mw):
    """Change of the average over the slot period, one copy, in mW."""
    return (workload_mw * SLOT_US + idle_mw * (SLOT_PERIOD_US - SLOT_US)) / SLOT_PERIOD_US


class Value:
    """Workload, idle and the changes of a drop for one gate, in mW."""

    def __init__(self, branch, share, workload, idle, references):
        def power(table, name, columns):
            return sum(table[name][1][column] for column in columns)

        self.share = share
        gate = branch.cell
        self.gate_own = milliwatts(power(workload, gate, (0, 2)))
        self.gate_output = milliwatts(power(workload, gate, (1,)))
        self.buffers = milliwatts(sum(power(workload, name, (0, 1)) for name in branch.buffers))

        # A clock pin below draws the every-edge figure of its master on each
        # open edge, and never more than the internal power of the cell.
        self.every_edge = {}
        self.pins = 0.0
        for name in branch.registers + branch.gates + branch.macros:
            master = workload[name][0]
            if master not in references:
                fail(f"{name}: no every-edge clock-pin figure for {master}")
            internal = workload[name][1][0]
            pin = min(internal, share * references[master])
            self.pins += milliwatts(pin)
            self.every_edge[name] = milliwatts(references[master])
        self.workload = self.gate_own + self.gate_output + self.buffers + self.pins

        # idle with the gate shut
        members = [gate] + branch.buffers + branch.gates + branch.registers + branch.macros
        self.gate_idle = milliwatts(power(idle, gate, (0, 1, 2)))
        self.idle = milliwatts(sum(power(idle, name, (0, 1)) for name in members) + idle[gate][1][2])

        # every edge on the trunk, the gate cell gone
        self.tree = (self.gate_output + self.buffers) / share
        self.ungated = self.tree + self.pins / share
        self.drop_workload = self.ungated - self.workload
        self.drop_idle = self.ungated - self.idle
        self.drop_average = average_change(self.drop_workload, self.drop_idle)


# split

def filled(indices, edges):
    """Edges marked at the given indices, with gaps of up to GAP_EDGES between marks
    filled, as an enable of whole bursts would be."""
    flags = numpy.zeros(edges + 1, dtype=numpy.int64)
    indices = numpy.asarray(indices, dtype=numpy.int64)
    if len(indices):
        flags[indices] += 1
        flags[indices + 1] -= 1
        short = numpy.diff(indices) <= GAP_EDGES
        flags[indices[:-1][short]] += 1
        flags[indices[1:][short]] -= 1
    return numpy.cumsum(flags)[:edges] > 0


def marked(indices, edges):
    flags = numpy.zeros(edges, dtype=bool)
    flags[numpy.asarray(indices, dtype=numpy.int64)] = True
    return flags


class Split:
    """A gate split by RTL register. Those that change through most of the run
    go to the trunk, to a gate of their own or to another unit gate that is open
    on every edge on which they change, and the rest stay behind the gate with
    its enable narrowed to their own bursts of change."""

    def __init__(self, branch, value, activity, gates):
        owner = branch.groups()
        names = branch.traced_names(owner)
        self.traced = sum(name in activity.found for name in names)
        self.best = None
        self.reason = ""
        if self.traced == 0:
            self.reason = "its registers are not in the trace"
            return
        missing = sorted(name for name in names if name not in activity.found)
        if missing:
            fail(f"{branch.gate}: {len(missing)} registers behind the gate are not in the trace, "
                 f"{missing[0]} among them")
        edges = activity.edges

        # every-edge clock load of each RTL register, with the tree shared by load
        load = collections.Counter()
        for name, group in owner.items():
            load[group] += value.every_edge[name]
        total = sum(load.values())
        scale = 1.0 + value.tree / total
        self.need = {group: filled(activity.changes.get(group, []), edges) for group in load}
        busy = sorted(group for group in load if self.need[group].sum() >= 0.5 * edges)
        kept = sorted(group for group in load if group not in busy)
        self.busy = busy
        self.kept = kept
        if not busy or not kept:
            self.reason = "no register changes through most of the run" if not busy else \
                "every register changes through most of the run"
            return

        moved_load = sum(load[group] for group in busy) * scale
        kept_load = sum(load[group] for group in kept) * scale
        kept_open = marked(activity.reset[branch.gate], edges)
        for group in kept:
            kept_open |= self.need[group]
        kept_share = kept_open.sum() / edges
        changed = numpy.zeros(edges, dtype=bool)
        for group in busy:
            changed |= marked(activity.changes.get(group, []), edges)

        # the trunk, a gate of their own, or the narrowest other gate open on every edge they change
        moved_open = marked(activity.reset[branch.gate], edges)
        for group in busy:
            moved_open |= self.need[group]
        choices = [("the trunk", 1.0, moved_load, 0.0),
                   ("a gate of their own", moved_open.sum() / edges, value.gate_idle, value.gate_own)]
        for gate in gates:
            flags = marked(activity.open[gate], edges)
            if gate != branch.gate and not (changed & ~flags).any():
                choices.append((gate, flags.sum() / edges, 0.0, 0.0))
        for destination, share, idle, extra in choices:
            workload = moved_load * (share - value.share) + kept_load * (kept_share - value.share) + extra
            change = {"destination": destination, "share": share, "kept_share": kept_share,
                      "workload": workload, "idle": idle, "average": average_change(workload, idle)}
            if self.best is None or change["average"] < self.best["average"]:
                self.best = change


# report

def verdict(value, split):
    choices = [("keep", 0.0)]
    if value.drop_average < -VERDICT_MARGIN_MW:
        choices.append(("drop", value.drop_average))
    if split.best and split.best["average"] < min(0.0, value.drop_average) - VERDICT_MARGIN_MW:
        choices.append(("move", split.best["average"]))
    return min(choices, key=lambda choice: choice[1])[0]


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                     for index, cell in enumerate(header))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                        for index, cell in enumerate(row)))


def short(name, scope):
    return name[len(scope) + 1:] if name.startswith(scope + ".") else name


def report(arguments):
    gates = read_gates(arguments.gates)
    cells = power_breakdown.read_liberty(arguments.liberty)
    instances, ports = power_breakdown.read_netlist(arguments.netlist)
    design = power_breakdown.Design(instances, ports, cells)
    design.trace_clocks()
    branches = {gate: Branch(gate, design) for gate in gates}

    workload = power_breakdown.read_table(arguments.workload)
    idle = power_breakdown.read_table(arguments.idle)
    clock_table = power_breakdown.read_table(arguments.idle_clock)
    for path, table in ((arguments.workload, workload), (arguments.idle, idle), (arguments.idle_clock, clock_table)):
        missing = [name for name in instances if name not in table]
        if missing:
            fail(f"{path}: {len(missing)} instances of the netlist are missing, {missing[0]} among them")
        wrong = [name for name in instances if table[name][0] != instances[name][0]]
        if wrong:
            fail(f"{path}: {wrong[0]} is a {table[wrong[0]][0]}, the netlist has a {instances[wrong[0]][0]}")
    references = every_edge_references(design, clock_table, arguments.liberty)

    tracked = {}
    for branch in branches.values():
        tracked.update(branch.traced_names(branch.groups()))
    activity = Activity(arguments.trace, list(gates), tracked)

    values = {}
    splits = {}
    for gate, branch in branches.items():
        values[gate] = Value(branch, activity.share(gate), workload, idle, references)
        splits[gate] = Split(branch, values[gate], activity, list(gates))

    # gate by gate
    print(f"gate value: {len(gates)} unit gates, workload trace of {activity.edges} clk edges "
          f"({activity.end_ns / 1e3:.2f} us), sign-off table {arguments.workload}")
    print(f"average over the slot period: one slot of {SLOT_US} us every {SLOT_PERIOD_US:g} us, idle in between")
    print()
    order = sorted(gates, key=lambda gate: values[gate].drop_workload)
    rows = []
    for gate in order:
        value = values[gate]
        split = splits[gate]
        branch = branches[gate]
        move = split.best
        rows.append([
            gate, f"{len(branch.registers)}+{branch.register_count - len(branch.registers)}",
            f"{100 * value.share:.1f}", f"{value.workload:.4f}", f"{value.idle:.4f}", f"{value.ungated:.4f}",
            f"{value.drop_workload:+.4f}", f"{value.drop_average:+.4f}",
            f"{-value.drop_workload:+.4f}", f"{-value.drop_average:+.4f}",
            f"{move['workload']:+.4f}" if move else "-", f"{move['average']:+.4f}" if move else "-",
            verdict(value, split)])
    print_table(["gate", "registers", "open %", "workload", "idle", "idle ungated", "drop: workload", "average",
                 "keep: workload", "average", "move: workload", "average", "verdict"], rows)
    print()
    print("registers: on the gate's own branch + behind the gates below it")
    print("workload: gate cell, branch buffers and the clock pins on the branch, sign-off's table, mW")
    print("idle: the same cells in the idle window, gate shut; idle ungated: the workload's branch scaled "
          "to every edge (divided by the open share), gate cell left out")
    print("drop: change if the gate is removed; keep: change of keeping it against the registers on the trunk; "
          "move: change of the split below")
    print(f"split: % of the run's edges on which a register changes, gaps of up to {GAP_EDGES} edges filled")
    used = collections.Counter(instances[name][0] for branch in branches.values()
                               for name in branch.registers + branch.gates)
    print("clock pin at every edge, from the idle window's clock-only table: " + ", ".join(
        f"{master} {references[master] * 1e6:.3f} uW" for master in sorted(used)))

    # splits
    print()
    for gate in order:
        split = splits[gate]
        scope = gates[gate]
        if split.best is None:
            print(f"{gate}: no split, {split.reason}")
            continue
        best = split.best
        edges = activity.edges

        def listed(groups):
            return ", ".join(f"{short(group, scope)} {100 * split.need[group].sum() / edges:.1f}%"
                             for group in groups)

        destination = f"{best['destination']} (open {100 * best['share']:.1f}%)"
        print(f"{gate}: split, to {destination}: {listed(split.busy)}")
        print(f"    behind the gate, open {100 * best['kept_share']:.1f}% against {100 * values[gate].share:.1f}%: "
              f"{listed(split.kept)}")
        print(f"    workload {best['workload']:+.4f} mW, idle {best['idle']:+.4f} mW, average {best['average']:+.4f} mW")

    # totals
    print()
    for choice in ("keep", "drop", "move"):
        chosen = [gate for gate in gates if verdict(values[gate], splits[gate]) == choice]
        if choice == "drop":
            workload_mw = sum(values[gate].drop_workload for gate in chosen)
            average_mw = sum(values[gate].drop_average for gate in chosen)
        elif choice == "move":
            workload_mw = sum(splits[gate].best["workload"] for gate in chosen)
            average_mw = sum(splits[gate].best["average"] for gate in chosen)
        else:
            workload_mw = average_mw = 0.0
        print(f"gate value: {choice} {len(chosen)}: workload {workload_mw:+.4f} mW, average {average_mw:+.4f} mW")
    print("gate value: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the bench wrapper that traces the gates")
    wrapper.add_argument("output")
    wrapper.add_argument("--gates", nargs="+", required=True, help="gate lists")
    wrapper.add_argument("--scopes", nargs="*", default=[], help="gate lists whose scopes are traced whole")
    table = commands.add_parser("report", help="value of every gate")
    table.add_argument("--gates", nargs="+", required=True, help="gate lists")
    table.add_argument("--trace", required=True, help="VCD of the workload run through the wrapper")
    table.add_argument("--workload", required=True, help="sign-off's per-instance table of the workload")
    table.add_argument("--idle", required=True, help="per-instance table of the idle window")
    table.add_argument("--idle-clock", required=True, help="the idle window's table with only the clock toggling")
    table.add_argument("--netlist", required=True, help="routed netlist of the tables")
    table.add_argument("--liberty", action="append", default=[], help="Liberty file, once per file")
    arguments = parser.parse_args()

    try:
        if arguments.command == "wrapper":
            gates = read_gates(arguments.gates)
            scopes = sorted(set(read_gates(arguments.scopes).values())) if arguments.scopes else []
            write_wrapper(gates, scopes, arguments.output)
            print(f"gate value: {len(gates)} gates and {len(scopes)} scopes traced by {arguments.output}")
            return 0
        if not arguments.liberty:
            fail("no Liberty files given")
        return report(arguments)
    except OSError as error:
        print(f"gate value: FAIL {error.filename}: {error.strerror}")
        return 1
    except (GateValueError, power_breakdown.BreakdownError) as error:
        print(f"gate value: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
