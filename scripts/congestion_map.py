import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
from route_log import global_route_figures  # noqa: E402


def fail(message):
    print(f"FAIL congestion-map: {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=... given")
    return value


def input_file(name):
    path = argument(name)
    if not os.path.isfile(path):
        fail(f"{name} file {path} not found")
    return path


report_file = input_file("report")
log_file = input_file("log")
def_file = input_file("def_file")
lef_files = argument("lefs").split()
image_file = argument("image")
masters = {argument("sram"): "sram", argument("tile"): "tile"}
run_name = argument("run", "")

# BINS
# Tracks over capacity from which a bin starts, its name, and its fill and
# frame colours.
BINS = ((1, "1-2", 0xf5d000, 0x9c8400), (3, "3-5", 0xf28500, 0xa35a00), (6, "6-9", 0xd81b1b, 0x8c1111),
        (10, "10 or more", 0x7a0a8c, 0x4a0555))

# MARKS
# Each overflowing gcell is drawn as a square of at least MARK um about its
# centre, because a 7.2 um gcell covers under four pixels and a cluster of a
# few would not show on the 3.65 mm die.
SCALE = 2.0   # um a pixel
MARK = 24.0   # um

# CONGESTION REPORT
# Every entry is four lines in this order. Entries of one gcell in both
# directions are summed into its tracks.
REPORT_LINES = (
    re.compile(r"violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"\tsrcs:( net:\S+)*$"),
    re.compile(r"\tcomment: capacity:\d+ usage:\d+ congestion:(\d+)$"),
    re.compile(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$"),
)
gcells = {}
number = 0
with open(report_file) as report:
    for number, line in enumerate(report, 1):
        match = REPORT_LINES[(number - 1) % 4].match(line.rstrip("\n"))
        if not match:
            fail(f"{report_file} line {number} not understood: {line.strip()[:80]}")
        if number % 4 == 3:
            tracks = int(match.group(1))
            if tracks < 1:
                fail(f"{report_file} line {number} gives no track over capacity")
        elif number % 4 == 0:
            box = tuple(float(value) for value in match.groups())
            gcells[box] = gcells.get(box, 0) + tracks
if number % 4:
    fail(f"{report_file} ends inside an entry")

# ROUTER LOG
overflow, tightest = global_route_figures(log_file)
if overflow is None:
    fail(f"{log_file} gives no final overflow")
if tightest is None:
    fail(f"{log_file} gives no tightest area")

# DIE AND MACROS
with open(def_file) as stream:
    text = stream.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
if not (units and die_area and components and design):
    fail(f"{def_file} lacks its units, die area, design or components")
microns = float(units.group(1))
points = [(int(x) / microns, int(y) / microns) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_area.group(1))]
die = pya.DBox(min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
level = argument("level", design.group(1))

sizes = {}
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"LEF {path} not found")
    macro = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro in masters:
                sizes[macro] = (float(fields[1]), float(fields[3]))

PLACEMENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
macros = []
for statement in components.group(1).split(";"):
    fields = statement.split(None, 3)
    if len(fields) < 3 or fields[2] not in masters:
        continue
    match = PLACEMENT.search(statement)
    if not match:
        fail(f"{def_file}: no placement for {fields[1]}")
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / microns, int(y) / microns
    macros.append((masters[master], name, pya.DBox(x, y, x + width, y + height)))
if not macros:
    fail(f"{def_file} holds no {' or '.join(masters)} macro")

for box in gcells:
    if not die.contains(pya.DPoint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)):
        fail(f"gcell {box} of {report_file} lies outside the die of {def_file}")

# DRAWING
# Shapes go on one layer a style, drawn in this order, so the higher bins
# lie over the lower ones.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("CONGESTION")
styles = []


def style(fill, frame, width=1, hollow=False):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame, width, hollow))
    return top.shapes(index)


generator = pya.TextGenerator.default_generator()


def label(shapes, string, x, y, height):
    region = generator.text(string, layout.dbu, height / generator.dheight())
    shapes.insert(region.moved(pya.Vector(round(x / layout.dbu), round(y / layout.dbu))))
    return x + region.bbox().width() * layout.dbu


text_height = 0.011 * die.width()
margin = 2 * text_height
die_shapes = style(0xffffff, 0x000000, hollow=True)
macro_shapes = {"sram": style(0xd6e4f5, 0x1f4e9c, 2), "tile": style(0xe3eedb, 0x3b7a28, 2)}
bin_shapes = [style(fill, frame) for _, _, fill, frame in BINS]
tightest_shapes = style(0x000000, 0x000000, 3, hollow=True)
text_shapes = style(0x000000, 0x000000)

die_shapes.insert(die)
for kind, name, box in macros:
    macro_shapes[kind].insert(box)
    label(text_shapes, name.removesuffix(".u_macro"), box.left + text_height / 2, box.top - 1.5 * text_height,
          0.6 * text_height)

for box, tracks in gcells.items():
    index = max(i for i, (start, *_) in enumerate(BINS) if tracks >= start)
    centre = pya.DPoint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    half_width = max(box[2] - box[0], MARK) / 2
    half_height = max(box[3] - box[1], MARK) / 2
    bin_shapes[index].insert(pya.DBox(centre.x - half_width, centre.y - half_height,
                                      centre.x + half_width, centre.y + half_height))
x0, y0, x1, y1, percent = tightest
tightest_shapes.insert(pya.DBox(x0, y0, x1, y1).enlarged(MARK / 4))

# TITLE AND LEGEND
run_text = f", run {run_name}" if run_name else ""
title = f"{level} after global route{run_text}: overflow {overflow:,} tracks, tightest area {percent}%"
summary = (f"report: {len(gcells):,} gcells over capacity by {sum(gcells.values()):,} tracks; "
           f"tightest area ({x0}, {y0}) ({x1}, {y1}) um")
label(text_shapes, title, die.left, die.top + 3.2 * text_height, text_height)
label(text_shapes, summary, die.left, die.top + 1.2 * text_height, text_height)

x = label(text_shapes, "tracks over capacity:", die.left, die.bottom - 1.8 * text_height, text_height)
legend = [(bin_shapes[i], name) for i, (_, name, *_) in enumerate(BINS)]
legend += [(tightest_shapes, "tightest area"), (macro_shapes["sram"], "SRAM"), (macro_shapes["tile"], "tile")]
for shapes, name in legend:
    x += text_height
    shapes.insert(pya.DBox(x, die.bottom - 1.8 * text_height, x + text_height, die.bottom - 0.8 * text_height))
    x = label(text_shapes, name, x + 1.5 * text_height, die.bottom - 1.8 * text_height, text_height)
label(text_shapes, f"(gcells drawn {MARK:g} um wide)", x + text_height, die.bottom - 1.8 * text_height, text_height)

# IMAGE
frame = pya.DBox(die.left - margin, die.bottom - 1.5 * margin, die.right + margin, die.top + 2.5 * margin)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame_colour, width, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.width = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
os.makedirs(os.path.dirname(os.path.abspath(image_file)), exist_ok=True)
view.save_image_with_options(image_file, round(frame.width() / SCALE), round(frame.height() / SCALE), 0, 1, 0, frame,
                             False)
print(f"congestion-map: {image_file}: {title}; {summary}")
