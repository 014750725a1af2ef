import argparse
import collections
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"layout_png: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--mark", action="append", default=[], help="file of instance names to mark, one a line")
parser.add_argument("--no-key", action="store_true", help="leave the key out of the picture")
args = parser.parse_args()

for path in [args.def_file] + args.lef + args.mark:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# MACRO SIZES
sizes = {}
blocks = set()
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif words == ["END", macro]:
                macro = None

# DEF
# A net statement is cut at its first option, which keeps its routing out of memory.
units = 1000
die = None
core = db.Box()
cells = {}
pins = []
nets = []
section = None
statement = []
with open(args.def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                core += db.Box(x, y, x + count * step, y)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] == "-":
            statement = []
        if section != "NETS" or "+" not in statement:
            statement.extend(words)
        if words[-1] != ";":
            continue

        placed = [at for at, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
        if section == "COMPONENTS" and placed:
            at = placed[0]
            name = statement[1].replace("\\", "")
            cells[name] = (statement[2], int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
        elif section == "PINS" and placed and not {"SPECIAL", "POWER", "GROUND"} & set(statement):
            at = placed[0]
            pins.append(db.Point(int(statement[at + 2]), int(statement[at + 3])))
        elif section == "NETS":
            end = statement.index("+") if "+" in statement else len(statement)
            words = statement[2:end]
            nets.append([words[at + 1].replace("\\", "") for at in range(len(words) - 3) if words[at] == "("])

if die is None:
    fail(f"no DIEAREA in {args.def_file}")
if not cells:
    fail(f"no placed components in {args.def_file}")
unknown = sorted({master for master, _, _, _ in cells.values()} - set(sizes))
if unknown:
    fail(f"no LEF gives the size of {', '.join(unknown[:5])}")
if core.empty():
    core = die

# CELL CLASSES
# Cells inserted by the flow are known by the prefixes of their names.
fill_pattern = re.compile(r"(FILLER|DECAP)")
tap_pattern = re.compile(r"TAPCELL")
clock_pattern = re.compile(r"(clkbuf|clkload|clkskew|cts)")
hold_pattern = re.compile(r"hold\d")
buffer_pattern = re.compile(r"(fanout|rebuffer|load_slew|wire|split|max_length|place|input|output)\d")

boxes = {}
macros = set()
kind = {}
for name, (master, x, y, orient) in cells.items():
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name] = db.Box(x, y, x + width, y + height)
    if master in blocks:
        macros.add(name)
    elif fill_pattern.match(master):
        kind[name] = "fill"
    elif tap_pattern.match(master):
        kind[name] = "tap cells"
    elif clock_pattern.match(name):
        kind[name] = "clock tree"
    elif hold_pattern.match(name):
        kind[name] = "hold buffers"
    elif buffer_pattern.match(name):
        kind[name] = "repair and port buffers"

# UNITS
# Most logic carries no hierarchy in its name after flattening. Such a cell takes the unit most
# common among its neighbours, spreading out from the named registers one net hop a round.
# Nets with many pins (resets, scan enable) are skipped because they would join unrelated units.
unit = {}
for name in cells:
    if name not in kind and name not in macros and re.search(r"[./]", name):
        unit[name] = re.split(r"[./]", name)[0]

# Units of under ten named cells (reset synchronizers and the like) share one colour to keep the key short.
named = collections.Counter(unit.values())
names = sorted(name for name, count in named.items() if count >= 10)
small = sorted(set(named) - set(names))

logic = {name for name in cells if name not in macros and kind.get(name) not in ("fill", "tap cells", "clock tree")}
neighbours = collections.defaultdict(list)
for net in nets:
    members = [name for name in net if name in logic]
    if len(members) <= 16:
        for name in members:
            neighbours[name].extend(other for other in members if other != name)

frontier = sorted(unit)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit:
                votes[other][unit[name]] += 1
    for name, counter in votes.items():
        unit[name] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
    frontier = sorted(votes)

for name in cells:
    if name in kind or name in macros:
        continue
    if name not in unit:
        kind[name] = "unassigned"
    elif unit[name] in names:
        kind[name] = unit[name]
    else:
        kind[name] = "other units"

# MARKS
# The Vt swap lists give the instance first, braced as a Tcl word when it holds brackets.
marked = []
for path in args.mark:
    with open(path) as file:
        words = [re.match(r"\{([^}]*)\}|(\S+)", line.strip()) for line in file if line.strip()]
    wanted = [(word[1] or word[2]).replace("\\", "") for word in words]
    absent = [name for name in wanted if name not in cells]
    if absent:
        fail(f"{len(absent)} instances of {path} are not in {args.def_file}, first {absent[0]}")
    marked += wanted

# LAYOUT
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x17becf, 0xbcbd22, 0x9467bd, 0xe377c2,
           0x8c564b, 0x393b79, 0xaec7e8, 0x98df8a]
if len(names) > len(palette):
    fail(f"{len(names)} units, more than the {len(palette)} colours")
colours = collections.OrderedDict(zip(names, palette))
colours["other units"] = 0xd2b48c
colours["unassigned"] = 0xffff80
colours["repair and port buffers"] = 0xb0b0b0
colours["hold buffers"] = 0x6e6e6e
colours["clock tree"] = 0x000000
colours["tap cells"] = 0xd0d0d0
colours["fill"] = 0xf0f0f0
shown = [name for name in colours if name in kind.values()]

layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("PICTURE")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


for name in ("fill", "tap cells") + tuple(names) + ("other units", "unassigned", "repair and port buffers",
                                                    "hold buffers", "clock tree"):
    layer(name)
for name, box in boxes.items():
    if name in kind:
        top.shapes(layer(kind[name])).insert(box)

# MACROS AND OUTLINES
# Labels are drawn as polygons to scale with the picture. The font has capitals only.
font = db.TextGenerator.default_generator()
span = max(die.width(), die.height())


def fit(text, box, limit):
    upright = box.height() > 1.5 * box.width()
    length, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    return min(limit, across / 4, length / len(text))


def place(text, box, size, offset):
    region = font.text(text, layout.dbu, size * layout.dbu / font.dheight())
    shift = db.Vector(0, round(offset))
    if box.height() > 1.5 * box.width():
        region = region.transformed(db.Trans.R90)
        shift = db.Vector(-shift.y, 0)
    top.shapes(layer("labels")).insert(region.moved(box.center() - region.bbox().center() + shift))


# A memory is named by its wrapper. Leading levels are dropped while the name is too long to read.
for name in sorted(macros):
    box = boxes[name]
    top.shapes(layer("macros")).insert(box)
    title = name.rsplit(".", 1)[0] if name.count(".") > 1 else name
    while fit(title, box, span) < span / 120 and "." in title:
        title = title.split(".", 1)[1]
    size = fit(title, box, span / 30)
    place(title, box, size, 0.55 * size)
    master = cells[name][0]
    minor = fit(master, box, 0.6 * size)
    if minor >= span / 250:
        place(master, box, minor, -0.35 * size - 0.6 * minor)
top.shapes(layer("core")).insert(core)
top.shapes(layer("die")).insert(die)

pin = round(span / 250)
for point in pins:
    top.shapes(layer("pins")).insert(db.Box(point, point).enlarged(pin, pin))

mark = round(span / 300)
for name in marked:
    top.shapes(layer("marks")).insert(boxes[name].enlarged(mark, mark))

# KEY
frame = die
if not args.no_key:
    entries = shown + (["marked cells"] if marked else [])
    if die.height() >= die.width():
        size = round(min(span / 45, die.height() / (1.6 * len(entries))))
        columns = 1
        origin = db.Point(die.right + 2 * size, die.top - size)
    else:
        size = round(span / 70)
        columns = max(1, die.width() // round(size * (2.5 + 0.75 * max(len(entry) for entry in entries))))
        origin = db.Point(die.left, die.bottom - 2 * size)
    rows = math.ceil(len(entries) / columns)
    for index, entry in enumerate(entries):
        corner = origin + db.Vector(index // rows * die.width() // columns, -(index % rows) * round(1.6 * size))
        swatch = db.Box(corner.x, corner.y - size, corner.x + size, corner.y)
        top.shapes(layer("marks" if entry == "marked cells" else entry)).insert(swatch)
        top.shapes(layer("key")).insert(swatch)
        text = font.text(entry, layout.dbu, 0.8 * size * layout.dbu / font.dheight())
        top.shapes(layer("labels")).insert(text.moved(corner.x + round(1.5 * size), corner.y - round(0.9 * size)))
    frame = (die + top.bbox()).enlarged(size, size)

# PICTURE
# With marks the cells are washed out towards white. Magenta is otherwise hard to see on the purple and pink units.
styles = {}
for name, colour in colours.items():
    if marked:
        colour = sum(round(channel + 0.6 * (255 - channel)) << shift for shift in (16, 8, 0)
                     for channel in [colour >> shift & 0xff])
    styles[name] = (colour, colour, 0, 1)
styles["macros"] = (0xf4f4f4, 0x202020, 0, 3)
styles["core"] = (0x000000, 0x606060, 1, 1)
styles["die"] = (0x000000, 0x000000, 1, 2)
styles["pins"] = (0xc00000, 0xc00000, 0, 1)
styles["marks"] = (0xff00ff, 0x000000, 0, 1)
styles["labels"] = (0x000000, 0x000000, 0, 1)
styles["key"] = (0x000000, 0x000000, 1, 1)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for name, index in layers.items():
    fill, outline, pattern, width = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = outline
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

target = db.DBox(frame) * layout.dbu
height = max(1, round(args.width * frame.height() / frame.width()))
pixels = view.get_pixels_with_options(args.width, height, 0, 1, 0, target)
samples = {pixels.pixel(x * (args.width - 1) // 63, y * (height - 1) // 63) for x in range(64) for y in range(64)}
if len(samples) < 2:
    fail(f"the picture of {args.def_file} is empty")
pixels.write_png(args.png)

print(f"layout_png: {args.png} {args.width} x {height}, {len(cells)} cells, {len(macros)} macros, "
      f"{len(pins)} pins, {len(marked)} marked")
counts = collections.Counter(kind.values())
print("layout_png: key " + ", ".join(f"{name} #{colours[name]:06x} ({counts[name]})" for name in shown))
if small:
    print(f"layout_png: other units {' '.join(small)}")
