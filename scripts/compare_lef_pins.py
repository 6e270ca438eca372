#!/usr/bin/env python3
"""Compares the pins and size of two abstracts of chest: every pin must have
the same direction, use, layers and shapes, and the macro the same size.

Usage: compare_lef_pins.py REFERENCE.lef NEW.lef
"""
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO chest\s*$(.*?)^END chest\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"compare_lef_pins: FAIL, no MACRO chest in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\S+)", pin)
        use = re.search(r"USE\s+(\S+)", pin)
        shapes = []
        layer = None
        for word, rest in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", pin, re.M):
            if word == "LAYER":
                layer = rest.split()[0]
            else:
                shapes.append((layer, tuple(round(float(v), 4) for v in rest.split())))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL",
                      tuple(sorted(shapes)))
    return (size.groups() if size else None), pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference_size, reference = read(sys.argv[1])
    new_size, new = read(sys.argv[2])
    faults = []
    if reference_size != new_size:
        faults.append(f"size {new_size} differs from {reference_size}")
    for name in sorted(set(reference) | set(new)):
        if name not in new:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        elif reference[name] != new[name]:
            old_shapes, new_shapes = set(reference[name][2]), set(new[name][2])
            faults.append(f"pin {name} differs: {len(old_shapes - new_shapes)} shapes gone, "
                          f"{len(new_shapes - old_shapes)} new, direction {new[name][0]} (was {reference[name][0]})")
    signal = sum(1 for pin in reference.values() if pin[1] == "SIGNAL")
    shapes = sum(len(pin[2]) for pin in reference.values())
    print(f"compare_lef_pins: {len(reference)} pins ({signal} signal), {shapes} shapes, size {' x '.join(reference_size or ())} um")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"compare_lef_pins: FAIL, {len(faults)} differences")
        return 1
    print("compare_lef_pins: PASS, pins and size as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
