import itertools
import os
import sys

import klayout.db as db
import klayout.lay as lay

text_path, picture = sys.argv[1], sys.argv[2]
run = sys.argv[3] if len(sys.argv) > 3 else ""

WIDTH = 900
HEIGHT = 1000
TEXT_PIXELS = 20
LINE_PIXELS = 28
MARGIN_PIXELS = 20
WIRE_PIXELS = 2.0
SPINE_PIXELS = 4.0
GATE_PIXELS = 3.5
ROOT_PIXELS = 8.0

# Parts in drawing order, bottom first. The gated trees take the three colours in turn, by gate.
PARTS = {
    "north": ("north register tree", ["#0057e7"]),
    "south": ("south register tree", ["#1a9850"]),
    "gated": ("gated trees", ["#e6194b", "#f58231", "#f032e6"]),
    "macro": ("macro clock tree", ["#9a6324"]),
    "spine": ("trunk, spine and half roots", ["#000000"]),
}


def fail(message):
    sys.exit(f"clock tree picture: FAIL {message}")


# READ SHAPES
if not os.path.isfile(text_path):
    fail(f"no shape list {text_path}")
database = None
core = None
macros = []
nets = {}
shapes = {}
gates = {}
roots = {}
with open(text_path) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "database" and len(fields) == 2:
                database = fields[1]
            elif kind == "core" and len(fields) == 5:
                core = db.DBox(*map(float, fields[1:]))
            elif kind == "macro" and len(fields) == 6:
                macros.append(db.DBox(*map(float, fields[2:])))
            elif kind == "net" and len(fields) == 7 and fields[2] in PARTS:
                nets[int(fields[1])] = {"part": fields[2], "gate": int(fields[3]), "sinks": int(fields[4]),
                                        "pins": int(fields[5]), "name": fields[6]}
            elif kind == "wire" and len(fields) == 7:
                shapes.setdefault(int(fields[1]), []).append(db.DBox(*map(float, fields[3:])))
            elif kind == "gate" and len(fields) == 5:
                gates[int(fields[1])] = db.DPoint(float(fields[3]), float(fields[4]))
            elif kind == "root" and len(fields) == 4:
                roots[fields[1]] = db.DPoint(float(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"line {number} of {text_path} not understood: {line.strip()}")

if database is None or core is None:
    fail(f"no database or core line in {text_path}")
if not macros:
    fail(f"no macro in {text_path}")
if len(roots) != 2:
    fail(f"{len(roots)} half roots in {text_path}, not 2")
if not nets:
    fail(f"no net in {text_path}")
missing = [net["name"] for index, net in nets.items() if index not in shapes and net["pins"] > 1]
if missing:
    fail(f"{len(missing)} nets without wires in {text_path} ({', '.join(missing[:5])})")
if set(shapes) - set(nets):
    fail(f"wires of unlisted nets in {text_path}")
gate_numbers = {net["gate"] for net in nets.values() if net["part"] == "gated"}
if gate_numbers != set(gates):
    fail(f"{len(gates)} clock gates in {text_path}, but gated nets below {len(gate_numbers)}")
counts = {part: [0, 0] for part in PARTS}
for net in nets.values():
    counts[net["part"]][0] += 1
    counts[net["part"]][1] += net["sinks"]
for part in ("north", "south", "macro"):
    if counts[part][1] == 0:
        fail(f"no clock pin on the {PARTS[part][0]} in {text_path}")

# SCALE
# Title above the core and key below it, with the trunk outside the core in view
extent = db.DBox(core)
for boxes in shapes.values():
    for box in boxes:
        extent += box
above_pixels = LINE_PIXELS
below_pixels = (len(PARTS) + 2.5) * LINE_PIXELS
scale = max(extent.height() / (HEIGHT - above_pixels - below_pixels - 3 * MARGIN_PIXELS),
            extent.width() / (WIDTH - 2 * MARGIN_PIXELS))
top = extent.top + (above_pixels + 2 * MARGIN_PIXELS) * scale
left = extent.center().x - WIDTH / 2 * scale
view_box = db.DBox(left, top - HEIGHT * scale, left + WIDTH * scale, top)
text_height = TEXT_PIXELS * scale
text_left = left + MARGIN_PIXELS * scale


def below(line):
    return extent.bottom - (MARGIN_PIXELS + (line + 0.8) * LINE_PIXELS) * scale


# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("clock_tree")

styles = {}
layer_numbers = itertools.count(1)


def new_layer(fill, frame, pattern=0, width=0):
    number = next(layer_numbers)
    styles[number] = (fill, frame, pattern, width)
    return layout.layer(number, 0)


def write(text, x, y, halign=db.HAlign.HAlignLeft):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = text_height
    label.halign = halign
    top_cell.shapes(text_layer).insert(label)


def dot(point, radius):
    return db.DPolygon.ellipse(db.DBox(point, point).enlarged(radius, radius), 32).to_itype(layout.dbu)


core_layer = new_layer("#ffffff", "#000000", 1, 2)
macro_layer = new_layer("#c8c8c8", "#808080", 0, 1)
top_cell.shapes(core_layer).insert(core)
for box in macros:
    top_cell.shapes(macro_layer).insert(box)

# Wires are far thinner than a pixel, so each is widened to a pen of a few pixels
part_layers = {part: [new_layer(colour, colour) for colour in colours] for part, (_, colours) in PARTS.items()}
regions = {part: [db.Region() for _ in colours] for part, (_, colours) in PARTS.items()}
for index, net in nets.items():
    part = net["part"]
    shade = (net["gate"] - 1) % len(regions[part]) if part == "gated" else 0
    for box in shapes.get(index, []):
        regions[part][shade].insert(box.to_itype(layout.dbu))
for part, shades in regions.items():
    pen = (SPINE_PIXELS if part == "spine" else WIRE_PIXELS) * scale / layout.dbu
    for layer, region in zip(part_layers[part], shades):
        top_cell.shapes(layer).insert(region.merged().sized(round(pen / 2)))

gate_layer = new_layer("#000000", "#ffffff", 0, 1)
root_layer = new_layer("#000000", "#ffffff", 0, 2)
for point in gates.values():
    top_cell.shapes(gate_layer).insert(dot(point, GATE_PIXELS * scale))
for point in roots.values():
    top_cell.shapes(root_layer).insert(dot(point, ROOT_PIXELS * scale))

# TITLE AND KEY
text_layer = new_layer("#000000", "#000000")
title_y = extent.top + (MARGIN_PIXELS + 0.2 * LINE_PIXELS) * scale
source = f"{run} ({os.path.basename(database)})" if run else database
write(f"core_clk clock tree of {source}", text_left, title_y)

columns = [(text_left + 680 * scale, "nets", 0), (text_left + 830 * scale, "sinks", 1)]
for x, heading, _ in columns:
    write(heading, x, below(0), db.HAlign.HAlignRight)
for line, (part, (label, colours)) in enumerate(PARTS.items(), 1):
    swatch_width = 1.8 * text_height / len(colours)
    for shade, layer in enumerate(part_layers[part]):
        x = text_left + shade * swatch_width
        top_cell.shapes(layer).insert(db.DBox(x, below(line), x + swatch_width, below(line) + 0.7 * text_height))
    if part == "gated":
        label += f" of {len(gates)} gates"
    write(label, text_left + 2.5 * text_height, below(line))
    for x, _, column in columns:
        write(f"{counts[part][column]:,}", x, below(line), db.HAlign.HAlignRight)

key_y = below(len(PARTS) + 1)
for radius, x, label, layer in ((GATE_PIXELS, 0.9, "clock gate", gate_layer), (ROOT_PIXELS, 13.0, "half root", root_layer)):
    centre = db.DPoint(text_left + x * text_height, key_y + 0.35 * text_height)
    top_cell.shapes(layer).insert(dot(centre, radius * scale))
    write(label, centre.x + 1.6 * text_height, key_y)
scale_bar = db.DBox(text_left + 830 * scale - 500, key_y, text_left + 830 * scale, key_y + 0.25 * text_height)
top_cell.shapes(text_layer).insert(scale_bar)
write("500 um", scale_bar.left - 0.5 * text_height, key_y, db.HAlign.HAlignRight)

# DRAWING
# A layer of higher number is drawn over those below it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    fill, frame, pattern, width = styles[node.source_layer]
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    properties.next()
view.save_image_with_options(picture, WIDTH, HEIGHT, 0, 2, 0, view_box, False)
for part, (label, _) in PARTS.items():
    print(f"clock tree picture: {label}: {counts[part][0]} nets, {counts[part][1]} sinks")
print(f"clock tree picture: {len(gates)} clock gates")
print(f"clock tree picture: wrote {picture}")
