import glob
import os
import re
from collections import deque

import pya

# Called as klayout -zz -r flow/layout_image.py -rd gds=... -rd image=... -rd width=...
width = int(width)

# Cell placement, pins and connectivity come from the DEF that the final stage writes
# beside the GDS, because the GDS has no instance names. Cell sizes come from the kit's
# LEF, since the fakeram cells in the GDS are empty.
def_path = os.path.splitext(gds)[0] + ".def"
lef_paths = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef"))
if not os.path.exists(def_path) or not lef_paths:
    raise RuntimeError("layout image needs %s and the kit's LEF" % def_path)

units = [
    ("stream", 0xe9c46a, ["u_stream"]),
    ("capture", 0xf4845f, ["u_calibration.u_capture", "u_calibration.u_gate_capture"]),
    ("accumulators", 0xe63946, ["u_calibration.gen_accumulator", "u_calibration.u_gate_accumulator"]),
    ("solver", 0xb15cff, ["u_calibration.u_solver", "u_calibration.u_gate_solver"]),
    ("kernel bank", 0x4cc9f0, ["u_kernel_bank"]),
    ("corrector", 0x52b788, ["u_corrector"]),
    ("control", 0xf72585, ["u_apb_control", "u_calibration", "u_reset_core", "u_reset_apb"]),
    ("buffer trees", 0x8d99ae, []),
]
unplaced_unit = len(units) - 1
physical_only = ("TAPCELL", "FILLER", "DECAP")


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(units):
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return index
    return None


# cell sizes
sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                sizes.setdefault(macro, (float(words[1]), float(words[3])))

# placement and connectivity
swapped = ("E", "W", "FE", "FW")
location = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
dbu = 1000.0
die = None
instances = {}
macros = []
pins = []
members = []
section = None
statement = ""
collecting = False


def place_component(statement):
    words = statement.split()
    name = words[1].replace("\\", "")
    master = words[2]
    placed = location.search(statement)
    if placed is None or master.startswith(physical_only):
        return
    if master not in sizes:
        raise RuntimeError("no LEF size for %s" % master)
    size_x, size_y = sizes[master]
    if placed.group(3) in swapped:
        size_x, size_y = size_y, size_x
    x = int(placed.group(1)) / dbu
    y = int(placed.group(2)) / dbu
    box = pya.DBox(x, y, x + size_x, y + size_y)
    if master.startswith("fakeram"):
        macros.append((name, box))
    instances[name] = [box, unit_of(name)]


def place_pin(statement):
    if "USE POWER" in statement or "USE GROUND" in statement:
        return
    placed = location.search(statement)
    pins.append((statement.split()[1], int(placed.group(1)) / dbu, int(placed.group(2)) / dbu))


# Routing follows the connections of each net and is skipped.
with open(def_path) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                points = [pya.DPoint(numbers[i] / dbu, numbers[i + 1] / dbu) for i in range(0, len(numbers), 2)]
                if len(points) == 2:
                    points = [points[0], pya.DPoint(points[0].x, points[1].y),
                              points[1], pya.DPoint(points[1].x, points[0].y)]
                die = pya.DPolygon(points)
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif section == "NETS":
            text = line
            if words[0] == "-":
                members.append([])
                collecting = True
                text = " ".join(words[2:])
            if collecting:
                if "+" in text:
                    text = text.split("+")[0]
                    collecting = False
                for instance in connection.findall(text):
                    members[-1].append(instance.replace("\\", ""))
            if line.rstrip().endswith(";"):
                collecting = False
        else:
            statement += line
            if line.rstrip().endswith(";"):
                (place_component if section == "COMPONENTS" else place_pin)(statement)
                statement = ""

if die is None or not instances or not pins or not members:
    raise RuntimeError("%s has no die area, components, pins or nets" % def_path)

# Unnamed logic takes the unit of the nearest named register, found breadth first
# through nets of small fanout; clock, reset and scan enable trees keep no unit.
nets_of = {name: [] for name in instances}
members = [[name for name in net if name in instances] for net in members]
for index, net in enumerate(members):
    if 2 <= len(net) <= 16:
        for instance in net:
            nets_of[instance].append(index)

queue = deque(name for name, (_, unit) in instances.items() if unit is not None)
while queue:
    name = queue.popleft()
    unit = instances[name][1]
    for net in nets_of[name]:
        for other in members[net]:
            if instances[other][1] is None:
                instances[other][1] = unit
                queue.append(other)

# density of each unit in bins of eight rows
bin_size = 2.16
density = {}
memories = {name for name, _ in macros}
for name, (box, unit) in instances.items():
    if name in memories:
        continue
    unit = unplaced_unit if unit is None else unit
    row = int(box.center().y // bin_size)
    column = int(box.left // bin_size)
    while column * bin_size < box.right:
        overlap = min(box.right, (column + 1) * bin_size) - max(box.left, column * bin_size)
        cell = density.setdefault((column, row), [0.0] * len(units))
        cell[unit] += overlap * box.height()
        column += 1

# overlay drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(key, colour, fill=True, line_width=1):
    if key not in layers:
        layers[key] = (layout.layer(len(layers) + 1, 0), colour, fill, line_width)
    return top.shapes(layers[key][0])


def shade(colour, level):
    red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
    return (int(red * level) << 16) | (int(green * level) << 8) | int(blue * level)


def label(text, x, y, size, colour, rotation=pya.DTrans.R0, halign=pya.DText.HAlignCenter, valign=pya.DText.VAlignCenter):
    shape = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = valign
    layer(("text", colour), colour).insert(shape)


# Each bin takes the colour of its largest unit, darkened in five steps by its density.
levels = 5
area = bin_size * bin_size
bins = {}
for (column, row), share in density.items():
    unit = max(range(len(units)), key=lambda index: share[index])
    level = min(levels, 1 + int(levels * sum(share) / area))
    box = pya.Box(int(column * bin_size * 1000), int(row * bin_size * 1000),
                  int((column + 1) * bin_size * 1000), int((row + 1) * bin_size * 1000))
    bins.setdefault((unit, level), pya.Region()).insert(box)
for (unit, level), region in sorted(bins.items()):
    colour = shade(units[unit][1], 0.25 + 0.75 * level / levels)
    layer(("cells", unit, level), colour).insert(region.merged())

# top straps, faint
# The GDS has its own database unit (0.25 nm on this kit), so its shapes are scaled to the picture's.
source = pya.Layout()
source.read(gds)
for strap_layer in (80, 90):
    index = source.find_layer(strap_layer, 0)
    if index is not None:
        straps = pya.Region(source.top_cell().begin_shapes_rec(index)).merged()
        straps.transform(pya.ICplxTrans(source.dbu / layout.dbu))
        layer(("straps", strap_layer), 0x3a3a3a, fill=False).insert(straps)

# outline and notch
bounds = die.bbox()
layer("die", 0xd0d0d0, fill=False, line_width=2).insert(die)
notch = pya.Region(pya.Box(bounds.to_itype(0.001))) - pya.Region(die.to_itype(0.001))
for polygon in notch.each():
    centre = polygon.bbox().to_dtype(0.001).center()
    label("notch", centre.x, centre.y + 6, 3.6, 0xa0a0a0)
    label("clock divider", centre.x, centre.y + 1, 3.0, 0xa0a0a0)

# memories
for name, box in macros:
    parts = [part[2:] if part.startswith("u_") else part for part in name.split(".")]
    memory = next(part for part in parts if part.startswith("sram_"))
    owner = parts[parts.index(memory) - 1].split("_")[0]
    layer("macro", 0x181818).insert(box)
    layer("macro frame", 0xffffff, fill=False, line_width=2).insert(box)
    label(owner, box.center().x, box.center().y + 2.0, 2.6, 0xffffff)
    label(memory[5:], box.center().x, box.center().y - 2.0, 2.6, 0xffffff)

# Pins are grouped by bus. Neighbouring single pins share one label, and so do the
# buses and single pins of the APB and scan ports, which are named by their prefix.
groups = {}
for name, x, y in pins:
    groups.setdefault(name.split("[")[0], []).append((x, y))

edge_tolerance = 1.0
placed_groups = []
for name, points in groups.items():
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if max(ys) < bounds.bottom + edge_tolerance:
        side = "south"
    elif max(ys) > bounds.top - edge_tolerance:
        side = "north"
    elif min(xs) < bounds.left + edge_tolerance:
        side = "west"
    elif max(xs) > bounds.right - edge_tolerance:
        side = "east"
    else:
        side = "notch"
    placed_groups.append({"side": side, "names": [name], "single": len(points) == 1,
                          "left": min(xs), "right": max(xs), "bottom": min(ys), "top": max(ys)})

shared_prefixes = ("apb", "scan")
placed_groups.sort(key=lambda group: (group["side"], group["left"], group["bottom"]))
merged = []
for group in placed_groups:
    last = merged[-1] if merged else None
    prefix = group["names"][0].split("_")[0]
    same_bus = prefix in shared_prefixes and all(name.startswith(prefix + "_") for name in last["names"]) if last else False
    both_single = last is not None and last["single"] and group["single"]
    if last and last["side"] == group["side"] and group["left"] - last["right"] < 5.0 and (same_bus or both_single):
        last["names"] += group["names"]
        last["single"] = both_single
        for key, pick in (("left", min), ("bottom", min), ("right", max), ("top", max)):
            last[key] = pick(last[key], group[key])
    else:
        merged.append(group)

pin_colour = 0xffffff
bar = 1.2
text_size = 3.4
character = 0.72 * text_size
south_rows = []
for group in merged:
    side = group["side"]
    left, right, bottom, top_y = group["left"], group["right"], group["bottom"], group["top"]
    prefix = group["names"][0].split("_")[0]
    text = prefix if len(group["names"]) > 1 and prefix in shared_prefixes else " ".join(group["names"])
    middle_x = (left + right) / 2
    middle_y = (bottom + top_y) / 2
    if side == "south":
        layer("pins", pin_colour).insert(pya.DBox(left - 0.3, bounds.bottom - 0.5 - bar, right + 0.3, bounds.bottom - 0.5))
        extent = (middle_x - character * len(text) / 2, middle_x + character * len(text) / 2)
        row = 0
        while any(row == used and extent[0] < other[1] + 2 and other[0] < extent[1] + 2 for used, other in south_rows):
            row += 1
        south_rows.append((row, extent))
        label(text, middle_x, bounds.bottom - 4.5 - row * (text_size + 1.2), text_size, pin_colour)
    elif side == "north":
        layer("pins", pin_colour).insert(pya.DBox(left - 0.3, bounds.top + 0.5, right + 0.3, bounds.top + 0.5 + bar))
        label(text, middle_x, bounds.top + 4.5, text_size, pin_colour)
    elif side == "west":
        layer("pins", pin_colour).insert(pya.DBox(bounds.left - 0.5 - bar, bottom - 0.3, bounds.left - 0.5, top_y + 0.3))
        label(text, bounds.left - 4.0, middle_y, text_size, pin_colour, pya.DTrans.R90)
    elif side == "east":
        layer("pins", pin_colour).insert(pya.DBox(bounds.right + 0.5, bottom - 0.3, bounds.right + 0.5 + bar, top_y + 0.3))
        label(text, bounds.right + 4.0, middle_y, text_size, pin_colour, pya.DTrans.R90)
    else:
        layer("pins", pin_colour).insert(pya.DBox(left - 0.6, bottom + 0.5, right + 0.6, top_y + 0.5 + bar))
        label(text, middle_x, top_y + 5.0, text_size, pin_colour)

# legend
legend_y = bounds.bottom - 6.0 - (max(row for row, _ in south_rows) + 1) * (text_size + 1.2)
legend_size = 3.0
x = bounds.left
for name, colour, _ in units:
    layer(("legend", name), colour).insert(pya.DBox(x, legend_y - 1.3, x + 2.6, legend_y + 1.3))
    label(name, x + 4.0, legend_y, legend_size, 0xd0d0d0, halign=pya.DText.HAlignLeft)
    x += 4.0 + 0.72 * legend_size * len(name) + 4.0

# picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for (index, colour, fill, line_width) in layers.values():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(index).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("cell-box-visible", "false")

# margins for the rotated edge labels
frame = top.dbbox().enlarged(2.0, 2.0) + pya.DBox(bounds.left - 8.0, bounds.bottom, bounds.right + 8.0, bounds.top)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(image, width, height, 0, 2, 0, frame, False)
print("layout image: %s, %d x %d px" % (image, width, height))
