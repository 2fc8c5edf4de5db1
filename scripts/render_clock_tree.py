# Picture of the clk tree from its text dump (klayout -b -r, with tree, out, width and caption given by -rd)
import re

import klayout.db as db
import klayout.lay as lay

# Tree dump
core = None
macros = []
cells = {}
wires = []
with open(tree) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "core":
            core = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "macro":
            macros.append(db.DBox(*map(float, fields[2:6])))
        elif fields[0] == "cell":
            cells[fields[1]] = db.DPoint(float(fields[2]), float(fields[3]))
        elif fields[0] == "wire":
            depth, kind = int(fields[1]), fields[2]
            start = db.DPoint(float(fields[3]), float(fields[4]))
            end = db.DPoint(float(fields[5]), float(fields[6]))
            wires.append((depth, kind, start, end, fields[8], fields[9]))
if core is None or not wires:
    raise RuntimeError("no core or no clock wires in " + tree)

# Cells behind a clock gate
parents = {}
gates = set()
for depth, kind, start, end, driver, load in wires:
    if kind in ("buffer", "gate"):
        parents[load] = driver
    if kind == "gate":
        gates.add(load)


def behind_gate(name):
    while name in parents:
        if name in gates:
            return True
        name = parents[name]
    return False


# Wire classes, drawn in this order
classes = ["leaf", "gated", "tree", "forwarded", "macro", "trunk"]
trunk_cells = {"u_pad_clk", "clk_pad_buffer", "clk_split", "clk_north_root", "clk_south_root"}
forwarded = re.compile(r"^(tx_clock_|tx_clk_delay_|early_clock_leaf_)|u_tx_clk_inv$")


def wire_class(kind, driver, load):
    if driver.startswith("macro_clock_") or load.startswith("macro_clock_"):
        return "macro"
    if forwarded.search(driver) or forwarded.search(load):
        return "forwarded"
    if driver in trunk_cells:
        return "trunk"
    if kind in ("register", "other"):
        return "leaf"
    if behind_gate(driver):
        return "gated"
    return "tree"


counts = dict((name, 0) for name in classes)
for depth, kind, start, end, driver, load in wires:
    counts[wire_class(kind, driver, load)] += 1
print("render_clock_tree: " + ", ".join("%s %d" % (name, counts[name]) for name in classes))

# View box around the core and every wire end
extent = db.DBox(core)
for depth, kind, start, end, driver, load in wires:
    extent += start
    extent += end
size_x = int(width)
scale = (extent.width() + 160.0) / size_x
legend_band = 34 * scale
caption_band = 34 * scale
view_box = db.DBox(extent.left - 80.0, extent.bottom - 60.0 - legend_band - caption_band,
                   extent.right + 80.0, extent.top + 60.0)
size_y = int(round(view_box.height() / scale))

layout = db.Layout()
layout.dbu = 0.001
dbu = layout.dbu
top = layout.create_cell("clock_tree")
font = db.TextGenerator.default_generator()


# Text as polygons, because Qt fonts are not available in batch mode
def text_region(text, height_um, center):
    magnification = height_um / font.dheight()
    region = font.text(text, dbu, magnification)
    box = region.bbox()
    shift = db.Vector(int(center.x / dbu) - box.center().x, int(center.y / dbu) - box.center().y)
    return region.moved(shift)


layer_numbers = dict((name, number) for number, name in enumerate(
    ["core", "macro_box"] + classes + ["marker", "plate", "label", "caption"]))
layers = dict((name, layout.layer(db.LayerInfo(1000 + number, 0))) for name, number in layer_numbers.items())

# Core and macros
top.shapes(layers["core"]).insert(core)
for box in macros:
    top.shapes(layers["macro_box"]).insert(box)

# Wires, thicker towards the trunk
# Widths are in pixels less the one-pixel outline that every path gets.
wire_widths = {"leaf": 0.1, "gated": 0.1, "tree": 0.6, "forwarded": 1.2, "macro": 1.6, "trunk": 2.6}
for depth, kind, start, end, driver, load in wires:
    if start.distance(end) < 0.5:
        continue
    name = wire_class(kind, driver, load)
    top.shapes(layers[name]).insert(db.DPath([start, end], wire_widths[name] * scale))

# Trunk cells, with labels for the split, the roots and the macro trunks
marker_half = 3.5 * scale
for name, point in cells.items():
    top.shapes(layers["marker"]).insert(db.DBox(point.x - marker_half, point.y - marker_half,
                                                 point.x + marker_half, point.y + marker_half))

label_height = 13 * scale
labels = []
for name in sorted(cells):
    if name in ("clk_split", "clk_north_root", "clk_south_root"):
        labels.append((name.replace("clk_", "").replace("_", " "), cells[name]))
    elif name.startswith("macro_clock_trunk_"):
        labels.append(("macro trunk " + name.rsplit("_", 1)[1], cells[name]))

# Each label takes the first place beside its cell that is clear of the labels before it
taken = [db.DBox(point.x - marker_half, point.y - marker_half, point.x + marker_half, point.y + marker_half)
         for point in cells.values()]
gap = 6 * scale
for text, point in labels:
    size = text_region(text, label_height, db.DPoint(0, 0)).bbox().to_dtype(dbu)
    half_x = size.width() / 2 + 3 * scale
    half_y = size.height() / 2 + 3 * scale
    places = []
    for step in (0, 1, 2, 3):
        shift = step * (2 * half_y + scale)
        places += [db.DPoint(point.x + gap + half_x, point.y + shift), db.DPoint(point.x - gap - half_x, point.y + shift),
                   db.DPoint(point.x + gap + half_x, point.y - shift), db.DPoint(point.x - gap - half_x, point.y - shift)]
    place = places[0]
    for candidate in places:
        plate = db.DBox(candidate.x - half_x, candidate.y - half_y, candidate.x + half_x, candidate.y + half_y)
        if not any(plate.overlaps(other) for other in taken) and view_box.contains(plate.p1) and view_box.contains(plate.p2):
            place = candidate
            break
    plate = db.DBox(place.x - half_x, place.y - half_y, place.x + half_x, place.y + half_y)
    taken.append(plate)
    top.shapes(layers["plate"]).insert(plate)
    top.shapes(layers["label"]).insert(text_region(text, label_height, place))

# Legend below the core
legend = [("trunk", "trunk, band roots"), ("macro", "macro branches"), ("forwarded", "tx, early leaves"),
          ("tree", "band trees"), ("gated", "gated trees"), ("leaf", "register leaves")]
legend_y = extent.bottom - 60.0 - legend_band / 2
legend_height = 10 * scale
swatch = 24 * scale
spacing = 20 * scale
entries = [(name, label, text_region(label, legend_height, db.DPoint(0, 0)).bbox().width() * dbu)
           for name, label in legend]
total = sum(swatch + 5 * scale + label_width for name, label, label_width in entries) + spacing * (len(entries) - 1)
x = view_box.center().x - total / 2
for name, label, label_width in entries:
    swatch_path = db.DPath([db.DPoint(x, legend_y), db.DPoint(x + swatch, legend_y)], max(wire_widths[name], 1.6) * scale)
    top.shapes(layers[name]).insert(swatch_path)
    x += swatch + 5 * scale
    top.shapes(layers["label"]).insert(text_region(label, legend_height, db.DPoint(x + label_width / 2, legend_y)))
    x += label_width + spacing

# Caption
caption_center = db.DPoint(view_box.center().x, view_box.bottom + caption_band / 2)
caption_height = 15 * scale
caption_width = text_region(caption, caption_height, caption_center).bbox().width() * dbu
caption_height *= min(1.0, 0.94 * view_box.width() / caption_width)
top.shapes(layers["caption"]).insert(text_region(caption, caption_height, caption_center))

# Layer styles, later entries drawn on top
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(name, fill, frame, dither=0, line_width=1):
    node = lay.LayerProperties()
    node.source = "%d/0" % (1000 + layer_numbers[name])
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


show("core", 0xffffff, 0x505050, 1, 1)
show("macro_box", 0xdcdcdc, 0xa8a8a8)
show("leaf", 0xbcd2e2, 0xbcd2e2)
show("gated", 0x6fa8c8, 0x6fa8c8)
show("tree", 0x1d5f73, 0x1d5f73)
show("forwarded", 0xe8860c, 0xe8860c)
show("macro", 0x6a2bb5, 0x6a2bb5)
show("trunk", 0xd0202a, 0xd0202a)
show("marker", 0x101010, 0xffffff)
show("plate", 0xffffff, 0x808080)
show("label", 0x101010, 0x101010)
show("caption", 0x202020, 0x202020)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(view_box)
view.save_image(out, size_x, size_y)
