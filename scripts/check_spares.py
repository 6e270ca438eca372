#!/usr/bin/env python3
"""Spare cells of a final DEF: complete groups, those in use, their reach over the logic area, ties and counts."""
import argparse
import re
import sys

import numpy

SAMPLE_UM = 0.25
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)(?:_(\d+))?$")


def read_plan(path):
    """Group table, tie cell and reach from the placement script."""
    text = open(path).read()
    table = re.search(r"^set spare_group \{(.*?)^\}", text, re.M | re.S)
    tie = re.search(r"^set spare_tie (\S+)", text, re.M)
    reach = re.search(r"^set spare_reach ([\d.]+)", text, re.M)
    if not (table and tie and reach):
        raise ValueError(f"{path}: no spare_group table, spare_tie or spare_reach")
    group = {}
    for line in table.group(1).splitlines():
        words = line.split()
        if len(words) == 3:
            group[words[0]] = (words[1], int(words[2]))
    if not group:
        raise ValueError(f"{path}: the spare_group table is empty")
    return group, tie.group(1), float(reach.group(1))


def read_halo(path):
    found = re.search(r"^set floorplan\(macro_halo\) ([\d.]+)", open(path).read(), re.M)
    if not found:
        raise ValueError(f"{path}: no floorplan(macro_halo)")
    return float(found.group(1))


def read_lefs(paths):
    """Size, signal pin directions and site height of every macro."""
    macros = {}
    site_height = None
    for path in paths:
        macro = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "block": False, "inputs": set(), "outputs": set()}
            elif words[0] == "CLASS" and macro and pin is None:
                macros[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                if macro:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif site:
                    site_height = float(words[3])
            elif words[0] == "PIN" and macro:
                pin = {"name": words[1], "direction": None, "signal": True}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin["signal"] = False
            elif pin and words[0] == "END" and words[1:2] == [pin["name"]]:
                if pin["signal"] and pin["direction"] == "INPUT":
                    macros[macro]["inputs"].add(pin["name"])
                elif pin["signal"] and pin["direction"] == "OUTPUT":
                    macros[macro]["outputs"].add(pin["name"])
                pin = None
            elif words[0] == "END" and macro and words[1:2] == [macro]:
                macro = None
            elif words[0] == "END" and site and words[1:2] == [site]:
                site = None
    return macros, site_height


def statements(lines):
    """DEF statements, one at a time, each joined onto a single line."""
    parts = []
    for line in lines:
        if line.startswith("END "):
            yield line.strip()
            continue
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path):
    design = {"rows": [], "components": {}, "blockages": [], "nets": {}}
    section = None
    with open(path) as lines:
        for statement in statements(lines):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["scale"] = float(words[3])
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if placed:
                    design["components"][words[1]] = (words[2], int(placed[1]), int(placed[2]), placed[3])
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                design["blockages"].append([int(n) for n in re.findall(r"-?\d+", statement.split("RECT")[1])[:4]])
            elif section == "NETS" and words[0] == "-":
                connections = statement.split(" + ")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", connections)
                design["nets"][words[1]] = pins
    if "scale" not in design or not design["rows"] or not design["components"]:
        raise ValueError(f"{path}: no UNITS, ROW or COMPONENTS")
    return design


def box(component, macros, scale):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale, y / scale, x / scale + width, y / scale + height


def logic_area(design, macros, site_height, halo):
    """Sample points of the rows less the SRAMs with their halos and the placement blockages."""
    scale = design["scale"]
    rows = [(x / scale, y / scale, x / scale + count * step / scale, y / scale + site_height)
            for x, y, count, step in design["rows"]]
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[2] for row in rows)
    top = max(row[3] for row in rows)
    xs = numpy.arange(left, right + SAMPLE_UM / 2, SAMPLE_UM)
    ys = numpy.arange(bottom, top + SAMPLE_UM / 2, SAMPLE_UM)
    x, y = numpy.meshgrid(xs, ys)
    inside = numpy.zeros(x.shape, bool)
    for x1, y1, x2, y2 in rows:
        inside |= (x >= x1 - 1e-6) & (x <= x2 + 1e-6) & (y >= y1 - 1e-6) & (y <= y2 + 1e-6)
    obstacles = []
    for component in design["components"].values():
        if component[0] in macros and macros[component[0]]["block"]:
            x1, y1, x2, y2 = box(component, macros, scale)
            obstacles.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    srams = len(obstacles)
    obstacles += [tuple(n / scale for n in blockage) for blockage in design["blockages"]]
    for x1, y1, x2, y2 in obstacles:
        inside &= ~((x > x1) & (x < x2) & (y > y1) & (y < y2))
    return x[inside], y[inside], srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="the placement script, for the group, tie and reach")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the SRAM halo")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    group_table, tie_master, reach = read_plan(args.plan)
    halo = read_halo(args.settings)
    macros, site_height = read_lefs(args.lef)
    if site_height is None:
        raise ValueError("no SITE size in the LEF files")
    design = read_def(args.def_file)
    scale = design["scale"]
    failures = []

    # groups
    groups = {}
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match[1]), []).append((name, match[2], component))
    if not groups:
        failures.append("no spare cells in the DEF")
    complete = {}
    kinds = {}
    area = 0.0
    for number, members in sorted(groups.items()):
        found = {}
        for name, kind, component in members:
            master = component[0]
            expected = tie_master if kind == "tielo" else group_table.get(kind, (None,))[0]
            if master != expected:
                failures.append(f"{name} is a {master}, not the plan's {expected}")
            found[kind] = found.get(kind, 0) + 1
            kinds[kind] = kinds.get(kind, 0) + 1
            width, height = macros[master]["size"]
            area += width * height
        wanted = {kind: count for kind, (master, count) in group_table.items()}
        wanted["tielo"] = 1
        short = [f"{kind} {found.get(kind, 0)} of {count}" for kind, count in wanted.items() if found.get(kind, 0) != count]
        short += [f"{kind} not in the plan" for kind in found if kind not in wanted]
        centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (box(c, macros, scale) for _, _, c in members)]
        middle_x = sum(c[0] for c in centres) / len(centres)
        middle_y = sum(c[1] for c in centres) / len(centres)
        spread = max(abs(c[0] - middle_x) + abs(c[1] - middle_y) for c in centres)
        state = "complete" if not short else "incomplete: " + ", ".join(short)
        print(f"check_spares: group {number:2d} at ({middle_x:6.1f}, {middle_y:5.1f}) um, {len(members)} cells, "
              f"spread {spread:.1f} um, {state}")
        if short:
            failures.append(f"group {number} is incomplete ({', '.join(short)})")
        else:
            complete[number] = centres

    # ties, outputs and use
    # An unused spare has every input on its group's tie and no output
    # connected. A used one has every input on a logic net and its output
    # connected; anything between is a fault.
    on_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            on_net[(instance, pin)] = net
    loose = []
    used = {}
    for number, members in sorted(groups.items()):
        tie = f"spare_g{number:02d}_tielo"
        tie_net = on_net.get((tie, "L"))
        if tie in design["components"] and tie_net is None:
            loose.append(f"{tie}/L drives no net")
        if tie_net is not None:
            outside = [f"{i}/{p}" for i, p in design["nets"][tie_net]
                       if not (SPARE.match(i) and int(SPARE.match(i)[1]) == number)]
            if outside:
                loose.append(f"{tie_net} of {tie} reaches {', '.join(outside[:3])} outside the group")
        for name, kind, component in members:
            if kind == "tielo":
                continue
            lef = macros[component[0]]
            tied = [pin for pin in sorted(lef["inputs"]) if on_net.get((name, pin)) == tie_net and tie_net is not None]
            joined = [pin for pin in sorted(lef["inputs"]) if pin not in tied and on_net.get((name, pin)) is not None]
            outputs = [pin for pin in sorted(lef["outputs"]) if (name, pin) in on_net]
            floating = [pin for pin in sorted(lef["inputs"]) if on_net.get((name, pin)) is None]
            if not joined and not outputs and not floating:
                continue
            if joined and outputs and not tied and not floating:
                used.setdefault(number, []).append((kind, name, component[0]))
                continue
            state = (f"inputs {', '.join(joined) or 'none'} joined, {', '.join(tied) or 'none'} tied, "
                     f"{', '.join(floating) or 'none'} open, outputs {', '.join(outputs) or 'none'} connected")
            loose.append(f"{name} is neither spare nor in use: {state}")
    for text in loose[:10]:
        print(f"check_spares: {text}")
    if loose:
        failures.append(f"{len(loose)} spare cells half joined")
    for number, cells in sorted(used.items()):
        print(f"check_spares: group {number:2d} uses " + ", ".join(f"{kind} {name} ({master})" for kind, name, master in sorted(cells)))
    by_kind = {}
    for cells in used.values():
        for kind, _, _ in cells:
            by_kind[kind] = by_kind.get(kind, 0) + 1
    print(f"check_spares: {sum(len(cells) for cells in used.values())} spares in use in {len(used)} groups"
          + (": " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())) if by_kind else ""))

    # reach
    # The placement rule counts every complete group, used or not, since a
    # fix moves nothing. What a later fix can still use is reported as the
    # reach of the complete groups that no fix has touched.
    x, y, srams = logic_area(design, macros, site_height, halo)

    def worst_distance(sets):
        nearest = numpy.full(x.shape, numpy.inf)
        for centres in sets:
            cx = numpy.array([c[0] for c in centres])
            cy = numpy.array([c[1] for c in centres])
            farthest = numpy.full(x.shape, -numpy.inf)
            for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                farthest = numpy.maximum(farthest, sx * x + sy * y - numpy.min(sx * cx + sy * cy))
            nearest = numpy.minimum(nearest, farthest)
        worst = int(numpy.argmax(nearest))
        return nearest[worst], x[worst], y[worst]

    if complete:
        print(f"check_spares: logic area {len(x) * SAMPLE_UM ** 2:.0f} um2, the rows less {srams} SRAMs with a "
              f"{halo:g} um halo and {len(design['blockages'])} placement blockages, sampled every {SAMPLE_UM} um")
        distance, at_x, at_y = worst_distance(complete.values())
        print(f"check_spares: worst distance {distance:.1f} um at ({at_x:.2f}, {at_y:.2f}) um "
              f"to every cell of a complete group, limit {reach:g} um")
        if distance > reach:
            failures.append(f"the logic area reaches {distance:.1f} um from the nearest complete group, "
                            f"over the limit of {reach:g} um")
        unused = [centres for number, centres in complete.items() if number not in used]
        if used and unused:
            distance, at_x, at_y = worst_distance(unused)
            print(f"check_spares: worst distance {distance:.1f} um at ({at_x:.2f}, {at_y:.2f}) um "
                  f"to every cell of a complete group that no fix uses")
    elif groups:
        failures.append("no complete group")

    # counts
    logic_cells = sum(1 for name, component in design["components"].items()
                      if not SPARE.match(name) and not re.match(r"(FILLER|TAPCELL|fakeram)", component[0]))
    spares = sum(len(members) for members in groups.values())
    print(f"check_spares: {len(groups)} groups, {len(complete)} complete, {len(set(complete) - set(used))} of them unused, {spares} cells "
          f"({100.0 * spares / max(logic_cells, 1):.2f}% of {logic_cells} logic cells), {area:.1f} um2")
    print("check_spares: by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    if failures:
        for text in failures:
            print(f"check_spares: FAIL, {text}")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
