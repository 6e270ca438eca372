#!/usr/bin/env python3
"""Compares the signal pins of two DEFs by name, edge and order along each edge.

Usage: compare_pin_order.py REFERENCE_DEF DEF
"""
import re
import sys

from pin_table import PIN, PORT, rotate


def pins_by_edge(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text.split("\nPINS", 1)[1].split("\nEND PINS", 1)[0]
    edges = {}
    for match in PIN.finditer(body):
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        ports = PORT.findall(rest)
        if len(ports) != 1:
            raise SystemExit(f"compare_pin_order: FAIL, {name} in {path} has {len(ports)} placed shapes")
        layer, x1, y1, x2, y2, px, py, orient = ports[0]
        corners = [rotate(orient, int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
        xs = sorted(int(px) + c[0] for c in corners)
        ys = sorted(int(py) + c[1] for c in corners)
        if xs[0] <= die[0]:
            edge, along = "west", ys[0]
        elif xs[1] >= die[2]:
            edge, along = "east", ys[0]
        elif ys[0] <= die[1]:
            edge, along = "south", xs[0]
        elif ys[1] >= die[3]:
            edge, along = "north", xs[0]
        else:
            edge, along = "inside", xs[0]
        edges.setdefault(edge, []).append((along, name, layer))
    if not edges:
        raise SystemExit(f"compare_pin_order: FAIL, no signal pins in {path}")
    return {edge: [(name, layer) for _, name, layer in sorted(pins)] for edge, pins in edges.items()}, units, die


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference, _, _ = pins_by_edge(sys.argv[1])
    design, units, die = pins_by_edge(sys.argv[2])
    failures = []
    for edge in sorted(set(reference) | set(design)):
        wanted = reference.get(edge, [])
        found = design.get(edge, [])
        if wanted == found:
            print(f"compare_pin_order: {edge} edge, {len(found)} pins in the reference's order and layers")
            continue
        missing = sorted(set(wanted) - set(found))
        extra = sorted(set(found) - set(wanted))
        if missing or extra:
            failures.append(f"{edge} edge: missing {missing[:4]}, extra {extra[:4]}")
        else:
            first = next(index for index, (a, b) in enumerate(zip(wanted, found)) if a != b)
            failures.append(f"{edge} edge: order differs from position {first}: {found[first]} where the reference has {wanted[first]}")
    print(f"compare_pin_order: die {die[2] / units:.2f} x {die[3] / units:.2f} um")
    if failures:
        print("compare_pin_order: FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("compare_pin_order: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
