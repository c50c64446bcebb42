import re
import sys

import pya


def fail(message):
    print("floorplan_picture: " + message, file=sys.stderr)
    sys.exit(1)


# inputs, given by klayout -rd
def_file = globals().get("def_file")
lef_files = globals().get("lef_files", "").split()
macro_masters = set(globals().get("macros", "").split())
out_file = globals().get("out_file")
width = int(globals().get("width", "900"))
if not def_file or not lef_files or not macro_masters or not out_file:
    fail("def_file, lef_files, macros and out_file are required")

roles = [
    (r"u_tmpl_store\.g_macro\[(\d+)\]", "template store"),
    (r"u_coef_bank\.g_bank\[(\d+)\]", "coefficient bank"),
    (r"u_fetch\.g_line\[(\d+)\]", "line buffer"),
    (r"u_fetch\.u_left\.", "left buffer"),
]


def role_of(name):
    for pattern, role in roles:
        match = re.match(pattern, name)
        if match:
            return role, role + " " + match.group(1) if match.groups() else role
    fail("macro " + name + " has no role")


# die and rows from the DEF header
design_name = None
die = None
rows = []
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            break
        if words[0] == "DESIGN":
            design_name = words[1]
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = pya.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            rows.append((x, y, x + int(words[7]) * int(words[11])))
if design_name is None or die is None or len(rows) < 2:
    fail("no DESIGN, DIEAREA or ROW in " + def_file)

# the rows abut, so the smallest step between them is the row height
row_ys = sorted(set(row[1] for row in rows))
row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
core = pya.Box(min(row[0] for row in rows), row_ys[0], max(row[2] for row in rows), row_ys[-1] + row_height)

# placement, macro pins and supply straps
# The cells' LEF views are drawn even though their LEF names a GDS cell, because only the
# outlines are wanted and no GDS is read.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_fills = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_regions = False
config.produce_special_routing = True
config.produce_cell_outlines = True
config.instance_property_name = "name"
options.lefdef_config = config
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
outline_layer = design.find_layer(pya.LayerInfo("OUTLINE"))
if outline_layer is None:
    fail("the DEF reader gave no cell outlines")


def pin_face(cell):
    box = cell.bbox_per_layer(outline_layer)
    sides = {"west": 0, "east": 0}
    for index in design.layer_indexes():
        if not design.get_info(index).name.endswith(".PIN"):
            continue
        for shape in cell.shapes(index).each():
            pin = shape.bbox()
            if pin.width() > box.width() / 4:
                continue
            if pin.left - box.left < pin.width():
                sides["west"] += 1
            elif box.right - pin.right < pin.width():
                sides["east"] += 1
    if sides["west"] == sides["east"]:
        fail("no pin edge on " + cell.name)
    depth = box.width() // 12
    if sides["west"] > sides["east"]:
        return pya.Box(box.left, box.bottom, box.left + depth, box.top)
    return pya.Box(box.right - depth, box.bottom, box.right, box.top)


# standard-cell density in square bins, fill and decap left out
bin_size = 10 * row_height
columns = (core.width() + bin_size - 1) // bin_size
bin_rows = (core.height() + bin_size - 1) // bin_size
cell_area = [[0] * columns for _ in range(bin_rows)]
macros = []
spares = []
for inst in top.each_inst():
    master = inst.cell.name
    if master.startswith(("FILLER", "DECAP", "VIA_")):
        continue
    box = inst.cell.bbox_per_layer(outline_layer).transformed(inst.trans)
    if box.empty():
        fail("no LEF outline for " + master)
    if master in macro_masters:
        macros.append((inst.property("name"), box, pin_face(inst.cell).transformed(inst.trans)))
        continue
    name = inst.property("name") or ""
    if name.startswith("spare_"):
        spares.append((name, box))
    centre = box.center()
    column = min(max((centre.x - core.left) // bin_size, 0), columns - 1)
    row = min(max((centre.y - core.bottom) // bin_size, 0), bin_rows - 1)
    cell_area[row][column] += box.area()
if not macros:
    fail("no macros of " + " ".join(sorted(macro_masters)))
if not spares:
    fail("no spare cells (spare_ prefix) in " + def_file)
spare_groups = {re.sub(r"_[a-z]+(_\d+)?$", "", name) for name, _ in spares}

straps = {}
for layer_name in ("M8", "M9"):
    layer = design.find_layer(pya.LayerInfo(layer_name))
    straps[layer_name] = pya.Region(top.begin_shapes_rec(layer)) if layer is not None else pya.Region()
    if straps[layer_name].is_empty():
        fail("no " + layer_name + " straps in " + def_file)

# picture layout, one layer a colour, listed from the bottom up
picture = pya.Layout()
picture.dbu = design.dbu
sheet = picture.create_cell("floorplan")
styles = []


def layer(fill, frame, pattern=0, line=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern, line))
    return index


def um(value):
    return int(round(value / picture.dbu))


density_layers = [layer(colour, colour) for colour in ("#ececec", "#dadada", "#c4c4c4")]
density_limits = [0.15, 0.40, 0.60]
role_colours = {
    "template store": ("#f4b183", "#843c0c"),
    "coefficient bank": ("#9dc3e6", "#1f4e79"),
    "line buffer": ("#ffd966", "#7f6000"),
    "left buffer": ("#c9a9e0", "#5a2a82"),
}
role_layers = {role: layer(fill, frame, 0, 1) for role, (fill, frame) in role_colours.items()}
face_layer = layer("#595959", "#595959")
core_layer = layer("#7f7f7f", "#7f7f7f", 1)
frame_layer = layer("#000000", "#000000", 1, 2)
m8_layer = layer("#4472c4", "#4472c4", 2, 0)
m9_layer = layer("#e04040", "#e04040", 2, 0)
spare_layer = layer("#2ca02c", "#145214")
backing_layer = layer("#ffffff", "#ffffff")
role_backing = {role: layer(fill, fill) for role, (fill, _) in role_colours.items()}
# no frame on the text layer, because the view marks the origin of every text with a dot
text_layer = layer("#000000", "#000000", 0, 0)

# label text in the view's sans font, whose advance is about 0.8 of its height
# Each text is drawn twice a pixel apart, because the font's strokes are one pixel wide and
# read poorly at this size.
text_height = um(3.4)
margin = um(3)
pixel = (die.width() + 2 * margin) // width + 1


def text(string, x, y, size=text_height, vertical=False, align="centre", backing=None):
    shape = pya.Text(string, pya.Trans(pya.Trans.R90 if vertical else pya.Trans.R0, pya.Vector(x, y)))
    shape.size = size
    shape.halign = {"left": pya.Text.HAlignLeft, "centre": pya.Text.HAlignCenter, "right": pya.Text.HAlignRight}[align]
    shape.valign = pya.Text.VAlignCenter
    sheet.shapes(text_layer).insert(shape)
    sheet.shapes(text_layer).insert(shape.moved(pixel, 0))
    length = int(0.8 * size * len(string)) + um(1.0)
    across = size + um(0.8)
    start = {"left": -um(0.5), "centre": -length // 2, "right": um(0.5) - length}[align]
    if vertical:
        box = pya.Box(x - across // 2, y + start, x + across // 2, y + start + length)
    else:
        box = pya.Box(x + start, y - across // 2, x + start + length, y + across // 2)
    if backing is not None:
        sheet.shapes(backing).insert(box)
    return box


# standard cells, each bin shaded by the mean density of its 3x3 neighbourhood
bin_area = bin_size * bin_size
for row in range(bin_rows):
    for column in range(columns):
        neighbours = [cell_area[r][c] for r in range(max(row - 1, 0), min(row + 2, bin_rows))
                      for c in range(max(column - 1, 0), min(column + 2, columns))]
        density = sum(neighbours) / len(neighbours) / bin_area
        level = sum(1 for limit in density_limits if density >= limit) - 1
        if level >= 0:
            x = core.left + column * bin_size
            y = core.bottom + row * bin_size
            sheet.shapes(density_layers[level]).insert(pya.Box(x, y, x + bin_size, y + bin_size))
for index in density_layers:
    merged = pya.Region(sheet.shapes(index)).merged()
    sheet.shapes(index).clear()
    sheet.shapes(index).insert(merged)

# outlines and straps
sheet.shapes(frame_layer).insert(die)
sheet.shapes(core_layer).insert(core)
sheet.shapes(m8_layer).insert(straps["M8"])
sheet.shapes(m9_layer).insert(straps["M9"])

# spare cells, each marked at least 1.2 um wide so that a group shows at the picture's scale
mark = um(0.6)
marks = pya.Region()
for name, box in spares:
    centre = box.center()
    marks.insert(box + pya.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
sheet.shapes(spare_layer).insert(marks.merged())

# macros by role
stores = []
for name, box, face in sorted(macros):
    role, label = role_of(name)
    sheet.shapes(role_layers[role]).insert(box)
    sheet.shapes(face_layer).insert(face)
    if role == "template store":
        stores.append(box)
    centre = pya.Box(box.left + face.width() if face.left == box.left else box.left, box.bottom,
                     box.right - face.width() if face.right == box.right else box.right, box.top).center()
    backing = role_backing[role]
    if box.width() < box.height() / 2:
        size = min(text_height, int(0.9 * box.height() / (0.8 * len(label))))
        text(label, centre.x, centre.y, size, vertical=True, backing=backing)
    elif 0.8 * text_height * len(label) > 0.9 * box.width():
        first, second = label.split(" ", 1)
        text(first, centre.x, centre.y + int(0.65 * text_height), backing=backing)
        text(second, centre.x, centre.y - int(0.65 * text_height), backing=backing)
    else:
        text(label, centre.x, centre.y, backing=backing)

# template channel between the two store columns
middle = die.center().x
west = [box for box in stores if box.center().x < middle]
east = [box for box in stores if box.center().x >= middle]
if not west or not east:
    fail("the template store is not split about the die's vertical axis")
left = max(box.right for box in west)
right = min(box.left for box in east)
y = (min(box.top for box in stores) + max(box.bottom for box in stores)) // 2
sheet.shapes(text_layer).insert(pya.Path([pya.Point(left, y), pya.Point(right, y)], um(0.6)))
head = um(2.4)
for tip, direction in ((left, 1), (right, -1)):
    sheet.shapes(text_layer).insert(pya.Polygon([pya.Point(tip, y), pya.Point(tip + direction * head, y + head // 2),
                                                 pya.Point(tip + direction * head, y - head // 2)]))
text("channel %.1f um" % ((right - left) * picture.dbu), (left + right) // 2, y + um(3.6), backing=backing_layer)

# legend below the die
swatch = um(4)
legend_y = die.bottom - um(4) - swatch
x = die.left
for index, caption in ((density_layers[0], None), (density_layers[1], None),
                       (density_layers[2], "standard cells at %s%% density" % ", ".join("%d" % (100 * limit) for limit in density_limits)), (face_layer, "macro pin edge"),
                       (m8_layer, "M8 supply straps"), (m9_layer, "M9 supply straps"), (spare_layer, "spare cells")):
    sheet.shapes(index).insert(pya.Box(x, legend_y, x + swatch, legend_y + swatch))
    x += swatch
    if caption:
        box = text(caption, x + um(1.5), legend_y + swatch // 2, align="left")
        x = box.right + um(8)

# title above the die
title_y = die.top + um(4) + text_height // 2
text("%s, die %.1f x %.1f um" % (design_name, die.width() * picture.dbu, die.height() * picture.dbu), die.left,
     title_y, align="left")

# render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(index).layer
    properties.fill_color = 0xff000000 | int(fill[1:], 16)
    properties.frame_color = 0xff000000 | int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
target = pya.Box(die.left - margin, legend_y - margin, die.right + margin, title_y + text_height // 2 + margin)
target = target.to_dtype(picture.dbu)
height = int(round(width * target.height() / target.width()))
view.save_image_with_options(out_file, width, height, 1, 1, 0, target, False)
print("floorplan_picture: %s, %d x %d px, %d macros, %d M8 and %d M9 straps, %d spare cells in %d groups"
      % (out_file, width, height, len(macros), straps["M8"].count(), straps["M9"].count(), len(spares), len(spare_groups)))
