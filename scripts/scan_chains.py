#!/usr/bin/env python3
"""Scan chains of a stitched netlist: length, polarity and ends of each chain."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the loads of every net."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    loads = {}
    drivers = {}
    aliases = {}
    for statement in text.split(";"):
        assign = re.match(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
        if assign:
            aliases.setdefault(assign.group(2), []).append(assign.group(1))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name.strip(), pin)
            else:
                loads.setdefault(net, []).append((name.strip(), pin))
    return instances, loads, drivers, aliases


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_spare(name, pins):
    """An unused spare flop for metal-only fixes: off the chains, with its data input still on its group's tie."""
    return name.lstrip("\\").startswith("spare_g") and re.fullmatch(r"spare_g\d+_low", pins.get("D", "")) is not None


def is_buffer(cell):
    return re.match(r"(BUF|HB)\w*_ASAP7", cell) is not None


def is_inverter(cell):
    return re.match(r"(CK)?INV\w*_ASAP7", cell) is not None


def is_output_gate(name, cell):
    """The AND gate that blocks a scan output outside test mode (see the flow's scan stitch)."""
    return cell.startswith("AND2") and name.lstrip("\\").startswith("scan_out_gate_")


def next_stage(net, instances, loads, aliases, chain):
    """Scan inputs and the scan port reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("port", current, inverted))
        for alias in aliases.get(current, []):
            pending.append((alias, inverted))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inverted))
            elif is_buffer(cell) and pin == "A":
                pending.append((pins.get("Y", ""), inverted))
            elif is_inverter(cell) and pin == "A":
                pending.append((pins.get("Y", ""), inverted ^ 1))
            elif is_output_gate(name, cell) and pin == "A":
                # in shift mode test_mode is 1, so the gate passes the chain's end
                pending.append((pins.get("Y", ""), inverted))
    return found


def source(net, instances, drivers):
    """The net that drives a net through buffers and inverters, and the parity between them."""
    inverted = 0
    for _ in range(64):
        if net not in drivers:
            break
        cell, pins = instances[drivers[net][0]]
        if is_inverter(cell):
            inverted ^= 1
        elif not is_buffer(cell):
            break
        net = pins.get("A", "")
    return net, inverted


def trace(chain, instances, loads, drivers, aliases, limit):
    net = f"scan_in[{chain}]"
    members = []
    inverted = 0
    while True:
        found = next_stage(net, instances, loads, aliases, chain)
        if len(found) != 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            names = ", ".join(item[1] for item in found) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the chain reaches {names}")
        kind, name, stage_inverted = found[0]
        inverted ^= stage_inverted
        if kind == "port":
            return members, inverted
        members.append(name)
        if len(members) > limit:
            raise ValueError(f"chain {chain} loops back on itself")
        cell, pins = instances[name]
        enable, enable_inverted = source(pins.get("SE", ""), instances, drivers)
        if enable != "scan_en" or enable_inverted:
            raise ValueError(f"chain {chain}: {name} has its scan enable on '{enable}'"
                             f"{' inverted' if enable_inverted else ''}")
        # SDFH stores the selected input and drives its complement on QN
        inverted ^= 1
        net = pins.get("QN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--stitch-log", help="layout log with the stitch line 'scan: chains of ...'")
    parser.add_argument("--plusargs", help="write +length and +invert plusargs for the scan bench")
    args = parser.parse_args()

    instances, loads, drivers, aliases = read_netlist(args.netlist)
    flops = [name for name, (cell, pins) in instances.items() if is_scan_flop(cell)]
    if not flops:
        print(f"scan chains: FAIL, no scan flops in {args.netlist}")
        return 1

    chains = []
    failed = False
    for chain in range(args.chains):
        try:
            members, inverted = trace(chain, instances, loads, drivers, aliases, len(flops))
        except ValueError as error:
            print(f"scan chains: {error}")
            failed = True
            continue
        chains.append((chain, members, inverted))
        print(f"chain {chain}: {len(members)} flops, {'inverting' if inverted else 'non-inverting'}, "
              f"{members[0]} to {members[-1]}")

    chained = sum(len(members) for _, members, _ in chains)
    on_chain = {name for _, members, _ in chains for name in members}
    off_chain = [name for name in flops if name not in on_chain and not is_spare(name, instances[name][1])]
    spares = sum(1 for name in flops if name not in on_chain and is_spare(name, instances[name][1]))
    if not failed and off_chain:
        print(f"scan chains: {len(off_chain)} of {len(flops) - spares} scan flops are on no chain")
        failed = True

    if args.stitch_log and not failed:
        reported = None
        for line in open(args.stitch_log):
            match = re.search(r"scan: chains of ([\d, ]+) flops", line)
            if match:
                reported = [int(length) for length in match.group(1).split(",")]
        traced = [len(members) for _, members, _ in chains]
        if reported != traced:
            print(f"scan chains: the stitch report gives {reported}, the netlist {traced}")
            failed = True

    if failed:
        print("scan chains: FAIL")
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            for chain, members, inverted in chains:
                plusargs.write(f"+length{chain}={len(members)} +invert{chain}={inverted}\n")
    print(f"scan chains: {len(chains)} chains, {chained} flops" + (f", {spares} spare flops off the chains" if spares else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
