import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 6:
    sys.exit("usage: eco_image.py DEF PATCH_TCL PREFIX PNG LEF...")
def_path, patch_path, prefix, png_path, *lef_paths = sys.argv[1:]

IMAGE_WIDTH = 1600
MARKER = 12.0
MARGIN = 120.0

STYLE = {
    "die": (0x404040, 0x404040, 1),
    "macro": (0xc9d6ea, 0x3f6fb5, 0),
    "cell": (0xe0e0e0, 0xb0b0b0, 0),
    "edge": (0x2e9e3a, 0x145a1e, 0),
    "register": (0x3f6fb5, 0x1c355c, 0),
    "new": (0xd62728, 0x7a1010, 0),
    "frame": (0x202020, 0x202020, 1),
}


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# CELLS OF THE PATCH
patch = open(patch_path).read()
registers = set(re.findall(r"^\s*\{\{(\S+?)\}\s+\{[^}]*\}\}\s*$", patch.split("set eco_registers")[1], re.M))
edge_drivers = set(re.findall(r"\{pin\}\s+\{(\S+?)\}", patch))
if not registers:
    sys.exit(f"no changed registers in {patch_path}")

# READ THE DEF
sizes = lef_sizes(lef_paths)
units = 1000.0
die = None
boxes = {"macro": [], "new": [], "register": [], "edge": [], "cell": []}
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
in_components = False
with open(def_path) as definition:
    for line in definition:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placement.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x, y, x + width, y + height)
            if master.startswith("RM_"):
                boxes["macro"].append(box)
            elif name.startswith(prefix):
                boxes["new"].append(box)
            elif name in registers:
                boxes["register"].append(box)
            elif name in edge_drivers:
                boxes["edge"].append(box)
            elif "fill" not in master and "FILLER" not in name:
                boxes["cell"].append(box)
if die is None:
    sys.exit(f"no DIEAREA in {def_path}")
print(f"{len(boxes['new'])} new cells, {len(boxes['register'])} changed registers, "
      f"{len(boxes['edge'])} registers at the cones' edge")
if not boxes["new"] or len(boxes["register"]) != len(registers):
    sys.exit("the DEF does not hold every new cell and changed register of the patch")

# DRAWING
# Left: the whole die with the change marked. Right: the changed registers
# and the cells around them at their own size.
region = db.DBox()
for box in boxes["register"]:
    region += box
region = region.enlarged(MARGIN, MARGIN)
scale = die.height() / region.height()
offset = die.right + 60.0

drawing = db.Layout()
drawing.dbu = 0.01
canvas = drawing.create_cell("eco")
shapes = {name: canvas.shapes(drawing.layer(number + 1, 0)) for number, name in enumerate(STYLE)}
shapes["die"].insert(die)
shapes["frame"].insert(region)
for kind in ("macro", "edge", "register", "new"):
    for box in boxes[kind]:
        if kind == "macro":
            shapes[kind].insert(box)
        else:
            centre = box.center()
            shapes[kind].insert(db.DBox(centre.x - MARKER, centre.y - MARKER, centre.x + MARKER, centre.y + MARKER))
zoom = db.DCplxTrans(scale, 0, False, offset - region.left * scale, die.bottom - region.bottom * scale)
for kind in ("macro", "cell", "edge", "register", "new"):
    for box in boxes[kind]:
        if box.overlaps(region):
            shapes[kind].insert((box & region).transformed(zoom))
shapes["frame"].insert(region.transformed(zoom))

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
area = db.DBox(die.left - 20.0, die.bottom - 20.0, offset + region.width() * scale + 20.0, die.top + 20.0)
height = round(IMAGE_WIDTH * area.height() / area.width())
view.save_image_with_options(png_path, IMAGE_WIDTH, height, 0, 2, 0, area, False)
inside = sum(1 for box in boxes["new"] if box.inside(region))
print(f"{inside} of {len(boxes['new'])} new cells lie within {MARGIN:.0f} um of the changed registers")
print(f"wrote {png_path}, {IMAGE_WIDTH} x {height} pixels; changed region {region.width():.0f} x "
      f"{region.height():.0f} um at ({region.left:.0f}, {region.bottom:.0f})")
