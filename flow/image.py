import os
import re
import sys
from collections import Counter, defaultdict

import pya

# units by instance name, in legend order
LANE_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd",
                "#8c564b", "#e377c2", "#bcbd22", "#17becf", "#f2e600"]
UNITS = [(f"lane {lane}", rf"lanes\[{lane}\]\.u_lane\.", colour)
         for lane, colour in enumerate(LANE_COLOURS)]
UNITS += [
    ("hit writer", r"u_hit_writer\.", "#393b79"),
    ("dispatcher", r"u_dispatcher\.", "#ff9896"),
    ("crossbar", r"u_crossbar\.", "#c49c94"),
    ("list store", r"u_list_store\.", "#637939"),
    ("registers, AXI slave", r"u_(regs|axi_slave)\.", "#7b4173"),
    ("clock tree", r"(clkbuf_|clock_trunk_|clock_memory_|u_ctrl_gate\.)", "#000000"),
]
OTHER = ("other cells", "#d0d0d0")
MACRO = ("memory macro", "#f4f1e4")
# Cells of an ECO'd layout that its start layout lacks, and the spare cells, are
# drawn over the units, grown and framed, since most of them are single cells.
CHANGE = ("ECO cells", "#ff00ff")
SPARE_USED = ("spares, used", "#39ff14")
SPARE_FREE = ("spares, unused", "#ffffff")
MARKED = [CHANGE, SPARE_USED, SPARE_FREE]
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO_LABELS = [
    (r"buffers\[(\d+)\]\.u_buffer\.", "hit buffer {}"),
    (r"lanes\[(\d+)\]\.u_lane\.", "lane {} table"),
    (r"u_list_store\.u_bank(\d+)\.", "list bank {}"),
]

# The synthesizer names only registers after their unit and numbers the
# gates, so a gate takes the unit of the cells around it: each step out from
# the named cells, an unnamed cell joins the unit most of its new neighbours
# are in. Clock nets and nets of more than FANOUT cells are not followed,
# because a reset or scan enable would pull the whole block into one unit.
FANOUT = 32
NAMED = re.compile(r"(lanes\[\d+\]|buffers\[\d+\]|u_[a-z_]+)\.|clkbuf_|clock_|phase_q")


# KLayout ends a script that raises SystemExit with a message quietly and with
# status 0, so a failure is printed and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


cells = {}
masters = {}
macros = []
nets = []
with open(os.environ["IMAGE_CELLS"]) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "die":
            die = [int(value) for value in fields[1:5]]
            units_per_micron = int(fields[5])
        elif kind == "cell":
            name = fields[1].replace("\\", "")
            box = pya.Box(*[int(value) for value in fields[4:8]])
            if fields[3] == "BLOCK":
                macros.append((name, box))
            else:
                cells[name] = box
                masters[name] = fields[2]
        elif kind == "net":
            if fields[2] == "SIGNAL" and 2 <= len(fields) - 3 <= FANOUT:
                nets.append([name.replace("\\", "") for name in fields[3:]])
        else:
            fail(f"image: unknown line in {os.environ['IMAGE_CELLS']}: {line.strip()}")


def start_cells(def_file):
    names = set()
    with open(def_file) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    fail(f"image: no COMPONENTS section in {def_file}")


def used_spares(table_file):
    used = set()
    with open(table_file) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["island", "instance", "master", "role"]:
            fail(f"image: {table_file} does not start with island, instance, master, role")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"image: {table_file}:{number}: expected 4 fields: {line.strip()}")
            name = fields[1].replace("\\", "")
            if not name.startswith("spare_") or name not in cells:
                fail(f"image: {table_file}:{number}: {name} is no spare cell of the layout")
            if masters[name] != fields[2]:
                fail(f"image: {table_file}:{number}: {name} is a {masters[name]}, not a {fields[2]}")
            used.add(name)
    return used


marked = {}
if os.environ.get("IMAGE_START"):
    start = start_cells(os.environ["IMAGE_START"])
    for name in cells:
        if name not in start and not name.startswith("spare_") and not PHYSICAL_CELL.match(masters[name]):
            marked[name] = CHANGE[0]
used = used_spares(os.environ["IMAGE_SPARES_USED"]) if os.environ.get("IMAGE_SPARES_USED") else set()
for name in cells:
    if name.startswith("spare_"):
        marked[name] = SPARE_USED[0] if name in used else SPARE_FREE[0]

unit_of = {}
for name in cells:
    for unit, pattern, _ in UNITS:
        if re.match(pattern, name):
            unit_of[name] = unit
            break
    else:
        if NAMED.match(name):
            unit_of[name] = OTHER[0]

neighbours = defaultdict(list)
for members in nets:
    members = [name for name in members if name in cells and name not in marked]
    for name in members:
        neighbours[name].extend(other for other in members if other != name)

frontier = [name for name, unit in unit_of.items() if unit != OTHER[0] and unit != "clock tree"]
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit_of:
                votes[other][unit_of[name]] += 1
    frontier = []
    for name, count in votes.items():
        unit_of[name] = min(count, key=lambda unit: (-count[unit], unit))
        frontier.append(name)
unit_of.update(marked)

# picture
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("hsel")
micron = units_per_micron
legend_x = die[2] + 12 * micron
colours = {unit: colour for unit, _, colour in UNITS}
colours[OTHER[0]] = OTHER[1]
for unit, colour in MARKED:
    colours[unit] = colour
# later layers are drawn over earlier ones, and a used spare over its island
order = [OTHER[0]] + [unit for unit, _, _ in UNITS] + [CHANGE[0], SPARE_FREE[0], SPARE_USED[0]]
layers = {unit: layout.layer(number, 0) for number, unit in enumerate(order, 1)}
macro_layer = layout.layer(100, 0)
frame_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

boxes = defaultdict(pya.Region)
for name, box in cells.items():
    boxes[unit_of.get(name, OTHER[0])].insert(box)
# Filler gaps shorter than a micron are closed, so each unit reads as an area,
# and marked cells grow by most of a micron, so that a lone cell still shows.
marked_units = {unit for unit, _ in MARKED}
for unit, region in boxes.items():
    if unit in marked_units:
        top.shapes(layers[unit]).insert(region.sized(3 * micron // 4).merged())
    else:
        top.shapes(layers[unit]).insert(region.sized(micron // 2).sized(-(micron // 2)))

font = pya.TextGenerator.default_generator()


def label(text, x, y, height, rotate=False):
    region = font.text(text, layout.dbu, height / font.dheight())
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    region.move(x - box.center().x, y - box.center().y)
    top.shapes(text_layer).insert(region)


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    for pattern, text in MACRO_LABELS:
        found = re.match(pattern, name)
        if found:
            label(text.format(found.group(1)), box.center().x, box.center().y,
                  3, rotate=box.height() > box.width())
            break
    else:
        fail(f"image: no label for macro {name}")

top.shapes(frame_layer).insert(pya.Box(*die))

# legend
row = 7 * micron
swatch = 5 * micron
y = die[3] - row
legend = [unit for unit, _, _ in UNITS]
if marked or os.environ.get("IMAGE_START"):
    legend += [unit for unit, _ in MARKED]
for unit in legend + [OTHER[0], MACRO[0]]:
    layer = macro_layer if unit == MACRO[0] else layers[unit]
    top.shapes(layer).insert(pya.Box(legend_x, y - swatch // 2, legend_x + swatch, y + swatch // 2))
    region = font.text(unit, layout.dbu, 3.5 / font.dheight())
    box = region.bbox()
    region.move(legend_x + swatch + 2 * micron - box.left, y - box.center().y)
    top.shapes(text_layer).insert(region)
    y -= row

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, pattern=0, width=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for unit in order:
    if unit in marked_units:
        show(layers[unit], colours[unit], "#000000", width=1)
    else:
        show(layers[unit], colours[unit], colours[unit])
show(macro_layer, MACRO[1], "#000000", width=2)
show(frame_layer, "#ffffff", "#000000", pattern=1, width=1)
show(text_layer, "#000000", "#000000")

view.max_hier()
area = pya.DBox(-4, -4, legend_x * layout.dbu + 72, die[3] * layout.dbu + 4)
view.save_image_with_options(os.environ["IMAGE_FILE"], 1200, int(1200 * area.height() / area.width()),
                             0, 1, 0, area, False)

counts = Counter(unit_of.get(name, OTHER[0]) for name in cells)
for unit in order:
    print(f"{unit:22s} {counts[unit]:7d}")
