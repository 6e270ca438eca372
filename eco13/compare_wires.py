#!/usr/bin/env python3
"""Wiring of a metal-only ECO's routed DEF against its start, net by net and layer by layer."""

import argparse
import collections
import re
import sys

UPPER = {f"M{n}" for n in range(5, 10)} | {f"V{n}" for n in range(4, 9)} | {"Pad"}
ALLOWED = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
ROUTING = {f"M{n}" for n in range(1, 10)} | {"Pad"}
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class DefError(Exception):
    pass


def read_def(path):
    """Header lines, and each section as a list of its item blocks."""
    header = []
    sections = {}
    current = None
    block = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if current is None:
                word = line.split(" ", 1)[0]
                if word in SECTIONS:
                    current = word
                    sections[current] = []
                elif line.strip():
                    header.append(line)
                continue
            if line.startswith("END " + current):
                if block is not None:
                    sections[current].append("\n".join(block))
                current = None
                block = None
                continue
            if line.lstrip().startswith("- "):
                if block is not None:
                    sections[current].append("\n".join(block))
                block = [line]
            elif block is not None:
                block.append(line)
            elif line.strip():
                raise DefError(f"{path}: line outside an item in {current}: {line[:80]}")
    if current is not None:
        raise DefError(f"{path}: section {current} has no END")
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise DefError(f"{path}: no NETS or COMPONENTS section")
    return header, sections


def by_name(blocks, path, section):
    items = {}
    for text in blocks:
        name = text.split()[1]
        if name in items:
            raise DefError(f"{path}: {section} {name} appears twice")
        items[name] = text
    return items


def via_layers(blocks, path):
    """Bottom, cut and top layer of each via, from the DEF's VIAS and the kit's names."""
    layers = {}
    for text in blocks:
        name = text.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if found:
            layers[name] = found.groups()
            continue
        names = sorted(set(re.findall(r"\+ RECT (\S+)", text)), key=lambda n: (int(n[1:]), n[0] == "M"))
        cuts = [n for n in names if n.startswith("V")]
        if len(cuts) != 1:
            raise DefError(f"{path}: via {name} not understood")
        level = int(cuts[0][1:])
        layers[name] = (f"M{level}", cuts[0], f"M{level + 1}")
    return layers


def lookup_via(name, layers):
    if name in layers:
        return layers[name]
    found = re.match(r"VIA(\d)(\d)", name)
    if found and int(found.group(2)) == int(found.group(1)) + 1:
        low = found.group(1)
        return (f"M{low}", f"V{low}", f"M{found.group(2)}")
    raise DefError(f"via {name} has no definition")


def parse_net(text, layers):
    """Connections, properties and the wiring of a net.

    Wires are merged into maximal runs along their track, so that a wire the
    router split at a new joint reads as it did before.
    """
    tokens = text.replace(";", " ; ").split()
    name = tokens[1]
    index = 2
    pins = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    properties = []
    shapes = collections.Counter()
    runs = collections.defaultdict(list)
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"net {name}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = parse_routing(name, tokens, index, layers, shapes, runs)
            continue
        start = index
        while tokens[index] not in ("+", ";"):
            index += 1
        properties.append(" ".join([keyword] + tokens[start:index]))
    wires = {}
    for key, spans in runs.items():
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        wires[key] = merged
    return name, pins, properties, shapes, wires


def parse_routing(name, tokens, index, layers, shapes, runs):
    while True:
        layer = tokens[index]
        if layer not in ROUTING:
            raise DefError(f"net {name}: layer {layer} not understood")
        index += 1
        point = None
        style = ""
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "TAPER":
                style = "taper"
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                style = f"{token} {tokens[index + 1]}"
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                if point is not None:
                    if point[1] == y:
                        key = (layer, "x", y, extension, style)
                        runs[key].append((min(point[0], x), max(point[0], x)))
                    elif point[0] == x:
                        key = (layer, "y", x, extension, style)
                        runs[key].append((min(point[1], y), max(point[1], y)))
                    else:
                        raise DefError(f"net {name}: diagonal wire")
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                    raise DefError(f"net {name}: RECT not understood")
                shapes[f"{layer} rect {point[0] + values[0]} {point[1] + values[1]} "
                       f"{point[0] + values[2]} {point[1] + values[3]}"] += 1
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                shapes[f"{layer} virtual {point} {' '.join(tokens[index + 2:close])}"] += 1
                index = close + 1
            else:
                if point is None:
                    raise DefError(f"net {name}: via {token} before a point")
                bottom, cut, top = lookup_via(token, layers)
                shapes[f"{cut} via {token} {point[0]} {point[1]}"] += 1
                layer = top if layer == bottom else bottom
                index += 1
        if tokens[index] != "NEW":
            return index
        index += 1


def wire_changes(before, after):
    """Runs only in the routed wiring, and runs of the start that it no longer covers."""
    added = collections.Counter()
    removed = collections.Counter()
    for key in set(before) | set(after):
        old = before.get(key, [])
        new = after.get(key, [])
        label = f"{key[0]} wire {key[1]}={key[2]} {key[3]} {key[4]}"
        for low, high in new:
            if [low, high] not in old:
                added[f"{label} {low} {high}"] += 1
        for low, high in old:
            if not any(low >= new_low and high <= new_high for new_low, new_high in new):
                removed[f"{label} {low} {high}"] += 1
    return added, removed


def layer_of(shape):
    return shape.split(" ", 1)[0]


def read_touched(path):
    touched = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in ("full", "branch"):
                raise DefError(f"{path}:{number}: expected '<net> full' or '<net> branch'")
            touched[words[0]] = words[1]
    return touched


def compare(start_path, routed_path, touched):
    faults = []
    start_header, start = read_def(start_path)
    routed_header, routed = read_def(routed_path)

    # floorplan, cells, fill, pins and supplies
    if start_header != routed_header:
        faults.append("header (die, rows, tracks or grid) differs")
    if sorted(start.get("BLOCKAGES", [])) != sorted(routed.get("BLOCKAGES", [])):
        faults.append("BLOCKAGES differ")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NONDEFAULTRULES"):
        before = by_name(start.get(section, []), start_path, section)
        after = by_name(routed.get(section, []), routed_path, section)
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if changed:
            faults.append(f"{section}: {len(changed)} items differ, among them {' '.join(changed[:5])}")
    start_vias = by_name(start.get("VIAS", []), start_path, "VIAS")
    routed_vias = by_name(routed.get("VIAS", []), routed_path, "VIAS")
    for name, text in start_vias.items():
        if routed_vias.get(name) != text:
            faults.append(f"VIAS: definition of {name} differs")
    layers = via_layers(start.get("VIAS", []), start_path)
    layers.update(via_layers(routed.get("VIAS", []), routed_path))

    # nets
    before = by_name(start["NETS"], start_path, "NETS")
    after = by_name(routed["NETS"], routed_path, "NETS")
    # A touched net may be new and may change its connections; every other
    # net keeps both.
    for name in sorted(set(before) ^ set(after)):
        if name in after and name in touched:
            continue
        faults.append(f"net {name} is only in the {'start' if name in before else 'routed'} DEF")
    for name in sorted(set(touched) - set(before) - set(after)):
        faults.append(f"touched net {name} is in neither DEF")
    changed = []
    for name in sorted(set(after) & (set(before) | set(touched))):
        if before.get(name) == after[name]:
            continue
        _, pins_before, properties_before, shapes_before, wires_before = parse_net(before.get(name, f"- {name}"), layers)
        _, pins_after, properties_after, shapes_after, wires_after = parse_net(after[name], layers)
        if sorted(pins_before) != sorted(pins_after) and name not in touched:
            faults.append(f"net {name}: connections differ")
        if properties_before != properties_after and name in before:
            faults.append(f"net {name}: properties differ")
        added, removed = wire_changes(wires_before, wires_after)
        added += shapes_after - shapes_before
        removed += shapes_before - shapes_after
        kind = touched.get(name, "untouched")
        if not added and not removed:
            if kind == "untouched":
                faults.append(f"untouched net {name} is written differently")
            continue
        per_layer = collections.defaultdict(lambda: [0, 0])
        for shape, count in added.items():
            per_layer[layer_of(shape)][0] += count
        for shape, count in removed.items():
            per_layer[layer_of(shape)][1] += count
        changed.append((name, kind, per_layer))
        if kind == "untouched":
            faults.append(f"untouched net {name} changed")
        if kind == "branch" and removed:
            faults.append(f"branch net {name} lost {sum(removed.values())} shapes")
        upper = sorted(layer for layer in per_layer if layer in UPPER)
        if upper:
            faults.append(f"net {name} changed on {' '.join(upper)}")
        outside = sorted(layer for layer in per_layer if layer not in UPPER and layer not in ALLOWED)
        if outside:
            faults.append(f"net {name} changed on unknown layers {' '.join(outside)}")
    return changed, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="start DEF: the start layout's, or one written from the patched database")
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("touched", help="touched nets, '<net> full|branch' a line")
    args = parser.parse_args()
    try:
        touched = read_touched(args.touched)
        changed, faults = compare(args.start, args.routed, touched)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"compare_wires: cannot compare: {error}")
        return 1

    print(f"{'net':40} {'kind':9} layers (+added -removed)")
    for name, kind, per_layer in changed:
        layers = "  ".join(f"{layer} +{count[0]} -{count[1]}" for layer, count in
                           sorted(per_layer.items(), key=lambda item: (item[0][0], int(item[0][1:]) if item[0][1:].isdigit() else 99)))
        print(f"{name:40} {kind:9} {layers}")
    unchanged = sorted(set(touched) - {name for name, _, _ in changed})
    if unchanged:
        print(f"touched nets whose wiring did not change: {' '.join(unchanged)}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"compare_wires: {len(changed)} nets changed, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
