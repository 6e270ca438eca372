# Floorplan and layout pictures of the routed block, drawn by make picture; the PNGs are generated files
import os
import re

import klayout.db as db
import klayout.lay as lay

gds = os.environ["CHEST_PICTURE_GDS"]
design_def = os.environ["CHEST_PICTURE_DEF"]
picture = os.environ["CHEST_PICTURE"]
real_picture = os.environ["CHEST_PICTURE_REAL"]
run = os.environ["CHEST_PICTURE_RUN"]
sram_lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")


# Die, SRAMs, keep-out, pins and spare groups from the DEF
def rect(numbers, scale):
    x1, y1, x2, y2 = (int(n) / scale for n in numbers)
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


die = None
srams = []
blockages = []
pins = []
spares = {}
section = None
pin = None
with open(design_def) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            die = rect(re.findall(r"-?\d+", line), scale)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif words[0] in ("SPECIALNETS", "NETS"):
            break
        elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            srams.append((words[1], words[2], int(placed[1]) / scale, int(placed[2]) / scale, placed[3]))
        elif section == "COMPONENTS" and words[0] == "-" and re.match(r"spare_g\d+_", words[1]):
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            group = spares.setdefault(words[1].split("_")[1], [])
            group.append((int(placed[1]) / scale, int(placed[2]) / scale))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "signal": True}
                pins.append(pin)
            if "USE POWER" in line or "USE GROUND" in line:
                pin["signal"] = False
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if placed:
                pin["x"], pin["y"] = int(placed[1]) / scale, int(placed[2]) / scale
        elif section == "BLOCKAGES" and "RECT" in line:
            blockages.append(rect(re.findall(r"-?\d+", line.split("RECT")[1])[:4], scale))

if die is None or not srams or not blockages:
    raise RuntimeError(f"{design_def}: no DIEAREA, fakeram instances or BLOCKAGES")


# SRAM outlines, sized from the kit's LEF
def macro_size(master):
    with open(os.path.join(sram_lef_folder, master + ".lef")) as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.MULTILINE)
    return float(size[1]), float(size[2])


block_names = {"dmrs": "DM-RS", "ptrs": "PT-RS", "weight": "weights"}
sram_boxes = []
for instance, master, x, y, orientation in srams:
    width, height = macro_size(master)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    words = instance.split(".")[0].removeprefix("u_sram_").split("_")
    label = " ".join([block_names.get(words[0], words[0])] + words[:0:-1])
    sram_boxes.append((db.DBox(x, y, x + width, y + height), label))

# Keep-out as the union of the DEF's blockages
keep_out = blockages[0]
for blockage in blockages[1:]:
    keep_out += blockage

signal_pins = [pin for pin in pins if pin["signal"] and "x" in pin]


# Layout with the wiring and the overlay
view = lay.LayoutView()
view.set_config("background-color", "#14181c")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu
cell_layer = layout.layer(19, 0)

# The default font's capitals are 0.7 units tall on a pitch of 0.6 units.
font = db.TextGenerator.default_generator()
character_width = 0.6 / 0.7


def overlay_layer(number, name):
    return layout.layer(db.LayerInfo(1000 + number, 0, name))


def text(string, x, y, height, rotate=False, anchor="left"):
    shapes = font.text(string, dbu, height / 0.7)
    size = shapes.bbox()
    shift = {"left": 0, "centre": -size.width() // 2, "right": -size.width()}[anchor]
    shapes.move(shift, -size.height() // 2)
    if rotate:
        shapes.transform(db.Trans(db.Trans.R90))
    return shapes.transformed(db.Trans(db.Vector(round(x / dbu), round(y / dbu))))


def box(x1, y1, x2, y2):
    return db.Box(db.DBox(x1, y1, x2, y2).to_itype(dbu))


# Overlay layers, listed from the bottom up
colours = {}
layers = {}
for number, (name, fill, frame, pattern) in enumerate([
        ("SRAM", 0x3068b0, 0x90c0ff, 0),
        ("keep-out", 0xff8030, 0xff8030, 5),
        ("die", 0xe0e0e0, 0xe0e0e0, 1),
        ("pins west", 0xffd020, 0xffd020, 0),
        ("pins east", 0x40d0ff, 0x40d0ff, 0),
        ("pins south", 0xff6060, 0xff6060, 0),
        ("pins north", 0xd070ff, 0xd070ff, 0),
        ("spare groups", 0x40e070, 0x40e070, 0),
        ("labels", 0xffffff, 0xffffff, 0)]):
    layers[name] = overlay_layer(number, name)
    colours[name] = (fill, frame, pattern)

text_height = die.width() / 90

# Die and SRAMs
top.shapes(layers["die"]).insert(db.DBox(die).to_itype(dbu))
for outline, label in sram_boxes:
    top.shapes(layers["SRAM"]).insert(outline.to_itype(dbu))
    tall = outline.height() > outline.width()
    room = (outline.height() if tall else outline.width()) * 0.9
    height = min(text_height, room / (character_width * len(label)))
    top.shapes(layers["labels"]).insert(text(label, outline.center().x, outline.center().y, height, tall, "centre"))

# Spare groups, as squares at the mean of their cells' origins
marker = die.width() / 80
for cells in spares.values():
    x = sum(cell[0] for cell in cells) / len(cells)
    y = sum(cell[1] for cell in cells) / len(cells)
    top.shapes(layers["spare groups"]).insert(box(x - marker / 2, y - marker / 2, x + marker / 2, y + marker / 2))

# Keep-out
top.shapes(layers["keep-out"]).insert(keep_out.to_itype(dbu))
lines = ["keep-out", f"{keep_out.width():g} x {keep_out.height():g} um"]
for number, line in enumerate(lines):
    y = keep_out.bottom - (1.2 + 1.6 * number) * text_height
    top.shapes(layers["labels"]).insert(text(line, keep_out.right - text_height / 2, y, text_height, anchor="right"))

# Pin ticks and edge labels
tick = die.height() / 40
edges = {"west": [], "east": [], "south": [], "north": []}
for pin in signal_pins:
    gaps = {"west": pin["x"] - die.left, "east": die.right - pin["x"],
            "south": pin["y"] - die.bottom, "north": die.top - pin["y"]}
    edges[min(gaps, key=gaps.get)].append(pin)

for edge, edge_pins in edges.items():
    if not edge_pins:
        continue
    shapes = top.shapes(layers["pins " + edge])
    for pin in edge_pins:
        x, y = pin["x"], pin["y"]
        shapes.insert({"west": box(die.left - tick, y - 0.2, die.left, y + 0.2),
                       "east": box(die.right, y - 0.2, die.right + tick, y + 0.2),
                       "south": box(x - 0.2, die.bottom - tick, x + 0.2, die.bottom),
                       "north": box(x - 0.2, die.top, x + 0.2, die.top + tick)}[edge])
    groups = sorted({re.sub(r"_.*", "_*", pin["name"]) for pin in edge_pins})
    label = f"{edge}: {' '.join(groups)} ({len(edge_pins)} pins)"
    along = [pin["y"] if edge in ("west", "east") else pin["x"] for pin in edge_pins]
    middle = (min(along) + max(along)) / 2
    gap = tick + text_height
    if edge == "west":
        shapes.insert(text(label, die.left - gap, middle, text_height, True, "centre"))
    elif edge == "east":
        shapes.insert(text(label, die.right + gap, middle, text_height, True, "centre"))
    elif edge == "south":
        shapes.insert(text(label, middle, die.bottom - gap, text_height, anchor="centre"))
    else:
        shapes.insert(text(label, middle, die.top + gap, text_height, anchor="centre"))

# Legend and scale bar below the die
legend_y = die.bottom - tick - 4 * text_height
swatch = text_height * 1.4
x = die.left
entries = [("SRAM", layers["SRAM"]), ("keep-out", layers["keep-out"]), ("standard cells (M1)", cell_layer),
           ("die", layers["die"])]
if spares:
    entries.append(("spares", layers["spare groups"]))
for name, layer in entries:
    top.shapes(layer).insert(box(x, legend_y - swatch / 2, x + 2 * swatch, legend_y + swatch / 2))
    top.shapes(layers["labels"]).insert(text(name, x + 2.6 * swatch, legend_y, text_height))
    x += 2.6 * swatch + (len(name) + 4) * character_width * text_height

bar = 10 ** len(str(int(die.width() / 5))) / 10
bar *= 5 if 5 * bar <= die.width() / 4 else 2 if 2 * bar <= die.width() / 4 else 1
bar_right = die.right
top.shapes(layers["labels"]).insert(box(bar_right - bar, legend_y - text_height * 0.25,
                                        bar_right, legend_y + text_height * 0.25))
top.shapes(layers["labels"]).insert(text(f"{bar:g} um", bar_right - bar - text_height, legend_y, text_height,
                                         anchor="right"))

# Layer properties
view.add_missing_layers()
for node in view.each_layer():
    node.visible = False
overlay = {layers[name]: name for name in layers}
for node in view.each_layer():
    if node.layer_index() in overlay:
        fill, frame, pattern = colours[overlay[node.layer_index()]]
        node.visible = True
        node.fill_color = fill
        node.frame_color = frame
        node.width = 2 if fill != frame else 1
        node.dither_pattern = pattern
    elif node.layer_index() == cell_layer:
        node.visible = True
        node.fill_color = 0x3a4048
        node.frame_color = 0x3a4048
        node.dither_pattern = 0

# Frame and image size
frame = db.DBox(die.left - tick - 3 * text_height, legend_y - 2 * text_height,
                die.right + tick + 3 * text_height, die.top + tick + 2 * text_height)
view.zoom_box(frame)
width = 1200
view.save_image(picture, width, round(width * frame.height() / frame.width()))
print(f"layout_picture: {picture}, {len(sram_boxes)} SRAMs, {len(signal_pins)} signal pins, keep-out {keep_out}, "
      f"{len(spares)} spare groups")


# Real layout: cells and signal wiring from the GDS, with the SRAM and keep-out outlines
view = lay.LayoutView()
view.set_config("background-color", "#101316")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# Metal layers of the kit's GDS, listed from the bottom up
metals = [("cells (M1)", 19, 0x59616b), ("M2", 20, 0x3c78d8), ("M3", 30, 0x2ca02c), ("M4", 40, 0xd62728),
          ("M5", 50, 0xff9f1c), ("M6", 60, 0x9467bd), ("M7", 70, 0x17becf)]
metal_layers = {layout.layer(number, 0): colour for name, number, colour in metals}
boundary_layer = layout.layer(100, 0)
outline_layers = {}
for number, (name, colour) in enumerate([("SRAM", 0xffffff), ("keep-out", 0xffff40), ("die", 0xc0c0c0),
                                         ("labels", 0xffffff)]):
    outline_layers[name] = (layout.layer(db.LayerInfo(2000 + number, 0, name)), colour)


def outline(rectangle, thickness):
    ring = db.Region(db.DBox(rectangle).to_itype(dbu))
    return ring - ring.sized(-round(thickness / dbu))


def shapes(name):
    return top.shapes(outline_layers[name][0])


# Window of the logic strip, shown thirty times larger east of the die
window_size = 4
window_centre = db.DPoint(die.left + 0.3 * die.width(), die.bottom + 0.25 * die.height())
window = db.DBox(window_centre.x - window_size / 2, window_centre.y - window_size / 2,
                 window_centre.x + window_size / 2, window_centre.y + window_size / 2)
magnify = 30
inset = db.DBox(die.right + 4 * text_height, die.top - window_size * magnify,
                die.right + 4 * text_height + window_size * magnify, die.top)
window_cell = layout.clip(top.cell_index(), window.to_itype(dbu))
top.insert(db.DCellInstArray(window_cell, db.DCplxTrans(magnify, 0, False, inset.p1 - window.p1 * magnify)))
view.max_hier()

line = die.width() / 600
shapes("die").insert(outline(die, line / 2))
shapes("labels").insert(outline(window, line))
shapes("labels").insert(outline(inset, line))
window_lines = [f"{window_size} x {window_size} um window", f"at ({window.left:g}, {window.bottom:g}) um,",
                f"{magnify} times"]
for number, string in enumerate(window_lines):
    shapes("labels").insert(text(string, inset.left, inset.bottom - (1.5 + 1.6 * number) * text_height, text_height))
shapes("keep-out").insert(outline(keep_out, line))
for rectangle, label in sram_boxes:
    shapes("SRAM").insert(outline(rectangle, line))
    tall = rectangle.height() > rectangle.width()
    room = (rectangle.height() if tall else rectangle.width()) * 0.9
    height = min(text_height, room / (character_width * len(label)))
    shapes("labels").insert(text(label, rectangle.center().x, rectangle.center().y, height, tall, "centre"))

# Legend and caption below the die
legend_y = die.bottom - 2.5 * text_height
swatch = text_height * 1.4
x = die.left
entries = [("cell outlines", boundary_layer)] + [(name, layout.layer(number, 0)) for name, number, colour in metals]
entries += [("SRAM", outline_layers["SRAM"][0]), ("keep-out", outline_layers["keep-out"][0])]
for name, layer in entries:
    swatch_box = db.DBox(x, legend_y - swatch / 2, x + 2 * swatch, legend_y + swatch / 2)
    if name in ("SRAM", "keep-out"):
        top.shapes(layer).insert(outline(swatch_box, line))
    else:
        top.shapes(layer).insert(swatch_box.to_itype(dbu))
    shapes("labels").insert(text(name, x + 2.6 * swatch, legend_y, text_height))
    x += 2.6 * swatch + (len(name) + 3) * character_width * text_height
caption_y = legend_y - 2.2 * text_height
shapes("labels").insert(text(f"Final layout, {run}: standard cells by their M1, signal and clock wires on M2 to M7",
                             die.left, caption_y, text_height))

# Layer list from the bottom up, since a later layer is drawn over an earlier one
view.clear_layers()
drawn = [(boundary_layer, 0x3a424c, 1)] + [(index, colour, 0) for index, colour in metal_layers.items()]
drawn += [(index, colour, 0) for index, colour in outline_layers.values()]
for index, colour, pattern in drawn:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

frame = db.DBox(die.left - 2 * text_height, caption_y - 2 * text_height, inset.right + 2 * text_height,
                die.top + 2 * text_height)
view.zoom_box(frame)
view.save_image(real_picture, width, round(width * frame.height() / frame.width()))
print(f"layout_picture: {real_picture}, layers M1 to M7 of {gds}")
