import os
import sys

import klayout.db as db
import klayout.lay as lay

text_path, picture = sys.argv[1], sys.argv[2]

COLOURS = ["#e6194b", "#0057e7", "#1a9850", "#f58231", "#911eb4", "#00a3a3", "#9a6324", "#f032e6"]
WIDTH = 900
HEIGHT = 1000
TEXT_PIXELS = 14
LINE_PIXELS = 21
MARGIN_PIXELS = 20
DRIVER_PIXELS = 9
SINK_PIXELS = 3.5


def fail(message):
    sys.exit(f"clock picture: FAIL {message}")


# READ RECTANGLES
database = None
core = None
macros = []
nets = {}
with open(text_path) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "database" and len(fields) == 2:
                database = os.path.basename(fields[1])
            elif kind == "core" and len(fields) == 5:
                core = db.DBox(*map(float, fields[1:]))
            elif kind == "macro" and len(fields) == 6:
                macros.append(db.DBox(*map(float, fields[2:])))
            elif kind == "net" and len(fields) == 9:
                net = nets.setdefault(int(fields[1]), {"shapes": [], "driver": [], "sink": []})
                net.update(name=fields[2], detour=float(fields[3]), length=float(fields[4]),
                           tree=float(fields[6]), fanout=int(fields[7]), source=fields[8])
            elif kind in ("guide", "wire") and len(fields) == 7:
                net = nets.setdefault(int(fields[1]), {"shapes": [], "driver": [], "sink": []})
                net["shapes"].append(db.DBox(*map(float, fields[3:])))
            elif kind in ("driver", "sink") and len(fields) == 4:
                net = nets.setdefault(int(fields[1]), {"shapes": [], "driver": [], "sink": []})
                net[kind].append(db.DPoint(float(fields[2]), float(fields[3])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"line {number} of {text_path} not understood: {line.strip()}")

if database is None or core is None:
    fail(f"no database or core line in {text_path}")
if not macros:
    fail(f"no macro in {text_path}")
if not nets:
    fail(f"no net in {text_path}")
if sorted(nets) != list(range(1, len(nets) + 1)):
    fail(f"nets in {text_path} are not ranked 1 to {len(nets)}")
if len(nets) > len(COLOURS):
    fail(f"{len(nets)} nets, but only {len(COLOURS)} colours to tell them apart")
for rank, net in sorted(nets.items()):
    if "name" not in net or not net["shapes"] or len(net["driver"]) != 1 or not net["sink"]:
        fail(f"net {rank} lacks its name, route shapes, single driver or sinks in {text_path}")

# SCALE
# Title and key above the core, the table of nets and a note below it
SOURCES = {"guides": "global-route guides", "wires": "routed wires", "special": "special wires"}
above_pixels = 2 * LINE_PIXELS
below_pixels = (len(nets) + 2.5) * LINE_PIXELS
scale = max(core.height() / (HEIGHT - above_pixels - below_pixels - 3 * MARGIN_PIXELS),
            core.width() / (WIDTH - 2 * MARGIN_PIXELS))
top = core.top + (above_pixels + 2 * MARGIN_PIXELS) * scale
left = core.center().x - WIDTH / 2 * scale
view_box = db.DBox(left, top - HEIGHT * scale, left + WIDTH * scale, top)
text_height = TEXT_PIXELS * scale
text_left = left + MARGIN_PIXELS * scale


def above(line):
    return core.top + (MARGIN_PIXELS + above_pixels - (line + 0.8) * LINE_PIXELS) * scale


def below(line):
    return core.bottom - (MARGIN_PIXELS + (line + 0.8) * LINE_PIXELS) * scale


# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("clock_routes")


def write(text, x, y, target, halign=db.HAlign.HAlignLeft):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = text_height
    label.halign = halign
    top_cell.shapes(target).insert(label)


def diamond(point, radius):
    return db.DPolygon([point + db.DVector(radius, 0), point + db.DVector(0, radius),
                        point - db.DVector(radius, 0), point - db.DVector(0, radius)])


# Nets in reverse, so that the worst one is drawn on top
core_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)
net_layers = {rank: [layout.layer(10 + rank, datatype) for datatype in range(3)]
              for rank in sorted(nets, reverse=True)}
top_cell.shapes(core_layer).insert(core)
for box in macros:
    top_cell.shapes(macro_layer).insert(box)

sources = " and ".join(SOURCES[source] for source in sorted({net["source"] for net in nets.values()}))
write(f"core_clk nets with the largest detour: {sources} in {database}", text_left, above(0), label_layer)
write("diamond: driver, square: sink, grey: macro", text_left, above(1), label_layer)
scale_bar = db.DBox(core.right - 500, above(1), core.right, above(1) + 0.25 * text_height)
top_cell.shapes(label_layer).insert(scale_bar)
write("500 um", scale_bar.left - 0.5 * text_height, above(1), label_layer, db.HAlign.HAlignRight)

# Each rank label goes to the first place round its driver that no route, pin or earlier label covers
taken = db.Region()
for rank, net in sorted(nets.items()):
    route_layer, pin_layer, _ = net_layers[rank]
    region = db.Region()
    for box in net["shapes"]:
        region.insert(box.to_itype(layout.dbu))
    top_cell.shapes(route_layer).insert(region.merged())
    taken += region
    driver = net["driver"][0]
    marks = [diamond(driver, DRIVER_PIXELS * scale)]
    marks += [db.DPolygon(db.DBox(sink, sink).enlarged(SINK_PIXELS * scale, SINK_PIXELS * scale))
              for sink in net["sink"]]
    for mark in marks:
        top_cell.shapes(pin_layer).insert(mark)
        taken.insert(mark.to_itype(layout.dbu))

for rank, net in sorted(nets.items()):
    driver = net["driver"][0]
    size = db.DVector(0.7 * text_height * len(str(rank)), text_height)
    for step in range(8):
        reach = (DRIVER_PIXELS + 3) * scale + step * 0.5 * text_height
        corners = [driver + db.DVector(-size.x / 2, reach), driver + db.DVector(reach, reach),
                   driver + db.DVector(-reach - size.x, reach), driver + db.DVector(reach, -size.y / 2),
                   driver + db.DVector(-reach - size.x, -size.y / 2),
                   driver + db.DVector(-size.x / 2, -reach - size.y)]
        free = [corner for corner in corners
                if taken.interacting(db.Region(db.DBox(corner, corner + size).to_itype(layout.dbu))).is_empty()]
        if free:
            break
    corner = (free or corners)[0]
    taken.insert(db.DBox(corner, corner + size).to_itype(layout.dbu))
    write(str(rank), corner.x, corner.y, net_layers[rank][2])

# TABLE
columns = [(text_left + 560 * scale, "detour um", "detour"), (text_left + 670 * scale, "route um", "length"),
           (text_left + 770 * scale, "tree um", "tree"), (text_left + 840 * scale, "sinks", "fanout")]
write("net", text_left + 3.0 * text_height, below(0), label_layer)
for x, heading, key in columns:
    write(heading, x, below(0), label_layer, db.HAlign.HAlignRight)
for rank, net in sorted(nets.items()):
    swatch = db.DBox(text_left, below(rank), text_left + 1.2 * text_height, below(rank) + 0.8 * text_height)
    top_cell.shapes(net_layers[rank][0]).insert(swatch)
    write(str(rank), text_left + 1.6 * text_height, below(rank), label_layer)
    write(net["name"], text_left + 3.0 * text_height, below(rank), label_layer)
    for x, heading, key in columns:
        write(f"{net[key]:.0f}", x, below(rank), label_layer, db.HAlign.HAlignRight)
write("detour: route length less the rectilinear spanning tree of the pins", text_left, below(len(nets) + 1),
      label_layer)

# DRAWING
# Texts in a scalable sans font at their own size, in their layer's frame colour. Routed wires are
# thinner than a pixel, so their outline is drawn wider.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
styles = {(1, 0): ("#000000", "#000000", 1, 2), (2, 0): ("#c0c0c0", "#808080", 0, 1),
          (3, 0): ("#000000", "#000000", 0, 0)}
for rank in nets:
    colour = COLOURS[rank - 1]
    styles[(10 + rank, 0)] = (colour, colour, 0, 2 if nets[rank]["source"] == "wires" else 1)
    styles[(10 + rank, 1)] = (colour, "#000000", 0, 1)
    styles[(10 + rank, 2)] = (colour, colour, 0, 1)
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    fill, frame, pattern, width = styles[(node.source_layer, node.source_datatype)]
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    properties.next()
view.save_image_with_options(picture, WIDTH, HEIGHT, 0, 2, 0, view_box, False)
print(f"clock picture: wrote {picture}")
