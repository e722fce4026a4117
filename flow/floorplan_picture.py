import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_pi_engine", "#d62728"),
    ("u_reseq", "#1f77b4"),
    ("u_read_return", "#2ca02c"),
    ("u_read_issue", "#a6d854"),
    ("u_desc_queue", "#ff7f0e"),
    ("u_walker", "#9467bd"),
    ("u_cmd_intake", "#8c564b"),
    ("u_regs", "#e377c2"),
    ("u_staging", "#17becf"),
    ("u_meta_staging", "#ffd92f"),
    ("u_apb_bridge", "#1a1a80"),
    ("u_cpl_gen", "#00766c"),
]
UNIT_NAMES = {unit for unit, _ in UNITS}
OTHER_COLOR = "#c4c4c4"
MACRO_FILL = "#f0f0f0"
INK = "#202020"

# Neighbouring groups on an edge alternate between dark and mid grey.
PIN_GROUPS = [
    ("AXI read", ("axi_",), INK),
    ("descriptors", ("desc_",), "#808080"),
    ("command", ("cmd_",), INK),
    ("media", ("media_",), INK),
    ("completion", ("cpl_",), "#808080"),
    ("clock, reset", ("core_",), INK),
    ("scan", ("scan_",), "#808080"),
    ("APB", ("apb_", "pclk", "presetn"), INK),
]

# Repair, hold, port and clock buffers, spares and the reset synchronizers stay grey.
OTHER_PREFIXES = ("hold", "rebuffer", "input", "output", "clkbuf", "clock", "load", "spare", "scan")
PHYSICAL_PREFIXES = ("FILLER", "PHY_", "TAP")
FANOUT_LIMIT = 24

MACRO_LABELS = [
    (r"u_desc_queue\.g_list\\\[(\d)\\\]", "descriptor\nqueue {0}"),
    (r"u_meta_staging\.u_(even|odd)", "metadata {0}"),
    (r"u_staging\.g_lane\\\[(\d)\\\]\.u_(even|odd)", "lane {0} {1}"),
]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head in UNIT_NAMES else None


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

sizes = read_sizes(args.lef)
text = open(args.def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# COMPONENTS
cells = {}
macros = []
for name, master, x, y, orient in re.findall(
        r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
        section(text, "COMPONENTS"), re.M):
    if name.startswith(PHYSICAL_PREFIXES):
        continue
    width, height = (round(size * scale) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fake"):
        macros.append((name, box))
    else:
        cells[name] = box

# UNITS BY CONNECTIVITY
# Synthesis flattened the design and only the registers kept their hierarchical names, so a
# combinational cell takes the unit that most of its labelled neighbours belong to. Wide nets
# (clocks, resets, scan enable) are left out, or they would pull every cell into one unit.
# Neighbours are kept in the order of the nets, so that a tied vote falls the same way on
# every run.
neighbours = collections.defaultdict(dict)
for body in re.findall(r"^    - \S+ (.*?)(?:\+|;)", section(text, "NETS"), re.M | re.S):
    members = [name for name, _ in re.findall(r"\( (\S+) (\S+) \)", body)
               if name != "PIN" and name in cells]
    if len(members) > FANOUT_LIMIT:
        continue
    for name in members:
        neighbours[name].update(dict.fromkeys(members))

units = {name: unit_of(name) for name in cells if unit_of(name)}
pending = [name for name in cells if name not in units]
while pending:
    found = {}
    for name in pending:
        votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    units.update(found)
    pending = [name for name in pending if name not in found]

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("floorplan")
layers = {}
styles = []


def add_layer(key, fill, frame=None, width=1):
    layers[key] = layout.layer(len(layers) + 1, 0)
    styles.append((len(layers), fill, frame or fill, width))


def shapes(key):
    return top.shapes(layers[key])


def label(string, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(string, layout.dbu, height / generator.dheight())


def text_width(string, height):
    lines = string.split("\n")
    return max(len(line) for line in lines) * height * 0.75


def text_block(string, height, centre, rotate=False):
    region = db.Region()
    lines = string.split("\n")
    pitch = height * 1.4
    for index, line in enumerate(lines):
        offset = (len(lines) - 1) / 2 * pitch - index * pitch
        glyphs = label(line, height)
        bbox = glyphs.bbox()
        shift = db.Trans(-bbox.center().x, -bbox.center().y + round(offset * scale))
        glyphs = glyphs.transformed(shift)
        if rotate:
            glyphs = glyphs.transformed(db.Trans(db.Trans.R90))
        region += glyphs.transformed(db.Trans(centre.x, centre.y))
    return region


# Layers are drawn in the order they are made, the last on top.
add_layer("die", "#ffffff", INK, 2)
add_layer("other", OTHER_COLOR)
for unit, color in UNITS:
    add_layer(unit, color)
add_layer("macro", MACRO_FILL, INK, 2)
for group, _, color in PIN_GROUPS:
    add_layer(group, color)
add_layer("ink", INK)
ink = shapes("ink")
shapes("die").insert(db.Box(*die))

# STANDARD CELLS
fills = collections.defaultdict(db.Region)
for name, box in cells.items():
    is_other = name.startswith(OTHER_PREFIXES) or name not in units
    fills["other" if is_other else units[name]].insert(box)
# Every region grows by about half a row, so that the fillers between the cells do not break
# it into specks at this scale.
for key in ["other"] + [unit for unit, _ in UNITS]:
    shapes(key).insert(fills[key].merged().sized(round(0.2 * scale), round(0.14 * scale)))

# MACROS
for name, box in macros:
    shapes("macro").insert(box)
    caption = name
    for pattern, template in MACRO_LABELS:
        match = re.match(pattern, name)
        if match:
            caption = template.format(*match.groups())
    tall = box.height() > box.width() * 2
    room = (box.height() if tall else box.width()) / scale - 1.0
    height = min(3.0, room / (text_width(caption, 1.0)))
    ink.insert(text_block(caption, height, box.center(), rotate=tall))

# PORT PINS
# Pin shapes are a few tens of nanometres wide, so each pin is drawn as a tick on the die edge.
spans = collections.defaultdict(list)
tick = round(1.6 * scale)
for name, x, y in re.findall(r"^    - (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "PINS"), re.M | re.S):
    group = next((group for group in PIN_GROUPS if name.startswith(group[1])), None)
    if group is None:
        continue
    x, y = int(x), int(y)
    if x <= die[0] + tick:
        side, mark = "west", db.Box(die[0] - tick, y - 40, die[0], y + 40)
    elif x >= die[2] - tick:
        side, mark = "east", db.Box(die[2], y - 40, die[2] + tick, y + 40)
    elif y <= die[1] + tick:
        side, mark = "south", db.Box(x - 40, die[1] - tick, x + 40, die[1])
    else:
        side, mark = "north", db.Box(x - 40, die[3], x + 40, die[3] + tick)
    shapes(group[0]).insert(mark)
    spans[group[0], side].append(y if side in ("west", "east") else x)

pin_height = 2.6
for (group, side), positions in spans.items():
    middle = (min(positions) + max(positions)) // 2
    away = tick + round(0.6 * pin_height * scale + 0.5 * scale)
    centre = {
        "west": db.Point(die[0] - away, middle),
        "east": db.Point(die[2] + away, middle),
        "south": db.Point(middle, die[1] - away),
        "north": db.Point(middle, die[3] + away),
    }[side]
    ink.insert(text_block(group, pin_height, centre, rotate=side in ("west", "east")))

# LEGEND
margin = 9 * scale
entries = [(unit, unit) for unit, _ in UNITS] + [("other", "buffers, spares, other")]
columns = 5
column_width = (die[2] - die[0] + 2 * margin) // columns
row_height = round(4.2 * scale)
legend_top = die[1] - margin - round(1.5 * scale)
for index, (key, caption) in enumerate(entries):
    left = die[0] - margin + (index % columns) * column_width + round(1.0 * scale)
    bottom = legend_top - (index // columns + 1) * row_height
    swatch = db.Box(left, bottom, left + round(3.0 * scale), bottom + round(3.0 * scale))
    shapes(key).insert(swatch)
    glyphs = label(caption, 2.6)
    bbox = glyphs.bbox()
    ink.insert(glyphs.transformed(db.Trans(swatch.right + round(1.2 * scale) - bbox.left,
                                           swatch.center().y - bbox.center().y)))
legend_bottom = legend_top - ((len(entries) - 1) // columns + 1) * row_height - scale

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

window = db.DBox(die[0] - margin, legend_bottom, die[2] + margin, die[3] + 3 * scale) * layout.dbu
height = round(args.width * window.height() / window.width())
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, window, False)
print(f"{len(cells)} cells, {len(units)} with a unit, {len(macros)} macros: {args.png}")
