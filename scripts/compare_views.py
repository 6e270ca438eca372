#!/usr/bin/env python3
"""Reads back a renamed hand-off set and compares it with the signed-off layout it came from."""
import argparse
import collections
import os
import re
import sys
from decimal import Decimal, InvalidOperation

CORNERS = ("ss", "tt", "ff")
SUPPLY_USES = ("POWER", "GROUND")
PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}

# The views netlist is written without fill and tap cells.
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL)")

EXAMPLES = 10


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def check(self, name, summary, differences):
        self.count += 1
        print(f"{name}: {summary}: {'FAIL' if differences else 'ok'}")
        for difference in differences[:EXAMPLES]:
            print(f"    {difference}")
        if len(differences) > EXAMPLES:
            print(f"    and {len(differences) - EXAMPLES} more")
        if differences:
            self.failed.append(name)


def counter_differences(reference, view, label, reference_name, view_name):
    differences = [f"{label} {item} only in {reference_name}" for item in sorted((reference - view).elements(), key=str)]
    differences += [f"{label} {item} only in {view_name}" for item in sorted((view - reference).elements(), key=str)]
    return differences


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# DEF

def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_point(tokens, index, where):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise Unreadable(f"{where}: no point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        raise Unreadable(f"{where}: point '{' '.join(tokens[index:index + 4])}' is not in database units")


def read_def_pin(tokens, path):
    if tokens[0] != "-":
        raise Unreadable(f"{path}: pin statement starts with '{tokens[0]}'")
    name = tokens[1]
    where = f"{path}, pin {name}"
    direction, use = None, "SIGNAL"
    ports = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"{where}: cannot read '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key == "PORT":
            ports.append({"shapes": [], "at": None})
        elif key == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = read_point(tokens, index, where)
            x2, y2, index = read_point(tokens, index, where)
            if not ports:
                ports.append({"shapes": [], "at": None})
            ports[-1]["shapes"].append((layer, x1, y1, x2, y2))
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y, index = read_point(tokens, index, where)
            if not ports:
                ports.append({"shapes": [], "at": None})
            ports[-1]["at"] = (x, y, tokens[index])
            index += 1
        elif key == "DIRECTION":
            direction = tokens[index]
            index += 1
        elif key == "USE":
            use = tokens[index]
            index += 1
        elif key in ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif key == "SPECIAL":
            pass
        elif key.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise Unreadable(f"{where}: cannot read '+ {key}'")

    shapes = collections.Counter()
    for port in ports:
        if port["at"] is None:
            raise Unreadable(f"{where}: a port without a placement")
        x, y, orient = port["at"]
        if orient not in ("N", "S", "W", "E", "FN", "FS", "FW", "FE"):
            raise Unreadable(f"{where}: orientation '{orient}'")
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = transform(x1, y1, orient)
            bx, by = transform(x2, y2, orient)
            shapes[(layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)] += 1
    return name, {"direction": direction, "use": use, "shapes": shapes}


def read_def(path):
    design = units = die = None
    pins = {}
    with opened(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) != 2:
                    raise Unreadable(f"{path}: the die is not a rectangle: {line.strip()}")
                die = (min(points)[0], min(points)[1], max(points)[0], max(points)[1])
            elif words[0] == "PINS":
                declared = int(words[1])
                statement = []
                for line in text:
                    if line.startswith("END PINS"):
                        break
                    statement += re.findall(r"[()]|[^\s()]+", line)
                    if statement and statement[-1] == ";":
                        name, pin = read_def_pin(statement[:-1], path)
                        pins[name] = pin
                        statement = []
                else:
                    raise Unreadable(f"{path}: no END PINS")
                if statement or len(pins) != declared:
                    raise Unreadable(f"{path}: {len(pins)} pins read of {declared}")
                break
    for value, what in ((design, "DESIGN"), (units, "UNITS"), (die, "DIEAREA")):
        if value is None:
            raise Unreadable(f"{path}: no {what} before PINS")
    if not pins:
        raise Unreadable(f"{path}: no PINS section")
    return {"design": design, "units": units, "die": die, "pins": pins}


# LEF

def lef_units(value, units, where):
    try:
        scaled = Decimal(value) * units
    except InvalidOperation:
        raise Unreadable(f"{where}: '{value}' is not a number")
    return int(scaled) if scaled == scaled.to_integral_value() else scaled


def read_lef(path, units, origin):
    text = opened(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    name = macros[0]
    body = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path}: macro {name} has no END {name}")
    body = body.group(1)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)\s*([^;]*);", body, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    size = tuple(lef_units(value, units, path) for value in size.groups())

    pins = {}
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    declared = len(re.findall(r"^\s*PIN\s", body, re.M))
    if len(blocks) != declared:
        raise Unreadable(f"{path}: {len(blocks)} pins read of {declared}")
    for pin_name, pin_body in blocks:
        where = f"{path}, pin {pin_name}"
        direction, use, layer = None, "SIGNAL", None
        shapes = collections.Counter()
        tokens = re.findall(r";|[^\s;]+", pin_body)
        index = 0
        while index < len(tokens):
            if tokens[index] in ("PORT", "END"):
                index += 1
                continue
            try:
                end = tokens.index(";", index)
            except ValueError:
                raise Unreadable(f"{where}: '{tokens[index]}' has no ';'")
            statement = tokens[index:end]
            index = end + 1
            key = statement[0]
            if key == "DIRECTION":
                direction = statement[1]
            elif key == "USE":
                use = statement[1]
            elif key == "LAYER":
                layer = statement[1]
            elif key == "RECT":
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{where}: cannot read '{' '.join(statement)}'")
                x1, y1, x2, y2 = (lef_units(value, units, where) for value in values)
                shapes[(layer, min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                        max(x1, x2) + origin[0], max(y1, y2) + origin[1])] += 1
            elif key in ("SHAPE", "CLASS", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                         "MUSTJOIN") or key.startswith("ANTENNA"):
                pass
            else:
                raise Unreadable(f"{where}: cannot read '{' '.join(statement)}'")
        pins[pin_name] = {"direction": direction, "use": use, "shapes": shapes}
    return {"macro": name, "foreign": foreign.groups() if foreign else None, "size": size, "pins": pins}


def compare_lef(report, lef, layout, old, new):
    report.check("lef macro", f"MACRO {lef['macro']}, FOREIGN {lef['foreign'][0] if lef['foreign'] else 'none'}",
                 ([] if lef["macro"] == new else [f"macro {lef['macro']}, expected {new}"])
                 + ([f"FOREIGN {' '.join(lef['foreign'])}, expected {new} 0 0"]
                    if lef["foreign"] and (lef["foreign"][0] != new or lef["foreign"][1].split() not in ([], ["0", "0"]))
                    else []))

    die = layout["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    units = layout["units"]
    report.check("lef size", f"{lef['size'][0] / units} x {lef['size'][1] / units} um against the DEF's die",
                 [] if lef["size"] == die_size else [f"SIZE {lef['size']}, die {die_size} (database units)"])

    differences = []
    reference = layout["pins"]
    for name in sorted(set(reference) | set(lef["pins"])):
        if name not in lef["pins"]:
            differences.append(f"pin {name} of the DEF is missing")
            continue
        if name not in reference:
            differences.append(f"pin {name} is not in the DEF")
            continue
        pin, expected = lef["pins"][name], reference[name]
        for field in ("direction", "use"):
            if pin[field] != expected[field]:
                differences.append(f"pin {name}: {field} {pin[field]}, DEF {expected[field]}")
        differences += counter_differences(expected["shapes"], pin["shapes"], f"pin {name}: shape", "the DEF", "the LEF")
    supply = sum(1 for pin in reference.values() if pin["use"] in SUPPLY_USES)
    shapes = sum(sum(pin["shapes"].values()) for pin in reference.values())
    report.check("lef pins", f"{len(lef['pins'])} pins against the DEF's {len(reference)} ({supply} supply, "
                 f"{shapes} shapes) by direction, use, layer and shape", differences)


# GDS

def cell_content(layout, cell, names):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if counter:
            shapes[f"{info.layer}/{info.datatype}"] = counter
    instances = collections.Counter()
    for instance in cell.each_inst():
        key = [names[instance.cell_index], str(instance.cplx_trans)]
        if instance.is_regular_array():
            key += [str(instance.a), str(instance.b), instance.na, instance.nb]
        if instance.prop_id:
            key.append(str(sorted(instance.properties().items())))
        instances[" ".join(map(str, key))] += 1
    return shapes, instances


def read_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable(f"{path}: this Python has no KLayout module")
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    return layout


def compare_gds(report, final_path, view_path, old, new):
    final = read_gds(final_path)
    view = read_gds(view_path)
    final_names = {cell.cell_index(): cell.name for cell in final.each_cell()}
    view_names = {cell.cell_index(): cell.name for cell in view.each_cell()}
    final_tops = [cell.name for cell in final.top_cells()]
    view_tops = [cell.name for cell in view.top_cells()]
    if not view_tops:
        raise Unreadable(f"{view_path}: no top cell")
    if final_tops != [old]:
        raise Unreadable(f"{final_path}: top cells {final_tops}, expected {old} alone")
    report.check("gds top cell", f"{' '.join(view_tops)} in place of {old}",
                 ([] if view_tops == [new] else [f"top cells {view_tops}, expected {new} alone"])
                 + ([f"a cell {old} is left"] if view.has_cell(old) else []))
    report.check("gds database unit", f"{view.dbu} um", [] if view.dbu == final.dbu else [f"final GDS {final.dbu} um"])

    # top cell
    final_top = final.cell(old)
    view_top = view.cell(new) if view.has_cell(new) else view.top_cells()[0]
    final_shapes, final_instances = cell_content(final, final_top, final_names)
    view_shapes, view_instances = cell_content(view, view_top, view_names)
    for layer in sorted(set(final_shapes) | set(view_shapes), key=lambda name: tuple(map(int, name.split("/")))):
        reference = final_shapes.get(layer, collections.Counter())
        shapes = view_shapes.get(layer, collections.Counter())
        report.check(f"gds layer {layer}", f"shapes of the top cell {sum(shapes.values())}, "
                     f"of {old}'s {sum(reference.values())}",
                     counter_differences(reference, shapes, "shape", "the final GDS", "the view"))
    report.check("gds instances", f"{sum(view_instances.values())} placed cells in the top cell, "
                 f"{sum(final_instances.values())} in {old}'s, by cell and transform",
                 counter_differences(final_instances, view_instances, "instance", "the final GDS", "the view"))

    # cells below the top
    differences = []
    below = sorted(name for name in final_names.values() if name != old)
    view_below = sorted(name for name in view_names.values() if name != new)
    differences += [f"cell {name} only in the final GDS" for name in sorted(set(below) - set(view_below))]
    differences += [f"cell {name} only in the view" for name in sorted(set(view_below) - set(below))]
    for name in sorted(set(below) & set(view_below)):
        if cell_content(final, final.cell(name), final_names) != cell_content(view, view.cell(name), view_names):
            differences.append(f"cell {name} differs in shapes or instances")
    report.check("gds cells", f"{len(view_below)} cells below the top against {len(below)}, by content", differences)


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = opened(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    root = Group("", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced '}}'")
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "{", "}"):
                end += 1
            if end == len(tokens) or tokens[end] != ";":
                raise Unreadable(f"{path}: attribute {token} has no ';'")
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            try:
                end = tokens.index(")", index)
            except ValueError:
                raise Unreadable(f"{path}: '{token} (' is not closed")
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if after == ";" else end + 1
        else:
            raise Unreadable(f"{path}: cannot read '{token} {following}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def liberty_pins(cell, where):
    pins = {}
    for pin in cell.groups("pin"):
        pins[pin.arguments[0]] = pin.attributes.get("direction")
    for bus in cell.groups("bus"):
        name = bus.arguments[0]
        members = bus.groups("pin")
        if not members:
            raise Unreadable(f"{where}: bus {name} lists no bits")
        for pin in members:
            bit = pin.arguments[0]
            if re.fullmatch(r"\d+", bit):
                bit = f"{name}[{bit}]"
            if not bit.startswith(f"{name}[") or ":" in bit:
                raise Unreadable(f"{where}: bus {name} has a member '{pin.arguments[0]}'")
            pins[bit] = pin.attributes.get("direction", bus.attributes.get("direction"))
    return pins


def compare_liberty(report, path, corner, layout, new):
    root = read_liberty(path)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = library.groups("cell")
    names = [cell.arguments[0] for cell in cells]
    expected_library = f"{new}_{corner}"
    report.check(f"lib {corner} names", f"library {library.arguments[0]}, cell {' '.join(names)}",
                 ([] if library.arguments == [expected_library] else [f"library, expected {expected_library}"])
                 + ([] if names == [new] else [f"cells {names}, expected {new} alone"]))
    if not cells:
        return
    cell = cells[0]

    pins = liberty_pins(cell, path)
    reference = {name: pin["direction"].lower() for name, pin in layout["pins"].items()
                 if pin["use"] not in SUPPLY_USES}
    differences = [f"pin {name} of the DEF is missing" for name in sorted(set(reference) - set(pins))]
    differences += [f"pin {name} is not a DEF signal pin" for name in sorted(set(pins) - set(reference))]
    differences += [f"pin {name}: direction {pins[name]}, DEF {reference[name]}"
                    for name in sorted(set(pins) & set(reference)) if pins[name] != reference[name]]
    report.check(f"lib {corner} pins", f"{len(pins)} pins against the DEF's {len(reference)} signal pins, "
                 "by direction", differences)

    supply = {pg.arguments[0]: pg.attributes.get("pg_type") for pg in cell.groups("pg_pin")}
    reference = {name: PG_TYPES[pin["use"]] for name, pin in layout["pins"].items() if pin["use"] in SUPPLY_USES}
    report.check(f"lib {corner} supply pins", f"{' '.join(sorted(supply))} against the DEF's",
                 [] if supply == reference else [f"pg_pin {supply}, DEF {reference}"])


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_verilog(path):
    text = opened(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = []
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            if module is None or statement:
                raise Unreadable(f"{path}: endmodule out of place")
            modules.append(module)
            module = None
        elif token == ";":
            if module is None and statement[:1] != ["module"]:
                raise Unreadable(f"{path}: '{' '.join(statement[:4])}' outside a module")
            if statement[:1] == ["module"]:
                module = {"name": statement[1], "header": [word for word in statement[3:-1] if word != ","],
                          "ports": {}, "instances": {}, "assigns": []}
            else:
                read_statement(statement, module, path)
            statement = []
        else:
            statement.append(token)
    if module is not None or statement:
        raise Unreadable(f"{path}: the last module is not closed")
    return modules


def read_statement(statement, module, path):
    key = statement[0]
    if key in ("input", "output", "inout"):
        words = [word for word in statement[1:] if word not in ("wire", "reg")]
        width = ""
        if words[0] == "[":
            close = words.index("]")
            width = "".join(words[:close + 1])
            words = words[close + 1:]
        for name in words:
            if name != ",":
                module["ports"][name] = (key, width)
    elif key in ("wire", "reg", "tri", "supply0", "supply1"):
        pass
    elif key == "assign":
        module["assigns"].append(" ".join(statement[1:]))
    else:
        cell = key
        index = 1
        if statement[index] == "#":
            depth = 0
            for index in range(index + 1, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                if depth == 0:
                    break
            index += 1
        while index < len(statement):
            name = statement[index]
            if statement[index + 1] != "(":
                raise Unreadable(f"{path}: cannot read instance '{' '.join(statement[:6])}'")
            depth = 0
            for end in range(index + 1, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
            else:
                raise Unreadable(f"{path}: instance {name} is not closed")
            connections = " ".join(statement[index + 2:end])
            if name in module["instances"]:
                raise Unreadable(f"{path}: instance {name} twice")
            module["instances"][name] = (cell, connections)
            index = end + 1
            if index < len(statement):
                if statement[index] != ",":
                    raise Unreadable(f"{path}: cannot read after instance {name}")
                index += 1


def port_bits(module):
    bits = {}
    for name, (direction, width) in module["ports"].items():
        match = re.fullmatch(r"\[(\d+):(\d+)\]", width)
        if width and not match:
            raise Unreadable(f"port {name}: range {width}")
        base = name[1:] if name.startswith("\\") else name
        if not match:
            bits[base] = direction
            continue
        high, low = int(match.group(1)), int(match.group(2))
        for bit in range(min(high, low), max(high, low) + 1):
            bits[f"{base}[{bit}]"] = direction
    return bits


def compare_verilog(report, final_path, view_path, layout, old, new):
    final_modules = read_verilog(final_path)
    view_modules = read_verilog(view_path)
    if [module["name"] for module in final_modules] != [old]:
        raise Unreadable(f"{final_path}: modules {[module['name'] for module in final_modules]}, expected {old}")
    names = [module["name"] for module in view_modules]
    report.check("netlist module", " ".join(names), [] if names == [new] else [f"modules {names}, expected {new} alone"])
    if len(view_modules) != 1:
        return
    final, view = final_modules[0], view_modules[0]

    differences = []
    if view["header"] != final["header"]:
        differences.append(f"port list ({len(view['header'])}) differs from 6_final.v's ({len(final['header'])})")
    for name in sorted(set(final["ports"]) | set(view["ports"])):
        if final["ports"].get(name) != view["ports"].get(name):
            differences.append(f"port {name}: {view['ports'].get(name)}, 6_final.v {final['ports'].get(name)}")
    report.check("netlist ports", f"{len(view['ports'])} declarations against 6_final.v's {len(final['ports'])}",
                 differences)

    bits = port_bits(view)
    reference = {name: pin["direction"].lower() for name, pin in layout["pins"].items()
                 if pin["use"] not in SUPPLY_USES}
    differences = [f"pin {name} of the DEF is missing" for name in sorted(set(reference) - set(bits))]
    differences += [f"port {name} is not a DEF signal pin" for name in sorted(set(bits) - set(reference))]
    differences += [f"port {name}: {bits[name]}, DEF {reference[name]}"
                    for name in sorted(set(bits) & set(reference)) if bits[name] != reference[name]]
    report.check("netlist port bits", f"{len(bits)} against the DEF's {len(reference)} signal pins, by direction",
                 differences)

    kept = {name: instance for name, instance in final["instances"].items() if not LEFT_OUT.match(instance[0])}
    left_out = len(final["instances"]) - len(kept)
    differences = [f"instance {name} ({kept[name][0]}) of 6_final.v is missing" for name in sorted(set(kept) - set(view["instances"]))]
    differences += [f"instance {name} ({view['instances'][name][0]}) is not in 6_final.v or is fill or tap"
                    for name in sorted(set(view["instances"]) - set(kept))]
    differences += [f"instance {name}: cell {view['instances'][name][0]}, 6_final.v {kept[name][0]}"
                    for name in sorted(set(kept) & set(view["instances"])) if kept[name][0] != view["instances"][name][0]]
    report.check("netlist instances", f"{len(view['instances'])} by name and cell against 6_final.v's "
                 f"{len(final['instances'])} less {left_out} fill and tap cells", differences)

    differences = [f"instance {name}: connections differ from 6_final.v's"
                   for name in sorted(set(kept) & set(view["instances"])) if kept[name][1] != view["instances"][name][1]]
    differences += counter_differences(collections.Counter(final["assigns"]), collections.Counter(view["assigns"]),
                                       "assign", "6_final.v", "the view")
    report.check("netlist connections", f"pins of every common instance and {len(view['assigns'])} assigns "
                 "against 6_final.v", differences)


# parasitics

def compare_spef(report, path, new):
    designs = []
    with opened(path) as text:
        for line in text:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
            match = re.match(r"^\*DESIGN\s+(.*?)\s*$", line)
            if match:
                designs.append(match.group(1))
        else:
            raise Unreadable(f"{path}: no name map or nets after the header")
    report.check("spef design", f"*DESIGN {' '.join(designs)}",
                 [] if designs == [f'"{new}"'] else [f'expected one *DESIGN "{new}"'])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout folder with 6_final.def, 6_final.gds and 6_final.v")
    parser.add_argument("views", help="folder of the renamed views")
    parser.add_argument("old", help="module name of the layout")
    parser.add_argument("new", help="macro name of the views")
    arguments = parser.parse_args()
    old, new = arguments.old, arguments.new

    def final(suffix):
        return os.path.join(arguments.layout, f"6_final.{suffix}")

    def view(suffix):
        return os.path.join(arguments.views, f"{new}{suffix}")

    report = Report()
    try:
        layout = read_def(final("def"))
        report.check("def design", f"{layout['design']} in {final('def')}",
                     [] if layout["design"] == old else [f"expected {old}"])
        origin = layout["die"][:2]
        compare_lef(report, read_lef(view(".lef"), layout["units"], origin), layout, old, new)
        compare_gds(report, final("gds"), view(".gds"), old, new)
        for corner in CORNERS:
            compare_liberty(report, view(f"_{corner}.lib"), corner, layout, new)
        compare_verilog(report, final("v"), view(".v"), layout, old, new)
        compare_spef(report, view(".spef"), new)
    except Unreadable as error:
        print(f"compare_views: FAIL, cannot read {error}")
        return 2

    if report.failed:
        print(f"compare_views: FAIL, {len(report.failed)} of {report.count} comparisons differ: {', '.join(report.failed)}")
        return 1
    print(f"compare_views: PASS, {report.count} comparisons")
    return 0


if __name__ == "__main__":
    sys.exit(main())
