# Run as: klayout -zz -r scripts/picture_routed.py -rd def=D -rd lefs="LEF..." -rd picture=PNG
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


# klayout -zz exits with 0 from sys.exit with a message, so failures print
# their message and exit with a code.
def fail(message):
    print(f"picture_routed: {message}", file=sys.stderr)
    sys.exit(1)


names = ["def", "lefs", "picture"]
args = {name: globals().get(name, "") for name in names}
missing = [name for name in names if not args[name]]
if missing:
    fail(f"missing {', '.join(missing)}")

# unit colours, west to east
# Cells of the top level, which the layout tool adds, and of the reset
# synchronizers share the last colour.
units = [
    ("u_input", 0xE15759),
    ("u_fft64", 0x59A14F),
    ("u_reorder", 0xFF9DA7),
    ("u_split", 0xEDC948),
    ("u_regport", 0xB07AA1),
    ("g_band[0].u_band", 0x4E79A7),
    ("g_band[1].u_band", 0x76B7B2),
    ("g_band[2].u_band", 0xA0CBE8),
    ("g_lanes.u_lanes", 0xF28E2B),
]
top_level = ("top level", 0xBAB0AC)
macro_fill = 0xE8E8E8
ink = 0x000000


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    unit = ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
    if len(parts) == 1 or unit not in dict(units):
        return top_level[0]
    return unit


# cell sizes, and which cells are macros
sizes = {}
blocks = set()
for path in args["lefs"].split():
    with open(path) as handle:
        text = handle.read()
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2), re.MULTILINE)
        if size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK\b", macro.group(2), re.MULTILINE):
            blocks.add(macro.group(1))

# placed cells and pins of the DEF
# Fill, decap and tap cells carry SOURCE DIST and are left out.
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_start = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b")
placed_at = re.compile(r"\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
dbu_per_micron = None
die = None
boxes = {}
macros = []
pins = []
section = None
pin = None
with open(args["def"]) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.Box()
            for x, y in zip(numbers[0::2], numbers[1::2]):
                die += db.Point(x, y)
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if re.search(r"\+\s*SOURCE\s+DIST\b", line):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = (round(value * dbu_per_micron) for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
            if master in blocks:
                macros.append((name.replace("\\", ""), box))
                continue
            boxes.setdefault(unit_of(name), []).append(box)
        elif section == "PINS":
            start = pin_start.match(line)
            if start:
                pin = start.group(1)
                if re.search(r"\bUSE\s+(POWER|GROUND)\b", line):
                    pin = None
            point = placed_at.search(line)
            if pin and point:
                pins.append((pin, db.Point(int(point.group(1)), int(point.group(2)))))

if dbu_per_micron is None or die is None or die.empty():
    fail("no units or die area in the DEF")
for unit, color in units:
    if not boxes.get(unit):
        fail(f"no cells of {unit}")
if not macros or not pins:
    fail(f"{len(macros)} macros and {len(pins)} pins found")

layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
cell = layout.create_cell("picture")
um = dbu_per_micron
macro_layer = layout.layer(20, 0)
die_layer = layout.layer(21, 0)
ink_layer = layout.layer(22, 0)
extent = db.Box(die)


# The font's letters are about as wide as they are high, which sets the
# estimated extent of each label.
def label(text, x, y, height, rotate=False, anchor="center"):
    global extent
    rotation = db.Trans.R90 if rotate else db.Trans.R0
    shape = db.Text(text, db.Trans(rotation, round(x), round(y)), round(height), 2)
    shape.halign = {
        "left": db.HAlign.HAlignLeft,
        "center": db.HAlign.HAlignCenter,
        "right": db.HAlign.HAlignRight,
    }[anchor]
    shape.valign = db.VAlign.VAlignCenter
    cell.shapes(ink_layer).insert(shape)
    width = len(text) * height
    left = {"left": x, "center": x - width / 2, "right": x - width}[anchor]
    box = db.Box(round(left), round(y - height / 2), round(left + width), round(y + height / 2))
    if rotate:
        box = db.Box(round(x - height / 2), round(y - width / 2), round(x + height / 2), round(y + width / 2))
    extent += box


# cells of each unit
layers = {}
for index, (unit, color) in enumerate(units + [top_level]):
    layers[unit] = layout.layer(index + 1, 0)
    region = db.Region()
    for box in boxes.get(unit, []):
        region.insert(box)
    cell.shapes(layers[unit]).insert(region.merged())

cell.shapes(die_layer).insert(die)

# macros, named by their wrapper
for name, box in macros:
    cell.shapes(macro_layer).insert(box)
    label(name.split(".")[-2], box.center().x, box.center().y, 2.2 * um, rotate=True)

# pins as arrows pointing into the die, one label per group
arrow = 1.6 * um
groups = {}
for name, point in pins:
    x, y = point.x, point.y
    distances = {
        "west": x - die.left,
        "east": die.right - x,
        "south": y - die.bottom,
        "north": die.top - y,
    }
    side = min(distances, key=distances.get)
    if side == "west":
        x = die.left
        shape = [(x, y), (x - arrow, y + arrow / 2), (x - arrow, y - arrow / 2)]
    elif side == "east":
        x = die.right
        shape = [(x, y), (x + arrow, y + arrow / 2), (x + arrow, y - arrow / 2)]
    elif side == "south":
        y = die.bottom
        shape = [(x, y), (x - arrow / 2, y - arrow), (x + arrow / 2, y - arrow)]
    else:
        y = die.top
        shape = [(x, y), (x - arrow / 2, y + arrow), (x + arrow / 2, y + arrow)]
    cell.shapes(ink_layer).insert(db.Polygon([db.Point(round(px), round(py)) for px, py in shape]))

    chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    group = re.sub(r"\[\d+\]$", "", name)
    if chain:
        group = f"scan_*[{chain.group(1)}]"
    elif re.match(r"(b\d|reg)_", group):
        group = group.split("_")[0] + "_*"
    elif group in ("clk", "rst_n", "scan_en"):
        group = "clk, rst_n, scan_en"
    groups.setdefault((group, side), []).append((x, y))

# labels along an edge are pushed apart where they would overlap
# Scan pins take a second row on the south and north edges.
text_height = 2.6 * um
rows = {}
for (group, side), points in groups.items():
    xs = sorted(point[0] for point in points)
    ys = [point[1] for point in points]
    if side == "west":
        label(group, die.left - arrow - um, (min(ys) + max(ys)) / 2, text_height, anchor="right")
    elif side == "east":
        label(group, die.right + arrow + um, (min(ys) + max(ys)) / 2, text_height, anchor="left")
    else:
        row = 2 if group.startswith("scan_*") else 1
        rows.setdefault((side, row), []).append((xs[len(xs) // 2], group))
for (side, row), entries in rows.items():
    offset = arrow + (row * 4.5 - 1.5) * um
    y = die.bottom - offset if side == "south" else die.top + offset
    right = None
    for x, group in sorted(entries):
        width = len(group) * text_height
        left = x - width / 2 if right is None else max(x - width / 2, right + 2 * um)
        label(group, left, y, text_height, anchor="left")
        right = left + width

# legend below the die, five entries a row
legend_top = die.bottom - 17 * um
column = die.width() / 5
for index, (unit, color) in enumerate(units + [top_level]):
    x = die.left + (index % 5) * column
    y = legend_top - (index // 5) * 5 * um
    cell.shapes(layers[unit]).insert(db.Box(round(x), round(y - 1.5 * um), round(x + 3 * um), round(y + 1.5 * um)))
    label(unit, x + 4.5 * um, y, text_height, anchor="left")

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, width=1, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for unit, color in units + [top_level]:
    show(layers[unit], color, color, 0)
show(macro_layer, macro_fill, ink, 2)
show(die_layer, ink, ink, 1, hollow=True)
show(ink_layer, ink, ink, 0)

area = (extent + cell.bbox()).enlarged(2 * um, 2 * um).to_dtype(layout.dbu)
width = 1200
height = round(width * area.height() / area.width())
if os.path.exists(args["picture"]):
    os.remove(args["picture"])
view.save_image_with_options(args["picture"], width, height, 0, 2, 0, area, False)
if not os.path.exists(args["picture"]):
    fail(f"{args['picture']} not written")
print(f"picture_routed: wrote {args['picture']}, {width} x {height} px")
