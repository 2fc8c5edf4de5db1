# README picture of the final layout (klayout -b -r, with def_file, lefs, out, width and caption given by -rd,
# and optionally marks, instance names to ring)
import re

import klayout.db as db
import klayout.lay as lay

# Load DEF with instance names
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.read_lef_with_def = False
# Build every cell from its LEF, because cells with a FOREIGN record otherwise stay empty
# and are drawn as ghost cells labelled with their names.
config.macro_resolution_mode = 1
config.instance_property_name = "name"
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = layout.layer(db.LayerInfo(20, 0))
die = top.dbbox_per_layer(outline)

# Macro units and pad ring cells
weight_master = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
angle_master = "RM_IHPSG13_1P_256x32_c2_bm_bist"
marked = set(globals().get("marks", "").split())
mark_boxes = []
units = []
pad_boxes = []
filler_boxes = []
bond_boxes = []
core = db.DBox()
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property("name") or ""
    box = instance.cell.dbbox_per_layer(outline).transformed(instance.dcplx_trans)
    if name in marked:
        mark_boxes.append((name, box))
    if master == weight_master:
        slot = re.search(r"g_slot\\?\[(\d+)\\?\]\.u_wgt|u_wgt_(\d+)", name)
        dem = re.search(r"u_dem_([ab])([01])", name)
        if slot:
            units.append(("W" + (slot.group(1) or slot.group(2)), box))
        elif dem:
            units.append(("DEM " + dem.group(1).upper() + dem.group(2), box))
        else:
            raise RuntimeError("no unit for macro " + name)
    elif master == angle_master:
        angle = re.search(r"u_ang_([ab])", name)
        if not angle:
            raise RuntimeError("no unit for macro " + name)
        units.append(("ANG " + angle.group(1).upper(), box))
    elif master.startswith("bondpad"):
        bond_boxes.append(box)
    elif master.startswith("sg13g2_Filler"):
        filler_boxes.append(box)
    elif master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner"):
        pad_boxes.append(box)
    elif master.startswith("sg13g2_"):
        core += box

labels = sorted(label for label, box in units)
missing_marks = marked - {name for name, box in mark_boxes}
if missing_marks:
    raise RuntimeError("instances to mark not in the layout: " + ", ".join(sorted(missing_marks)))
print("render_chip: %s, %d pad cells, %d bond pads" % (", ".join(labels), len(pad_boxes), len(bond_boxes)))
missing = {"DEM A0", "DEM A1", "DEM B0", "DEM B1", "ANG A", "ANG B"} - set(labels)
if missing or len(set(labels)) != len(labels) or not labels[-1].startswith("W"):
    raise RuntimeError("macro labels incomplete or repeated: " + ", ".join(labels))
if not pad_boxes or not bond_boxes or core.empty():
    raise RuntimeError("no pad ring or core cells in " + def_file)

# View box with a caption band below the die
size_x = int(width)
size_y = int(size_x * 0.8)
caption_band = 0.07 * size_y
scale = max(die.width() / (0.96 * size_x), die.height() / (0.96 * size_y - caption_band))
view_box = db.DBox(die.center().x - scale * size_x / 2, 0, die.center().x + scale * size_x / 2, 0)
view_box.top = die.top + 0.02 * size_y * scale
view_box.bottom = view_box.top - size_y * scale

# Text as polygons, because Qt fonts are not available in batch mode
font = db.TextGenerator.default_generator()
dbu = layout.dbu


def text_region(text, height_um, center):
    magnification = height_um / font.dheight()
    region = font.text(text, dbu, magnification)
    box = region.bbox()
    shift = db.Vector(int(center.x / dbu) - box.center().x, int(center.y / dbu) - box.center().y)
    return region.moved(shift)


# Overlay layers
pad_layer = layout.layer(db.LayerInfo(1000, 0))
filler_layer = layout.layer(db.LayerInfo(1001, 0))
bond_layer = layout.layer(db.LayerInfo(1002, 0))
macro_layer = layout.layer(db.LayerInfo(1003, 0))
ring_layer = layout.layer(db.LayerInfo(1004, 0))
grid_layer = layout.layer(db.LayerInfo(1005, 0))
plate_layer = layout.layer(db.LayerInfo(1006, 0))
label_layer = layout.layer(db.LayerInfo(1007, 0))
caption_layer = layout.layer(db.LayerInfo(1008, 0))

for box in pad_boxes:
    top.shapes(pad_layer).insert(box)
for box in filler_boxes:
    top.shapes(filler_layer).insert(box)
for box in bond_boxes:
    top.shapes(bond_layer).insert(box)

# One label size for every macro, as large as the smallest macro allows
label_height = 32 * scale
for label, box in units:
    text_box = text_region(label, label_height, box.center()).bbox().to_dtype(dbu)
    fit = min(0.8 * box.width() / text_box.width(), 0.65 * box.height() / text_box.height())
    label_height = min(label_height, label_height * fit)

for label, box in units:
    top.shapes(macro_layer).insert(box)
    text = text_region(label, label_height, box.center())
    top.shapes(label_layer).insert(text)
    plate = text.bbox().enlarged(int(0.3 * label_height / dbu)) & box.enlarged(-2 * scale, -2 * scale).to_itype(dbu)
    top.shapes(plate_layer).insert(plate)

# TopMetal ring and pad entries apart from the core grid
power = db.Region()
for layer_number in (17, 19):
    power.insert(top.shapes(layout.layer(db.LayerInfo(layer_number, 0))))
core_region = db.Region(core.to_itype(dbu))
top.shapes(ring_layer).insert(power - core_region)
top.shapes(grid_layer).insert(power & core_region)

# Rings round the marked cells, which are too small to see at this scale
mark_layer = layout.layer(db.LayerInfo(1009, 0))
for name, box in mark_boxes:
    ring = db.Region(box.enlarged(14 * scale, 14 * scale).to_itype(dbu))
    ring -= db.Region(box.enlarged(9 * scale, 9 * scale).to_itype(dbu))
    top.shapes(mark_layer).insert(ring)
if marked:
    print("render_chip: %d cells marked" % len(mark_boxes))

caption_center = db.DPoint(die.center().x, view_box.bottom + 0.5 * (die.bottom - view_box.bottom))
caption_height = 20 * scale
caption_width = text_region(caption, caption_height, caption_center).bbox().width() * dbu
caption_height *= min(1.0, 0.94 * view_box.width() / caption_width)
top.shapes(caption_layer).insert(text_region(caption, caption_height, caption_center))

# Layer styles, later entries drawn on top
view.clear_layers()


def show(source, fill, frame, dither=0, line_width=1):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


show("1001/0", 0xd3d7dd, 0x9aa1ab)
show("1000/0", 0x9aa3ae, 0x59616c)
show("1002/0", 0xd9a521, 0x8a6410)
show("1003/0", 0xfff4cc, 0xfff4cc)
# Routing only, from the top cell and not from inside the cells
for source, tone in (("7/0", 0xe6ecf4), ("9/0", 0xdde5f0), ("11/0", 0xd2dcea), ("13/0", 0xc6d2e2), ("15/0", 0xb8c6d8)):
    show(source + " #0..1", tone, tone)
show("1005/0", 0xf4d2bb, 0xf4d2bb)
show("1004/0", 0xc8501e, 0xc8501e)
show("20/0 #0..1", 0xffffff, 0x303030, 1, 2)
show("1006/0", 0xfff4cc, 0xfff4cc)
show("1007/0", 0x14306b, 0x14306b)
show("1003/0", 0xffffff, 0x14306b, 1, 3)
show("1008/0", 0x202020, 0x202020)
show("1009/0", 0xd0103a, 0xd0103a)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
view.max_hier()
view.zoom_box(view_box)
view.save_image(out, size_x, size_y)
