import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay
import numpy

if len(sys.argv) < 5:
    sys.exit("usage: floorplan_image.py DEF POWER_TOML PNG LEF...")
def_path, power_path, png_path, *lef_paths = sys.argv[1:]

IMAGE_WIDTH = 1600
WEST_MARGIN = 520.0
NORTH_MARGIN = 170.0
TEXT_HEIGHT = 32.0
PIN_DEPTH = 40.0
BIN = 20.0

PIN_GROUPS = [
    ("AXI read", r"axi_rd_"),
    ("AXI write", r"axi_wr_"),
    ("APB", r"apb_|irq$"),
    ("JTAG", r"(tms|tdi|tdo|tdo_en)$"),
    ("scan", r"scan_"),
    ("clocks, resets", r"(clk|rst_n|pclk|presetn|tck|trst_n)$"),
]

# Fill colour, frame colour and dither pattern (0 solid, 1 hollow) of each
# drawing layer, bottom first.
STYLE = {
    "density1": (0xf3f0ea, 0xf3f0ea, 0),
    "density2": (0xe8e3da, 0xe8e3da, 0),
    "density3": (0xdbd4c7, 0xdbd4c7, 0),
    "density4": (0xcbc1b0, 0xcbc1b0, 0),
    "channel": (0xfbe1b8, 0xe08a1e, 0),
    "window": (0x3f6fb5, 0x1c355c, 0),
    "mesh": (0x2a9d8f, 0x145048, 0),
    "die": (0x404040, 0x404040, 1),
    "leader": (0x808080, 0x808080, 0),
    "AXI read": (0xe8710a, 0xe8710a, 0),
    "AXI write": (0x2e9e3a, 0x2e9e3a, 0),
    "APB": (0x8a5cc2, 0x8a5cc2, 0),
    "JTAG": (0x9c5a3c, 0x9c5a3c, 0),
    "scan": (0xd64fa8, 0xd64fa8, 0),
    "clocks, resets": (0x202020, 0x202020, 0),
    "VDD": (0xd62728, 0xffffff, 0),
    "VSS": (0x101010, 0xffffff, 0),
    "text": (0x202020, 0x202020, 0),
}


def lef_macros(paths):
    classes = {}
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1:]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))
    return classes, sizes


# READ THE DEF
# Signal routing is not read at all, and every instance and special-net shape
# carries its DEF name as a property so that it can be queried by name.
options = db.LoadLayoutOptions()
reader = options.lefdef_config
reader.lef_files = lef_paths
reader.read_lef_with_def = False
reader.produce_routing = False
reader.produce_via_geometry = False
reader.produce_obstructions = False
reader.produce_blockages = False
reader.produce_fills = False
reader.produce_lef_pins = False
reader.instance_property_name = "name"
reader.net_property_name = "net"
design = db.Layout()
design.read(def_path, options)
top = design.top_cell()
layers = {design.get_info(index).name: index for index in design.layer_indexes()}
die = next(top.each_shape(layers["OUTLINE"])).dbbox()

# MACROS AND CELLS
classes, sizes = lef_macros(lef_paths)
engines = {}
meshes = []
cell_centres = []
cell_areas = []
for cell in design.each_cell():
    kind = classes.get(cell.name)
    if kind is None or cell.cell_index() == top.cell_index():
        continue
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        box = sizes[cell.name].transformed(instance.dcplx_trans)
        if kind[0] == "BLOCK":
            name = str(instance.property("name")).replace("\\", "")
            window = re.match(r"g_engine\[(\d+)\]\.u_engine\.g_macro\[(\d+)\]", name)
            mesh = re.match(r"u_mesh_fetch\.g_mesh\[(\d+)\]", name)
            if window:
                engines.setdefault(int(window.group(1)), {})[int(window.group(2))] = box
            elif mesh:
                meshes.append((int(mesh.group(1)), box))
            else:
                sys.exit(f"macro {name} is neither a window nor a mesh macro")
        elif kind[0] == "CORE" and "SPACER" not in kind:
            cell_centres.append((box.center().x, box.center().y))
            cell_areas.append(box.area())
window_count = sum(len(macros) for macros in engines.values())
print(f"{window_count} window macros in {len(engines)} engines, {len(meshes)} mesh macros, {len(cell_areas)} cells")
if not engines or not meshes or not cell_areas:
    sys.exit("no window macros, mesh macros or cells found in the DEF")

drawing = db.Layout()
drawing.dbu = 0.01
canvas = drawing.create_cell("floorplan")
shapes = {name: canvas.shapes(drawing.layer(number + 1, 0)) for number, name in enumerate(STYLE)}
shapes["die"].insert(die)

# CELL DENSITY
columns = int(die.width() / BIN) + 1
rows = int(die.height() / BIN) + 1
centres = numpy.array(cell_centres)
density, _, _ = numpy.histogram2d(centres[:, 0], centres[:, 1], bins=(columns, rows),
                                  range=((die.left, die.left + columns * BIN), (die.bottom, die.bottom + rows * BIN)),
                                  weights=numpy.array(cell_areas))
density /= BIN * BIN
# A 3 x 3 mean smooths out the beat between the bins and the cell rows.
padded = numpy.pad(density, 1, mode="edge")
density = sum(padded[i:i + columns, j:j + rows] for i in range(3) for j in range(3)) / 9.0
quartiles = ", ".join(f"{value:.2f}" for value in numpy.percentile(density, [25, 50, 75]))
print(f"cell density quartiles over {BIN:.0f} um bins: {quartiles}")
levels = numpy.digitize(density, [0.05, 0.4, 0.6, 0.75])
for level in range(1, 5):
    tone = db.Region()
    for column, row in zip(*numpy.nonzero(levels == level)):
        x = die.left + column * BIN
        y = die.bottom + row * BIN
        tone.insert(db.DBox(x, y, x + BIN, y + BIN).to_itype(drawing.dbu))
    shapes[f"density{level}"].insert(tone & db.Region(die.to_itype(drawing.dbu)))


def glyphs(string, height=TEXT_HEIGHT):
    # Capitals of KLayout's font are 0.7 of its nominal size, and its strokes
    # are widened to stay legible at about 3.5 um a pixel.
    return db.TextGenerator.default_generator().text(string, drawing.dbu, height / 0.7, False, 0.025 * height)


def text(layer, string, x, y, height=TEXT_HEIGHT, align="left", vertical=False):
    region = glyphs(string, height)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    offset = {"left": box.left, "centre": box.center().x, "right": box.right}[align]
    region.move(db.DVector(x, y).to_itype(drawing.dbu) - db.Vector(offset, box.center().y))
    shapes[layer].insert(region)


def line(x0, y0, x1, y1):
    shapes["leader"].insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 5.0))


# MACROS AND WINDOW CHANNELS
macro_top = max(box.top for macros in engines.values() for box in macros.values())
for engine, macros in sorted(engines.items()):
    for box in macros.values():
        shapes["window"].insert(box)
    for left in range(0, max(macros) + 1, 2):
        west, east = macros.get(left), macros.get(left + 1)
        if west is None or east is None or east.left <= west.right:
            sys.exit(f"engine {engine}: macros {left} and {left + 1} do not face across a channel")
        channel = db.DBox(west.right, max(west.bottom, east.bottom), east.left, min(west.top, east.top))
        shapes["channel"].insert(channel)
        text("text", "window channel", channel.center().x, channel.center().y, vertical=True)
    span = db.DBox()
    for box in macros.values():
        span += box
    text("text", f"engine {engine}", span.center().x, macro_top + 30.0, align="centre")

for side in ([mesh for mesh in meshes if mesh[1].center().x < die.center().x],
             [mesh for mesh in meshes if mesh[1].center().x >= die.center().x]):
    if not side:
        continue
    span = db.DBox()
    for _, box in side:
        shapes["mesh"].insert(box)
        span += box
    numbers = ", ".join(str(number) for number, _ in sorted(side))
    text("text", f"mesh {numbers}", span.center().x, span.top + 30.0, align="centre")

text("text", "logic band", die.center().x, (macro_top + die.top) / 2, height=1.4 * TEXT_HEIGHT, align="centre")

# PINS
power = tomllib.load(open(power_path, "rb"))["power"]["sources"]
clusters = {}
for layer_name, index in layers.items():
    if not layer_name.endswith(".LABEL"):
        continue
    for shape in top.each_shape(index):
        if not shape.is_text() or shape.text_string in power:
            continue
        name = shape.text_string
        group = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name)), None)
        if group is None:
            sys.exit(f"pin {name} belongs to no pin group")
        point = shape.text_dpos
        distances = {"west": point.x - die.left, "east": die.right - point.x,
                     "south": point.y - die.bottom, "north": die.top - point.y}
        edge = min(distances, key=distances.get)
        along = point.x if edge in ("north", "south") else point.y
        clusters.setdefault((group, edge), []).append(along)
if not clusters:
    sys.exit("no signal pins found in the DEF")
if {edge for _, edge in clusters} - {"north", "west"}:
    sys.exit("pins found on an edge other than north and west")

labels = []
for (group, edge), positions in clusters.items():
    positions.sort()
    start = 0
    for index in range(1, len(positions) + 1):
        if index < len(positions) and positions[index] - positions[index - 1] < 60.0:
            continue
        run = positions[start:index]
        for along in run:
            if edge == "north":
                shapes[group].insert(db.DBox(along - 1.7, die.top, along + 1.7, die.top + PIN_DEPTH))
            else:
                shapes[group].insert(db.DBox(die.left - PIN_DEPTH, along - 1.7, die.left, along + 1.7))
        labels.append((edge, (run[0] + run[-1]) / 2, group))
        start = index

# North labels go on the first row where they clear their neighbours, west
# labels are spread along the edge by at least a line each.
rows_used = []
for edge, anchor, group in sorted(label for label in labels if label[0] == "north"):
    width = glyphs(group).bbox().width() * drawing.dbu
    row = 0
    while row < len(rows_used) and rows_used[row] > anchor - width / 2 - 60.0:
        row += 1
    if row == len(rows_used):
        rows_used.append(0.0)
    rows_used[row] = anchor + width / 2
    y = die.top + PIN_DEPTH + 30.0 + row * 1.6 * TEXT_HEIGHT
    line(anchor, die.top + PIN_DEPTH, anchor, y - TEXT_HEIGHT / 2 - 5.0)
    text(group, group, anchor, y, align="centre")

west = sorted((label for label in labels if label[0] == "west"), key=lambda label: -label[1])
spacing = 1.5 * TEXT_HEIGHT
places = []
for _, anchor, _ in west:
    places.append(min(anchor, places[-1] - spacing) if places else anchor)
shift = sum(anchor - place for (_, anchor, _), place in zip(west, places)) / max(len(west), 1)
shift = min(shift, die.top + NORTH_MARGIN - TEXT_HEIGHT - places[0]) if places else 0.0
for (_, anchor, group), place in zip(west, places):
    y = place + shift
    line(die.left - PIN_DEPTH, anchor, die.left - PIN_DEPTH - 50.0, y)
    text(group, group, die.left - PIN_DEPTH - 60.0, y, align="right")

# SUPPLY TAPS
# Each tap of the sign-off configuration must land on a TopMetal1 shape of
# its own net in the DEF, or the picture is not drawn.
for net, sources in power.items():
    for layer_name, x, y in sources:
        if layer_name not in layers:
            sys.exit(f"{net} tap is on {layer_name}, which the DEF does not use")
        point = db.DBox(x - 0.01, y - 0.01, x + 0.01, y + 0.01)
        hits = [shape for shape in top.each_overlapping_shape(layers[layer_name], point)
                if shape.property("net") == net]
        if not hits:
            sys.exit(f"{net} tap at ({x}, {y}) is on no {layer_name} shape of {net}")
        shapes[net].insert(db.DPolygon.ellipse(db.DBox(x - 16.0, y - 16.0, x + 16.0, y + 16.0), 32))
    print(f"{len(sources)} {net} taps on {layer_name}")

# LEGEND
legend = [("window", "window SRAM"), ("mesh", "mesh SRAM"), ("channel", "window channel"),
          ("density4", "cell density"), ("VDD", "VDD tap"), ("VSS", "VSS tap")]
x = die.left - WEST_MARGIN + 20.0
y = die.bottom + 40.0 + len(legend) * 1.5 * TEXT_HEIGHT
for layer, description in legend:
    if layer in ("VDD", "VSS"):
        shapes[layer].insert(db.DPolygon.ellipse(db.DBox(x + 4.0, y - 16.0, x + 36.0, y + 16.0), 32))
    else:
        shapes[layer].insert(db.DBox(x, y - 14.0, x + 40.0, y + 14.0))
    text("text", description, x + 55.0, y)
    y -= 1.5 * TEXT_HEIGHT
shapes["text"].insert(db.DBox(x, y - 4.0, x + 250.0, y + 4.0))
text("text", "250 um", x + 265.0, y, height=0.8 * TEXT_HEIGHT)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()
for number, (name, (fill, frame, dither)) in enumerate(STYLE.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
area = db.DBox(die.left - WEST_MARGIN, die.bottom - 30.0, die.right + 20.0, die.top + NORTH_MARGIN)
height = round(IMAGE_WIDTH * area.height() / area.width())
view.save_image_with_options(png_path, IMAGE_WIDTH, height, 0, 2, 0, area, False)
print(f"wrote {png_path}, {IMAGE_WIDTH} x {height} pixels")
