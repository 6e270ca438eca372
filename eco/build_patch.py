#!/usr/bin/env python3
"""Functional patch of the routed netlist for the new RTL.

Registers that the new RTL adds, and registers whose next state it changes, are
taken from the new synthesis with their fan-in cones. A cone ends at registers,
clock gates, SRAMs and ports, which are found in the routed netlist by name.
The result is a Tcl script of netlist edits for the routed database, and a
report of what it adds, rewires and removes.
"""

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, clean, is_clock_gate, is_register, register_key

CONSTANT = {"1'b0": "low", "1'h0": "low", "1'b1": "high", "1'h1": "high"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--changed", required=True, help="file of changed register patterns")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def read_patterns(path):
    patterns = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    return patterns


def glob_match(pattern, name):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def tcl_name(name):
    return "{" + name + "}"


def local_name(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def database_name(name):
    """A register's name as the router's database holds it: brackets that are
    part of the name are escaped, as when it reads a netlist, or timers that
    read the routed netlist beside its parasitics pair neither."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    args = parse_arguments()
    new = Netlist(args.new)
    start = Netlist(args.start)
    patterns = read_patterns(args.changed)

    new_registers = {register_key(name): name for name, (master, _) in new.cells.items() if is_register(master)}
    start_registers = {register_key(name): name for name, (master, _) in start.cells.items() if is_register(master)}

    added = sorted(key for key in new_registers if key not in start_registers)
    missing = sorted(key for key in start_registers if key not in new_registers)
    if missing:
        sys.exit(f"registers of the start that the new synthesis lacks: {missing[:10]}")

    changed = []
    for pattern in patterns:
        matches = [key for key in new_registers if glob_match(pattern, key) and key in start_registers]
        if not matches:
            sys.exit(f"changed-register pattern {pattern} matches no register of both netlists")
        changed.extend(matches)
    changed = sorted(set(changed))

    # clock gates of the new synthesis that clock added or changed registers
    def gate_of(netlist, register):
        net = netlist.cells[register][1]["CLK"]
        driver = netlist.drivers.get(net)
        while driver is not None:
            name, _ = driver
            master, pins = netlist.cells[name]
            if is_clock_gate(master):
                return name
            if "A" not in pins:
                return None
            driver = netlist.drivers.get(pins["A"])
        return None

    def gated_registers(netlist, gate, registers):
        result = set()
        for key, name in registers.items():
            if gate_of(netlist, name) == gate:
                result.add(key)
        return result

    new_gates = {}
    reused_gates = {}
    for key in added + changed:
        gate = gate_of(new, new_registers[key])
        if gate is None:
            continue
        if gate in new_gates or gate in reused_gates:
            continue
        members = gated_registers(new, gate, new_registers)
        if key in changed:
            start_gate = gate_of(start, start_registers[key])
            if start_gate is not None and gated_registers(start, start_gate, start_registers) == members:
                reused_gates[gate] = start_gate
                continue
            sys.exit(f"changed register {key} has another clock gate grouping in the new synthesis")
        new_gates[gate] = gate if gate not in start.cells else local_name(gate)

    # nets of the start for the cone's leaves
    leaf_cache = {}

    def start_net_of_leaf(net):
        if net in leaf_cache:
            return leaf_cache[net]
        result = None
        if net in CONSTANT:
            result = ("constant", CONSTANT[net])
        elif net in new.ports:
            result = ("net", net)
        else:
            driver = new.drivers.get(net)
            if driver is None:
                sys.exit(f"net {net} of the new synthesis has no driver")
            name, pin = driver
            master, _ = new.cells[name]
            if is_register(master):
                key = register_key(name)
                if key in start_registers:
                    start_master, start_pins = start.cells[start_registers[key]]
                    if pin not in start_pins:
                        sys.exit(f"register {key}: pin {pin} is not connected in the start")
                    result = ("net", start_pins[pin])
            elif master.startswith("fakeram"):
                start_pins = start.cells[name][1]
                result = ("net", start_pins[pin])
        leaf_cache[net] = result
        return result

    # cone of each pin to be driven anew
    imported = {}
    net_map = {}
    constants = Counter()
    queue = []

    def map_net(net):
        if net in net_map:
            return net_map[net]
        leaf = start_net_of_leaf(net)
        if leaf is not None and leaf[0] == "net":
            net_map[net] = ("start", leaf[1])
        elif leaf is not None:
            net_map[net] = ("tie", leaf[1])
            constants[leaf[1]] += 1
        else:
            driver = new.drivers[net]
            net_map[net] = ("new", local_name(net))
            if driver[0] not in imported:
                master, _ = new.cells[driver[0]]
                if is_register(master) or is_clock_gate(master):
                    net_map[net] = ("new", local_name(net))
                else:
                    imported[driver[0]] = local_name(driver[0])
                    queue.append(driver[0])
        return net_map[net]

    def cone(net):
        target = map_net(net)
        while queue:
            name = queue.pop()
            for pin, pin_net in new.cells[name][1].items():
                if new.drivers.get(pin_net, (None, None))[0] != name:
                    map_net(pin_net)
        return target

    reconnect = []
    for key in changed:
        name = new_registers[key]
        reconnect.append((start_registers[key], "D", cone(new.cells[name][1]["D"])))
    for gate, start_gate in sorted(reused_gates.items()):
        reconnect.append((start_gate, "ENA", cone(new.cells[gate][1]["ENA"])))

    # added registers and clock gates
    created = []
    clock_pins = []
    scan_flops = []
    scan_gates = []
    for key in added:
        name = new_registers[key]
        master, pins = new.cells[name]
        size, vt = re.match(r"DFFHQNx(\d)_ASAP7_75t_([RL])", master).groups()
        connections = {"D": cone(pins["D"]), "QN": map_net(pins["QN"])}
        gate = gate_of(new, name)
        if gate is None:
            clock_pins.append((database_name(name), "CLK", pins["CLK"]))
        else:
            connections["CLK"] = ("new", local_name(new.cells[gate][1]["GCLK"]))
        created.append((database_name(name), f"SDFHx{size}_ASAP7_75t_{vt}", connections))
        scan_flops.append(database_name(name))
    for gate, local in sorted(new_gates.items()):
        master, pins = new.cells[gate]
        connections = {"ENA": cone(pins["ENA"]), "GCLK": ("new", local_name(pins["GCLK"]))}
        scan_gates.append(local)
        created.append((local, master, connections))
        clock_pins.append((local, "CLK", pins["CLK"]))
    for name, local in sorted(imported.items()):
        master, pins = new.cells[name]
        connections = {pin: map_net(net) for pin, net in pins.items()}
        created.append((local, master, connections))

    # dead cells of the start once the rewired pins let go of their nets
    let_go = {(instance, pin) for instance, pin, _ in reconnect}
    loads = {net: set(items) for net, items in start.loads.items()}
    for instance, pin, _ in reconnect:
        net = start.cells[instance][1][pin]
        loads[net].discard((instance, pin))
    dead = []
    dead_set = set()
    candidates = [net for net in loads if not loads[net]]
    while candidates:
        net = candidates.pop()
        if net in start.ports or loads.get(net):
            continue
        driver = start.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, pins = start.cells[name]
        if name in dead_set or is_register(master) or master.startswith(("fakeram", "TAPCELL", "FILLER")):
            continue
        outputs = [n for p, n in pins.items() if start.drivers.get(n, (None,))[0] == name]
        if any(loads.get(n) or n in start.ports for n in outputs):
            continue
        dead.append(name)
        dead_set.add(name)
        for pin, pin_net in pins.items():
            if pin_net in outputs:
                continue
            if pin_net in loads:
                loads[pin_net].discard((name, pin))
                if not loads[pin_net]:
                    candidates.append(pin_net)

    # Tcl
    tie_cell = {"low": "TIELOx1_ASAP7_75t_R", "high": "TIEHIx1_ASAP7_75t_R"}
    lines = ["# Generated by eco/build_patch.py from the new synthesis and the start netlist; do not edit.", ""]
    new_nets = set()
    for _, _, connections in created:
        for kind, net in connections.values():
            if kind == "new":
                new_nets.add(net)
    for _, _, (kind, net) in reconnect:
        if kind == "new":
            new_nets.add(net)
    for level in sorted(constants):
        new_nets.add(f"eco_tie_{level}")
    lines.append("")
    lines.append("# nets")
    for net in sorted(new_nets):
        lines.append(f"eco_net {tcl_name(net)}")
    lines.append("")
    lines.append("# tie cells")
    for level in sorted(constants):
        lines.append(f"eco_cell {tcl_name('eco_tie_' + level)} {tie_cell[level]}")
        lines.append(f"eco_connect {tcl_name('eco_tie_' + level)} {tcl_name('eco_tie_' + level)} {'L' if level == 'low' else 'H'}")

    def net_name(target):
        kind, net = target
        return f"eco_tie_{net}" if kind == "tie" else net

    lines.append("")
    lines.append("# cells")
    for local, master, connections in created:
        lines.append(f"eco_cell {tcl_name(local)} {master}")
        for pin, target in sorted(connections.items()):
            lines.append(f"eco_connect {tcl_name(net_name(target))} {tcl_name(local)} {pin}")
    lines.append("")
    lines.append("# rewired pins of the start")
    for instance, pin, target in reconnect:
        old = start.cells[instance][1][pin]
        lines.append(f"eco_rewire {tcl_name(net_name(target))} {tcl_name(instance)} {pin} {tcl_name(old)}")
    lines.append("")
    lines.append("# clock pins to be tapped into the tree, and scan flops to be stitched")
    lines.append("set eco_clock_pins {")
    for local, pin, source in clock_pins:
        lines.append(f"    {{{tcl_name(local)} {pin} {source}}}")
    lines.append("}")
    lines.append("set eco_scan_gates {")
    for local in scan_gates:
        lines.append(f"    {tcl_name(local)}")
    lines.append("}")
    lines.append("set eco_scan_flops {")
    for local in scan_flops:
        lines.append(f"    {tcl_name(local)}")
    lines.append("}")
    lines.append("")
    lines.append("# dead cells of the start")
    lines.append("set eco_removed {")
    for name in dead:
        lines.append(f"    {tcl_name(name)}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    report = []
    report.append(f"registers added: {len(added)}")
    report.append(f"registers changed: {len(changed)}")
    report.append(f"clock gates added: {len(new_gates)}, reused with a new enable: {len(reused_gates)}")
    report.append(f"cells imported from the new synthesis: {len(imported)}")
    report.append(f"tie cells: {len(constants)}")
    report.append(f"pins rewired: {len(reconnect)}")
    report.append(f"dead cells of the start: {len(dead)}")
    report.append("dead cells by kind: " + ", ".join(f"{m} {c}" for m, c in Counter(start.cells[n][0] for n in dead).most_common()))
    report.append("removed cells: " + " ".join(sorted(dead)))
    report.append("added registers: " + " ".join(added))
    report.append("changed registers: " + " ".join(changed))
    report.append("reused clock gates: " + " ".join(f"{start_gate} (enable of {gate})" for gate, start_gate in sorted(reused_gates.items())))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:8]))


if __name__ == "__main__":
    main()
