#!/usr/bin/env python3
"""Maps release 1.3's logic onto release 1.2's spare cells and checks it against the new synthesis."""

import argparse
import collections
import gzip
import random
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
from netlist import Netlist, is_register  # noqa: E402

VECTORS = 1 << 16
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# cell functions
def read_functions(folder):
    """Output function of every combinational cell, by cell name without its Vt suffix."""
    functions = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_RVT_TT_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return compile(re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression).strip(), function, "eval")


class Evaluator:
    """Values of nets as bit vectors, from values given to register outputs, ports and macro outputs."""

    def __init__(self, netlist, functions, leaves, mask):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.mask = mask
        self.values = {}
        self.compiled = {}
        self.open = []

    def leaf_key(self, cell, pin):
        return (cell, pin)

    def net(self, name):
        if name in self.values:
            return self.values[name]
        if name in self.open:
            raise SystemExit(f"map_patch: a loop through net {name}: {' '.join(self.open[-12:])}")
        self.open.append(name)
        value = self.evaluate(name)
        self.open.pop()
        self.values[name] = value
        return value

    def evaluate(self, name):
        driver = self.netlist.drivers.get(name)
        if driver is None:
            value = self.leaves(("port", name))
        else:
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            base = base_name(master)
            if base.startswith("TIELO"):
                value = 0
            elif base.startswith("TIEHI"):
                value = self.mask
            elif is_register(master) or base.startswith(("ICG", "fakeram")) or (base, pin) not in self.functions:
                value = self.leaves((cell, pin))
            else:
                key = (base, pin)
                if key not in self.compiled:
                    self.compiled[key] = python_expression(self.functions[key])
                inputs = {input_pin: self.net(net) for input_pin, net in pins.items()
                          if input_pin not in OUTPUTS and (base, input_pin) not in self.functions}
                value = eval(self.compiled[key], {}, {"v": inputs}) & self.mask
        return value


# spares
def spare_kinds(plan):
    """Spare kinds and their masters from the placement script's group table."""
    text = Path(plan).read_text()
    table = re.search(r"set spare_group \{(.*?)\}", text, re.S).group(1)
    kinds = {}
    for line in table.splitlines():
        words = line.split()
        if len(words) == 3:
            kinds[words[0]] = words[1]
    return kinds


def placements(def_path):
    text = Path(def_path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# mapping file
def read_mapping(path):
    gates, connects, registers = [], [], {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "connect" and len(words) == 3:
            cell, pin = words[1].rsplit("/", 1)
            connects.append((cell, pin, words[2]))
        elif words[0] == "register" and len(words) == 3:
            registers[words[2]] = words[1]
        elif len(words) >= 3 and all("=" in word for word in words[2:]):
            gates.append((words[0], words[1], dict(word.split("=", 1) for word in words[2:])))
        else:
            raise SystemExit(f"{path}:{number}: line not read: {line}")
    return gates, connects, registers


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--start", required=True, help="start netlist")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--plan", required=True, help="spare placement script with the group table")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    new = Netlist(args.new)
    start = Netlist(args.start)
    places = placements(args.start_def)
    kinds = spare_kinds(args.plan)
    functions = read_functions(args.liberty)
    gates, connects, registers = read_mapping(args.mapping)
    report = []
    failed = []

    # start references
    def start_net(reference):
        cell, pin = reference[1:].rsplit("/", 1)
        if cell not in start.cells or pin not in start.cells[cell][1]:
            failed.append(f"{reference} is not a pin of the start netlist")
            return None
        return start.cells[cell][1][pin]

    new_nets = {name for name, _, _ in gates}
    for name, kind, pins in gates:
        if kind not in kinds:
            failed.append(f"{name}: no spare kind {kind}")
        for pin, signal in pins.items():
            if not signal.startswith("@") and signal not in new_nets:
                failed.append(f"{name}: input {pin} names {signal}, neither a start pin nor a new net")

    # spare choice
    # All gates come from the complete group nearest to the start cells they
    # join; a kind that the group lacks is taken from the next nearest group.
    spares = collections.defaultdict(list)
    for cell, (master, pins) in start.cells.items():
        match = re.match(r"spare_g(\d+)_(\w+?)_(\d+)$", cell)
        if match and set(pins.values()) == {f"spare_g{match.group(1)}_low"}:
            spares[match.group(2)].append(cell)
    joined = [cell for _, _, pins in gates for signal in pins.values() if signal.startswith("@")
              for cell in [signal[1:].rsplit("/", 1)[0]]] + [cell for cell, _, _ in connects]
    centre_x = sum(places[cell][0] for cell in joined) / len(joined)
    centre_y = sum(places[cell][1] for cell in joined) / len(joined)

    def distance(cell):
        x, y = places[cell]
        return abs(x - centre_x) + abs(y - centre_y)

    # The group nearest to the start cells that the patch joins, which holds
    # every kind the patch needs, gives all its gates.
    needed = collections.Counter(kind for _, kind, _ in gates)
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for kind, cells in spares.items():
        for cell in cells:
            groups[int(re.match(r"spare_g(\d+)_", cell).group(1))][kind].append(cell)
    complete = [group for group, held in groups.items() if all(len(held[kind]) >= count for kind, count in needed.items())]
    if not complete:
        failed.append("no spare group holds every kind of the patch")
        complete = [None]

    def group_distance(group):
        cells = [cell for held in groups[group].values() for cell in held]
        return sum(distance(cell) for cell in cells) / len(cells)

    group = min(complete, key=group_distance) if complete[0] is not None else None
    chosen = {}
    for name, kind, _ in gates:
        if group is None:
            break
        chosen[name] = sorted(groups[group][kind]).pop(0)
        groups[group][kind].remove(chosen[name])
    report.append(f"spare group {group}")
    report.append(f"patch centre ({centre_x:.1f}, {centre_y:.1f}) um")
    for name, kind, pins in gates:
        if name in chosen:
            x, y = places[chosen[name]]
            report.append(f"{name:16s} {kind:6s} {chosen[name]:22s} ({x:.1f}, {y:.1f}) um "
                          + " ".join(f"{pin}={signal}" for pin, signal in pins.items()))
    if failed:
        print("\n".join(f"map_patch: {line}" for line in failed))
        raise SystemExit("map_patch: FAIL")

    # patched start netlist
    # Spare outputs drive the new nets; moved start inputs leave their nets.
    output_pin = {}
    for name, kind, pins in gates:
        master = kinds[kind]
        cell = chosen[name]
        output = "QN" if kind == "flop" else "Y"
        output_pin[name] = (cell, output)
        connections = {pin: (start_net(signal) if signal.startswith("@") else signal) for pin, signal in pins.items()}
        connections[output] = name
        start.cells[cell] = (master, connections)
    for cell, pin, net in connects:
        if cell not in start.cells or pin not in start.cells[cell][1]:
            failed.append(f"connect {cell}/{pin}: no such start pin")
            continue
        start.cells[cell][1][pin] = net
    start._index()

    # check against the new synthesis
    # Both netlists are evaluated from the same random register states. Each
    # register of a bus of up to 12 bits takes, in half of the vectors, a
    # value below 128, so that address decodes are met often.
    spare_register = {chosen[net]: register for net, register in registers.items() if net in chosen}
    rng = random.Random(13)
    mask = (1 << VECTORS) - 1
    buses = collections.defaultdict(list)
    for cell in new.cells:
        match = re.match(r"(.*)\[(\d+)\]\$", cell)
        if match:
            buses[match.group(1)].append((int(match.group(2)), cell))
    bus_of = {cell: bus for bus, bits in buses.items() if len(bits) <= 12 for _, cell in bits}
    generator = numpy.random.default_rng(13)
    drawn = {}

    def draw_bus(bus):
        small = generator.random(VECTORS) < 0.5
        values = numpy.where(small, generator.integers(0, 128, VECTORS), generator.integers(0, 1 << 12, VECTORS))
        for bit, cell in buses[bus]:
            # QN holds the inverted bit
            bits = (~(values >> bit) & 1).astype(numpy.uint8)
            drawn[(cell, "QN")] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")

    leaf_values = {}

    def leaf(key):
        cell, pin = key
        cell = spare_register.get(cell, cell)
        key = (cell, pin)
        if key not in leaf_values:
            if cell in bus_of and key not in drawn:
                draw_bus(bus_of[cell])
            leaf_values[key] = drawn.get(key, rng.getrandbits(VECTORS))
        return leaf_values[key]

    new_values = Evaluator(new, functions, leaf, mask)
    start_values = Evaluator(start, functions, leaf, mask)
    patched_nets = set(new_nets) | {net for _, _, net in connects}
    checked = []
    reached = registers_reached(start, patched_nets)
    for cell, (master, pins) in start.cells.items():
        if not is_register(master) or "D" not in pins:
            continue
        register = spare_register.get(cell, cell)
        if cell not in spare_register and cell not in reached:
            continue
        if register not in new.cells:
            failed.append(f"register {register} is not in the new synthesis")
            continue
        expected = new_values.net(new.cells[register][1]["D"])
        found = start_values.net(pins["D"])
        wrong = bin(expected ^ found).count("1")
        checked.append(register)
        report.append(f"register {register} on {cell}: D differs in {wrong} of {VECTORS} vectors")
        if wrong:
            failed.append(f"register {register}: D differs from the new synthesis in {wrong} vectors")
    if len(checked) < len(registers) + len(connects):
        failed.append(f"only {len(checked)} registers were checked")

    # touched nets
    # A start net that lost a pin is routed again whole, one that only gained
    # pins keeps its wire and gets a branch, and a new net is routed whole.
    original = Netlist(args.start)
    before = collections.defaultdict(set)
    after = collections.defaultdict(set)
    for netlist, table in ((original, before), (start, after)):
        for cell, (master, pins) in netlist.cells.items():
            if cell in chosen.values() or any(cell == c for c, _, _ in connects):
                for pin, net in pins.items():
                    table[net].add((cell, pin))
    touched = {}
    for net in set(before) | set(after):
        if before[net] == after[net]:
            continue
        if net in new_nets or before[net] - after[net]:
            touched[net] = "full"
        else:
            touched[net] = "branch"

    # layout commands
    lines = ["# generated by eco13/map_patch.py from eco13/mapping.txt, do not edit"]
    lines.append("set patch_spares {" + " ".join(f"{{{name} {chosen[name]}}}" for name, _, _ in gates) + "}")
    lines.append("set patch_registers {" + " ".join(f"{{{chosen[net]} {{{register}}}}}" for net, register in registers.items()) + "}")
    # The edits are read from the checked netlist, so the layout gets exactly
    # what was checked.
    edits = [(chosen[name], pin, net) for name, _, _ in gates for pin, net in start.cells[chosen[name]][1].items()]
    edits += [(cell, pin, start.cells[cell][1][pin]) for cell, pin, _ in connects]
    lines.append("set patch_edits {")
    for cell, pin, net in edits:
        lines.append(f"    {{{{{cell}}} {pin} {{{net}}}}}")
    lines.append("}")
    lines.append("set patch_touched {")
    for net in sorted(touched):
        lines.append(f"    {{{{{net}}} {touched[net]}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report.append(f"touched nets: {sum(k == 'full' for k in touched.values())} full, "
                  f"{sum(k == 'branch' for k in touched.values())} branch")
    for net in sorted(touched):
        report.append(f"  {touched[net]:6s} {net}")
    verdict = "FAIL" if failed else "PASS"
    report.extend(f"map_patch: {line}" for line in failed)
    report.append(f"map_patch: {verdict}, {len(gates)} spares, {len(checked)} registers checked on {VECTORS} vectors")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failed:
        raise SystemExit(1)


def registers_reached(netlist, nets):
    """Registers whose D input the given nets reach through logic."""
    reached = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if is_register(master):
                if pin == "D":
                    reached.add(cell)
            elif not master.startswith(("ICG", "fakeram")):
                pending.extend(value for key, value in pins.items() if key in OUTPUTS)
    return reached


if __name__ == "__main__":
    main()
