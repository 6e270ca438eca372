#!/usr/bin/env python3
"""Sign-off's per-instance power of two layouts side by side, by unit and kind."""
import argparse
import collections
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402

DRIVE = re.compile(r"x(p?)(\d+)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KIND_GROUPS = {
    "clk tree": "clock",
    "clock gates, unit": "clock",
    "clock gates, bank": "clock",
    "clock gates, SRAM": "clock",
    "clock gates, other": "clock",
    "gated-branch buffers": "clock",
    "reg_clk tree": "clock",
    "registers, gated clock": "registers",
    "registers, ungated clock": "registers",
    "registers, no clock": "registers",
    "hold buffers": "hold buffers",
    "combinational": "combinational",
}


class CompareError(Exception):
    pass


def drive_of(cell):
    """Drive strength of a cell from its name, xp33 as 0.33."""
    match = DRIVE.search(cell.split("_ASAP7")[0])
    if not match:
        return None
    digits = match.group(2)
    return float("0." + digits) if match.group(1) else float(digits)


def vt_of(cell):
    match = VT.search(cell)
    return match.group(1) if match else "-"


# parasitics

def read_spef(path):
    """Total capacitance of each net in fF."""
    opener = gzip.open if str(path).endswith(".gz") else open
    names = {}
    caps = {}
    scale = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[unit.upper()]
            elif line.startswith("*") and names is not None and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise CompareError(f"{path}: unparsed line '{line.strip()}'")
                name = names.get(fields[1], fields[1].replace("\\", ""))
                caps[name] = float(fields[2])
    if scale is None:
        raise CompareError(f"{path}: no *C_UNIT line")
    if not caps:
        raise CompareError(f"{path}: no *D_NET entries")
    return {name: value * scale for name, value in caps.items()}


def read_activity(path):
    """Transitions per second of each instance pin, from sign-off's activity script."""
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = line_pattern.match(line.strip())
            if not match and line.startswith("foreach") and rates:
                break
            if not match:
                raise CompareError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    clock = rates.get("clk")
    if not clock:
        raise CompareError(f"{path}: no activity of clk")
    return {name: rate / (clock / 2) for name, rate in rates.items()}


# one layout

class Layout:
    def __init__(self, label, table_path, netlist_path, spef_path, activity_path, cells):
        self.label = label
        instances, ports = breakdown.read_netlist(netlist_path)
        table = breakdown.read_table(table_path)
        missing = [name for name in instances if name not in table]
        if missing:
            raise CompareError(f"{label}: {len(missing)} netlist instances missing from {table_path}, "
                               f"first {missing[0]}")
        design = breakdown.Design(instances, ports, cells)
        design.trace_clocks()
        unit, _ = design.attribute()
        caps = read_spef(spef_path)
        toggles = read_activity(activity_path)
        self.rows = {}
        unmatched = 0
        for name, (cell, connections) in instances.items():
            facts = cells.get(cell)
            if facts is None:
                continue
            kind = design.kind(name)
            outputs = [net for pin, net in connections if facts["pins"].get(pin) == "output"]
            output_pins = [pin for pin, _ in connections if facts["pins"].get(pin) == "output"]
            toggle = sum(toggles.get(f"{name}.{pin}", 0.0) for pin in output_pins)
            wire = 0.0
            for net in outputs:
                if net in caps:
                    wire += caps[net]
                else:
                    unmatched += 1
            self.rows[name] = {
                "cell": cell,
                "unit": unit.get(name, "top"),
                "group": KIND_GROUPS.get(kind, kind),
                "kind": kind,
                "power": table[name][1],
                "drive": drive_of(cell),
                "vt": vt_of(cell),
                "wire_ff": wire,
                "toggle": toggle,
            }
        if unmatched > len(self.rows) // 100:
            raise CompareError(f"{label}: {unmatched} output nets not found in {spef_path}")


def summary(rows):
    total = collections.defaultdict(float)
    drives = []
    vts = collections.Counter()
    for row in rows:
        internal, switching, leakage, power = row["power"]
        total["count"] += 1
        total["internal"] += internal * 1e3
        total["switching"] += switching * 1e3
        total["leakage"] += leakage * 1e3
        total["power"] += power * 1e3
        total["wire"] += row["wire_ff"]
        total["toggle"] += row["toggle"]
        if row["drive"] is not None:
            drives.append(row["drive"])
        vts[row["vt"]] += 1
    total["drive"] = sum(drives) / len(drives) if drives else 0.0
    total["slvt"] = vts["SL"]
    return total


def print_rows(title, keys, first, second):
    print()
    print(title)
    header = (f"{'':34s} {'cells':>13s} {'internal mW':>15s} {'switching mW':>15s} {'total mW':>15s} "
              f"{'wire pF':>13s} {'toggles/cycle':>15s} {'mean drive':>11s} {'SLVT':>11s}")
    print(header)
    for key in keys:
        a = summary(first.get(key, []))
        b = summary(second.get(key, []))
        print(f"{key[:34]:34s} {a['count']:6.0f} {b['count']:6.0f} {a['internal']:7.3f} {b['internal']:7.3f} "
              f"{a['switching']:7.3f} {b['switching']:7.3f} {a['power']:7.3f} {b['power']:7.3f} "
              f"{a['wire'] / 1e3:6.2f} {b['wire'] / 1e3:6.2f} {a['toggle']:7.0f} {b['toggle']:7.0f} {a['drive']:5.2f} {b['drive']:5.2f} "
              f"{a['slvt']:5.0f} {b['slvt']:5.0f}")


def grouped(layout, key):
    groups = collections.defaultdict(list)
    for row in layout.rows.values():
        groups[key(row)].append(row)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=5, action="append",
                        metavar=("LABEL", "TABLE", "NETLIST", "SPEF", "ACTIVITY"),
                        required=True, help="sign-off's instance table, routed netlist, TT parasitics and activity script")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, once per file")
    parser.add_argument("--units", nargs="*", default=["u_wiener", "u_derotator", "u_time_interp"],
                        help="units whose registers are compared one by one")
    args = parser.parse_args()

    try:
        if len(args.layout) != 2:
            raise CompareError("give exactly two layouts")
        if not args.liberty:
            raise CompareError("no Liberty files given")
        cells = breakdown.read_liberty(args.liberty)
        first, second = (Layout(*layout, cells) for layout in args.layout)
    except (OSError, KeyError, ValueError, breakdown.BreakdownError, CompareError) as error:
        print(f"power comparison: FAIL {error}")
        return 1

    print(f"power comparison: {first.label} against {second.label} (each pair of columns in that order)")
    by_group = [grouped(layout, lambda row: row["group"]) for layout in (first, second)]
    groups = sorted(set(by_group[0]) | set(by_group[1]))
    print_rows("by kind", groups, *by_group)

    by_unit = [grouped(layout, lambda row: row["unit"]) for layout in (first, second)]
    units = sorted(set(by_unit[0]) | set(by_unit[1]),
                   key=lambda unit: -summary(by_unit[1].get(unit, []))["power"])
    print_rows("by unit", units, *by_unit)

    for unit in args.units:
        by_kind = [grouped(layout, lambda row: row["group"] if row["unit"] == unit else None)
                   for layout in (first, second)]
        keys = sorted(key for key in set(by_kind[0]) | set(by_kind[1]) if key is not None)
        print_rows(f"{unit} by kind", keys, *by_kind)

        # registers of the unit, one by one
        names = [name for name, row in second.rows.items()
                 if row["unit"] == unit and row["group"] == "registers" and name in first.rows]
        changed = collections.Counter()
        delta = collections.defaultdict(float)
        for name in names:
            a, b = first.rows[name], second.rows[name]
            if a["cell"] != b["cell"]:
                changed[f"{a['cell'].split('_ASAP7')[0]}{a['vt']} -> {b['cell'].split('_ASAP7')[0]}{b['vt']}"] += 1
            for index, part in enumerate(("internal", "switching")):
                delta[part] += (b["power"][index] - a["power"][index]) * 1e3
            delta["wire"] += b["wire_ff"] - a["wire_ff"]
            delta["toggle"] += b["toggle"] - a["toggle"]
        print(f"{unit}: {len(names)} registers in both; change internal {delta['internal']:+.3f} mW, "
              f"switching {delta['switching']:+.3f} mW, output wire {delta['wire'] / 1e3:+.2f} pF, "
              f"output toggles {delta['toggle']:+.1f} a cycle")
        for change, count in changed.most_common(8):
            print(f"  {count:5d} {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
