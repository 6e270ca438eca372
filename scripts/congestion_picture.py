# Congestion map of the global routes, written by make picture; the PNG is a generated file
import os
import re

import klayout.db as db
import klayout.lay as lay
import numpy

guides_file = os.environ["CHEST_GUIDES"]
picture = os.environ["CHEST_PICTURE"]
report = os.environ["CHEST_CONGESTION_REPORT"]
run = os.environ["CHEST_PICTURE_RUN"]


# Dump of the route stage
layers = {}
srams = []
keep_outs = []
obstructions = []
guides = []
with open(guides_file) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "die":
            die = [int(word) for word in words[1:]]
        elif words[0] == "gridx":
            grid_x = numpy.array([int(word) for word in words[1:]] + [die[2]])
        elif words[0] == "gridy":
            grid_y = numpy.array([int(word) for word in words[1:]] + [die[3]])
        elif words[0] == "layer":
            tracks = numpy.array(sorted(int(word) for word in words[4:]))
            layers[words[1]] = {"horizontal": words[2] == "HORIZONTAL", "reserve": float(words[3]),
                                "tracks": tracks, "pitch": numpy.median(numpy.diff(tracks))}
        elif words[0] == "keepout":
            keep_outs.append([int(word) for word in words[1:]])
        elif words[0] == "sram":
            srams.append([int(word) for word in words[2:]])
        elif words[0] == "obstruction" and words[1] in layers:
            obstructions.append((words[1], *(int(word) for word in words[2:])))
        elif words[0] == "guide" and words[2] in layers:
            guides.append((int(words[1]), words[2], *(int(word) for word in words[3:])))

if not layers or not guides:
    raise RuntimeError(f"{guides_file}: no routing layers or no guides")

columns = len(grid_x) - 1
rows = len(grid_y) - 1


def span(grid, low, high):
    first = numpy.searchsorted(grid, low, side="right") - 1
    last = numpy.searchsorted(grid, high, side="left") - 1
    return max(first, 0), min(last, len(grid) - 2)


# Capacity: tracks across each gcell, less those under an obstruction (in
# proportion to the length it covers), less the router's reserve on the layer.
# The router holds back more than this in the cell area (13 tracks against 20
# at one gcell it reported), so ratios there read low. Its own overflow gcells
# are marked from its report to make up for it.
capacity = {}
for name, layer in layers.items():
    across_grid, along_grid = (grid_y, grid_x) if layer["horizontal"] else (grid_x, grid_y)
    counts = numpy.histogram(layer["tracks"], bins=across_grid)[0].astype(float)
    free = numpy.tile(counts[:, None], (1, len(along_grid) - 1))
    for obstruction in (o for o in obstructions if o[0] == name):
        x1, y1, x2, y2 = obstruction[1:]
        (across_low, across_high), (along_low, along_high) = ((y1, y2), (x1, x2)) if layer["horizontal"] \
            else ((x1, x2), (y1, y2))
        half = layer["pitch"] / 2
        first, last = span(across_grid, across_low - half, across_high + half)
        start, end = span(along_grid, along_low, along_high)
        for across in range(first, last + 1):
            low = max(across_grid[across], across_low - half)
            high = min(across_grid[across + 1], across_high + half)
            tracks = layer["tracks"]
            blocked = numpy.count_nonzero((tracks > low) & (tracks < high))
            if not blocked:
                continue
            for along in range(start, end + 1):
                covered = min(along_grid[along + 1], along_high) - max(along_grid[along], along_low)
                free[across, along] -= blocked * covered / (along_grid[along + 1] - along_grid[along])
    free = numpy.floor(numpy.clip(free, 0, None) * (1 - layer["reserve"]))
    capacity[name] = free if layer["horizontal"] else free.T

# Usage: each net counts once on every gcell edge its guides run along in the
# layer's direction, and the edge is booked to the gcell on its west or south.
edges = set()
for net, name, x1, y1, x2, y2 in guides:
    first_x, last_x = span(grid_x, x1, x2)
    first_y, last_y = span(grid_y, y1, y2)
    if layers[name]["horizontal"]:
        edges.update((net, name, y, x) for y in range(first_y, last_y + 1) for x in range(first_x, last_x))
    else:
        edges.update((net, name, y, x) for y in range(first_y, last_y) for x in range(first_x, last_x + 1))

usage = {name: numpy.zeros((rows, columns)) for name in layers}
for net, name, y, x in edges:
    usage[name][y, x] += 1


# Ratio per gcell: the busier direction, each summed over its layers
def direction_ratio(horizontal):
    names = [name for name in layers if layers[name]["horizontal"] == horizontal]
    used = sum(usage[name] for name in names)
    room = sum(capacity[name] for name in names)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        return numpy.where(room > 0, used / room, numpy.where(used > 0, numpy.inf, numpy.nan))


ratio = numpy.fmax(direction_ratio(True), direction_ratio(False))
known = ratio[numpy.isfinite(ratio)]
over = numpy.count_nonzero(ratio > 1)
peak = numpy.unravel_index(numpy.nanargmax(numpy.where(numpy.isfinite(ratio), ratio, -1)), ratio.shape)
print(f"congestion_picture: {len(guides)} guides, {len(edges)} net edges, {rows} x {columns} gcells, "
      f"mean {known.mean():.3f}, 99th percentile {numpy.percentile(known, 99):.3f}, peak {ratio[peak]:.3f} "
      f"at gcell ({grid_x[peak[1]] / dbu:.2f}, {grid_y[peak[0]] / dbu:.2f}), {over} gcells over 1")
for y, x in zip(*numpy.nonzero(ratio > 1)):
    print(f"congestion_picture: over 1 at ({grid_x[x] / dbu:.2f}, {grid_y[y] / dbu:.2f}): {ratio[y, x]:.2f}")


# Overflow that the router itself reported for the final global route
with open(report) as lines:
    text = lines.read()
overflows = [(float(match[1]), float(match[2]), float(match[3]), float(match[4]))
             for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)]
if text.count("violation type") != len(overflows):
    raise RuntimeError(f"{report}: a violation without a readable bbox")


# Picture
layout = db.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell("congestion")
width = (die[2] - die[0]) / dbu
height = (die[3] - die[1]) / dbu
text_height = width / 110
font = db.TextGenerator.default_generator()


def text(string, x, y, size=text_height, anchor="left"):
    shapes = font.text(string, layout.dbu, size / 0.7)
    bounds = shapes.bbox()
    shift = {"left": 0, "centre": -bounds.width() // 2, "right": -bounds.width()}[anchor]
    shapes.move(shift, -bounds.height() // 2)
    return shapes.transformed(db.Trans(db.Vector(round(x * dbu), round(y * dbu))))


def outline(x1, y1, x2, y2, thickness):
    ring = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    return ring - ring.sized(-round(thickness * dbu))


overlay = {}
for number, (name, colour) in enumerate([("die", 0xe0e0e0), ("SRAM", 0x90c0ff), ("keep-out", 0xff8030),
                                         ("overflow", 0xffffff), ("labels", 0xffffff)]):
    overlay[name] = (layout.layer(db.LayerInfo(1000 + number, 0, name)), colour)


def shapes(name):
    return top.shapes(overlay[name][0])


line = width / 800
shapes("die").insert(outline(0, 0, width, height, line))
for x1, y1, x2, y2 in srams:
    shapes("SRAM").insert(outline(x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu, 2 * line))
for x1, y1, x2, y2 in keep_outs:
    shapes("keep-out").insert(outline(x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu, 2 * line))
for x1, y1, x2, y2 in overflows:
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    shapes("overflow").insert(outline(x - 2.5, y - 2.5, x + 2.5, y + 2.5, 2 * line))

# Heat map, one pixel a gcell; gcells with no tracks in either direction are left out
pitch_x = (grid_x[-2] - grid_x[0]) / (columns - 1) / dbu
pitch_y = (grid_y[-2] - grid_y[0]) / (rows - 1) / dbu
heat = lay.Image(columns, rows, [float(value) for value in numpy.nan_to_num(ratio, nan=0, posinf=2).ravel()])
heat.pixel_width = pitch_x
heat.pixel_height = pitch_y
heat.trans = db.DCplxTrans()
for y, x in zip(*numpy.nonzero(numpy.isnan(ratio))):
    heat.set_mask(int(x), int(y), False)

scale = [(0.0, 0x14286e), (0.3, 0x1f78b4), (0.6, 0x33a02c), (0.8, 0xf0d020), (0.9, 0xff7f00), (1.0, 0xe31a1a)]


def colour_map(image):
    mapping = image.data_mapping
    mapping.clear_colormap()
    for value, colour in scale:
        mapping.add_colormap_entry(value, colour)
    image.data_mapping = mapping
    image.min_value = 0.0
    image.max_value = 1.0


colour_map(heat)

# Colour bar at the east edge
bar_left = width + 6 * text_height
bar_width = 2 * text_height
steps = 100
bar = lay.Image(1, steps, [step / (steps - 1) for step in range(steps)])
bar.pixel_width = bar_width
bar.pixel_height = height / steps
bar.trans = db.DCplxTrans(db.DVector(bar_left, 0))
colour_map(bar)
shapes("labels").insert(outline(bar_left, 0, bar_left + bar_width, height, line))
for value in (0, 0.25, 0.5, 0.75, 1.0):
    y = value * height
    shapes("labels").insert(db.DBox(bar_left + bar_width, y - line, bar_left + bar_width + text_height / 2,
                                    y + line).to_itype(layout.dbu))
    label = f"{value:g}" if value < 1 else "1 and over"
    shapes("labels").insert(text(label, bar_left + bar_width + text_height, y))
shapes("labels").insert(text("usage / capacity", bar_left, height + 2 * text_height))

# Caption below the die
legend_y = -3 * text_height
caption = [
    f"Global routing of the route stage, {run}: guides per gcell edge over free tracks after the reserve,",
    "the busier of the horizontal (M2, M4, M6) and vertical (M3, M5, M7) layers, 0.57 um gcells",
]
for number, string in enumerate(caption):
    shapes("labels").insert(text(string, 0, legend_y - 1.8 * number * text_height))
x = 0
legend_y -= 4.2 * text_height
legend = [("SRAM", "SRAM"), ("keep-out", "keep-out"), ("overflow", "gcell over capacity in the router's report")]
for name, label in legend:
    shapes(name).insert(outline(x, legend_y - text_height * 0.7, x + 2 * text_height, legend_y + text_height * 0.7,
                                2 * line))
    shapes("labels").insert(text(label, x + 3 * text_height, legend_y))
    x += (len(label) + 7) * text_height * 0.6 / 0.7

view = lay.LayoutView()
view.set_config("background-color", "#14181c")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.insert_image(heat)
view.insert_image(bar)
view.add_missing_layers()
colours = {index: colour for index, colour in overlay.values()}
for node in view.each_layer():
    colour = colours[node.layer_index()]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0

frame = db.DBox(-2 * text_height, legend_y - 2 * text_height, bar_left + 15 * text_height, height + 4 * text_height)
view.zoom_box(frame)
picture_width = 1200
view.save_image(picture, picture_width, round(picture_width * frame.height() / frame.width()))
print(f"congestion_picture: {picture}, {len(overflows)} gcells over capacity in {report}")
