# ----------------------------------------------------------------------
# unit_image.py : picture of the units and the clk_core trunk
# ----------------------------------------------------------------------

import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_adc_front",   0x1f77b4),
    ("u_smp_cdc",     0x17becf),
    ("u_fft128",      0xff7f0e),
    ("u_rfft_split",  0x2ca02c),
    ("u_pilot_track", 0xd62728),
    ("u_reg_port",    0x9467bd),
    ("u_chan_est",    0xe6b800),
    ("u_equalizer",   0x00a087),
    ("u_dd_update",   0x8c564b),
    ("u_demapper",    0xe377c2),
    ("u_llr_out",     0x7f7f00),
]
UNIT_NAMES = [name for name, colour in UNITS]

OTHER_COLOUR  = 0xc8c8c8
MACRO_COLOUR  = 0x303030
CORE_COLOUR   = 0x909090
TRUNK_COLOUR  = 0x000000
PIN_COLOUR    = 0xd00000

# Text height in um, about 20 px at 1600 px across the die
TEXT_HEIGHT   = 56.0

# Nets with more pins than this are resets, enables and scan controls,
# which would carry one unit's label into every other.
NET_PIN_LIMIT = 24

# ======================================================================
# Cell sizes from the LEF files
# ======================================================================

sizes  = {}
blocks = set()
for path in lefs.split():
    if not path.endswith(".lef") or not os.path.isfile(path):
        continue
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(macro)
if not sizes:
    raise RuntimeError("no cell size found in the LEF files")

# ======================================================================
# Placement, pins and nets from the DEF
# ======================================================================

component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection     = re.compile(r"\( (\S+) (\S+) \)")
segment        = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \S+)? "
                            r"\( (\S+) (\S+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)\s*$")

dbu         = 1000
die         = None
rows        = []
components  = {}
pins        = {}
nets        = []
section     = None
pin_name    = None
net         = None

with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in words[2:4] + words[6:8]]
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            if net is not None:
                nets.append(net)
                net = None
            section = None
            continue

        if section == "COMPONENTS":
            match = component_line.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
            elif "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                pins[pin_name] = (int(words[at + 1]), int(words[at + 2]))
        elif section == "NETS":
            if line.startswith("    - "):
                if net is not None:
                    nets.append(net)
                net = {"name": words[1], "pins": [], "use": "SIGNAL", "wires": [], "open": True, "trunk": False}
            if net is None:
                continue
            if net["open"]:
                head = line.split("+", 1)
                net["pins"] += connection.findall(head[0])
                if len(head) > 1 or line.rstrip().endswith(";"):
                    net["open"] = False
                    net["trunk"] = any((inst.startswith("u_clk_core_trunk_") and pin == "X")
                                       or (inst == "PIN" and pin == "clk_core") for inst, pin in net["pins"])
            if "USE" in words:
                net["use"] = words[words.index("USE") + 1]
            if net["trunk"]:
                net["wires"].append(line)

if die is None or not components:
    raise RuntimeError("no die area or no placed component in " + def_file)

# ======================================================================
# Units of the cells
# ======================================================================

def unit_of_name(name):
    top = re.split(r"[./\\]", name.lstrip("\\"), maxsplit=1)[0]
    return top if top in UNIT_NAMES else None

anonymous = re.compile(r"^_\d+_$")
repair    = re.compile(r"^(place|fanout|wire|rebuffer|hold|input|output|load_slew|max_cap|eco_)")

label   = {}
transit = set()
for name, (master, x, y, orient) in components.items():
    unit = unit_of_name(name)
    if unit:
        label[name] = unit
    elif anonymous.match(name) or repair.match(name):
        transit.add(name)

# Synthesis flattened the netlist and left most combinational cells
# without a hierarchical name. Each takes the unit of its nearest named
# cells through signal nets, the majority where several are equally near.
pin_nets = collections.defaultdict(list)
signal_nets = []
for entry in nets:
    members = [inst for inst, pin in entry["pins"] if inst != "PIN" and inst in components]
    if entry["use"] != "SIGNAL" or len(members) > NET_PIN_LIMIT:
        continue
    index = len(signal_nets)
    signal_nets.append(members)
    for inst in members:
        pin_nets[inst].append(index)

frontier = set(label)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for inst in frontier:
        for index in pin_nets[inst]:
            for other in signal_nets[index]:
                if other in transit and other not in label:
                    votes[other][label[inst]] += 1
    frontier = set()
    for inst, counter in votes.items():
        label[inst] = counter.most_common(1)[0][0]
        frontier.add(inst)

# ======================================================================
# Drawing
# ======================================================================

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("bbrx_units")

def new_layer(number):
    return layout.layer(number, 0)

def box(x0, y0, x1, y1):
    return db.Box(int(x0), int(y0), int(x1), int(y1))

def um(value):
    return int(round(value * dbu))

# Width of a string in the view's proportional font, from its height
def text_width(string, height):
    narrow = sum(1 for character in string if character in "ijlt1.,' ")
    wide = sum(1 for character in string if character in "mw_")
    return height * (0.5 * narrow + 1.2 * wide + 0.95 * (len(string) - narrow - wide))

def text(string, height, x, y, centred=False):
    item = db.Text(string, db.Trans(db.Point(int(x), int(y))), um(height), -1)
    if centred:
        item.halign = db.Text.HAlignCenter
        item.valign = db.Text.VAlignCenter
    return item

unit_layers  = {name: new_layer(index + 1) for index, name in enumerate(UNIT_NAMES)}
other_layer  = new_layer(20)
core_layer   = new_layer(21)
die_layer    = new_layer(22)
macro_layer  = new_layer(23)
label_back   = new_layer(24)
label_layer  = new_layer(25)
trunk_layer  = new_layer(26)
buffer_layer = new_layer(27)
pin_layer    = new_layer(28)
legend_text  = new_layer(29)

# Outlines
die_box = box(*die)
row_heights = sorted(set(y for x, y, count, step in rows))
row_height = min(upper - lower for lower, upper in zip(row_heights, row_heights[1:]))
core_box = db.Box()
for x, y, count, step in rows:
    core_box += box(x, y, x + count * step, y + row_height)
for outline, layer_index in ((die_box, die_layer), (core_box, core_layer)):
    top.shapes(layer_index).insert(db.Region(outline) - db.Region(outline.enlarged(-um(2), -um(2))))

# Standard cells
counts = collections.Counter()
for name, (master, x, y, orient) in components.items():
    if master in blocks or master not in sizes:
        continue
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antenna")):
        continue
    cell_width, cell_height = sizes[master]
    if unit_of_name(name):
        unit, kind = label[name], "named"
    elif anonymous.match(name) and name in label:
        unit, kind = label[name], "by connection"
    else:
        unit, kind = None, "other"
    counts[kind] += 1
    layer_index = unit_layers[unit] if unit else other_layer
    top.shapes(layer_index).insert(box(x, y, x + um(cell_width), y + um(cell_height)))

# Macros, outlined and named by their wrapper
for name, (master, x, y, orient) in components.items():
    if master not in blocks:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"):
        cell_width, cell_height = cell_height, cell_width
    outline = box(x, y, x + um(cell_width), y + um(cell_height))
    top.shapes(macro_layer).insert(db.Region(outline) - db.Region(outline.enlarged(-um(4), -um(4))))
    wrapper = re.split(r"[./\\]", name.lstrip("\\"))[0]
    height = min(TEXT_HEIGHT, 0.6 * cell_height, 0.9 * cell_width / text_width(wrapper, 1.0))
    top.shapes(label_layer).insert(text(wrapper, height, outline.center().x, outline.center().y, centred=True))

    # A clock wire to the macro's pins would cross its name.
    half_width = um(0.5 * text_width(wrapper, height) + 8.0)
    half_height = um(0.5 * height + 6.0)
    top.shapes(label_back).insert(db.Box(outline.center(), outline.center()).enlarged(half_width, half_height))

# clk_core trunk along its routed wires, with its buffers
def marker_box(name, half):
    master, x, y, orient = components[name]
    cell_width, cell_height = sizes[master]
    centre = db.Point(x + um(cell_width) // 2, y + um(cell_height) // 2)
    return db.Box(centre, centre).enlarged(um(half), um(half))

trunk_cells = {name for name in components if name.startswith("u_clk_core_trunk_")}
if not trunk_cells:
    raise RuntimeError("no u_clk_core_trunk_ buffer in " + def_file)
trunk_wires = 0
for entry in nets:
    if not entry["trunk"]:
        continue
    for line in entry["wires"]:
        match = segment.search(line.strip())
        if not match or "RECT" in line:
            continue
        layer_name, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        path = db.Path([db.Point(int(x0), int(y0)), db.Point(int(x1), int(y1))], um(9.0), um(4.5), um(4.5))
        top.shapes(trunk_layer).insert(path)
        trunk_wires += 1
    for inst, pin in entry["pins"]:
        master = components[inst][0] if inst in components else None
        if master and inst not in trunk_cells and master not in blocks and "antenna" not in master:
            top.shapes(buffer_layer).insert(marker_box(inst, 9.0))
if trunk_wires == 0:
    raise RuntimeError("the clk_core trunk nets carry no routed wire")
for name in trunk_cells:
    top.shapes(buffer_layer).insert(marker_box(name, 14.0))

# clk_core pin
if "clk_core" not in pins:
    raise RuntimeError("no clk_core pin in " + def_file)
pin_x, pin_y = pins["clk_core"]
marker = db.Polygon([db.Point(pin_x, pin_y), db.Point(pin_x - um(30), pin_y + um(48)), db.Point(pin_x + um(30), pin_y + um(48))])
top.shapes(pin_layer).insert(marker)
top.shapes(legend_text).insert(text("clk_core", TEXT_HEIGHT, pin_x + um(40), pin_y + um(8)))

# ======================================================================
# Legend
# ======================================================================

entries = [(name[2:], unit_layers[name]) for name in UNIT_NAMES]
entries.append(("clock tree, repair", other_layer))
entries.append(("clk_core trunk", trunk_layer))
swatch = um(TEXT_HEIGHT)
x = die_box.left
y = die_box.bottom - um(2.0 * TEXT_HEIGHT)
for name, layer_index in entries:
    entry_width = swatch + um(text_width(name, TEXT_HEIGHT) + 1.6 * TEXT_HEIGHT)
    if x + entry_width > die_box.right:
        x = die_box.left
        y -= um(1.6 * TEXT_HEIGHT)
    top.shapes(layer_index).insert(box(x, y, x + swatch, y + swatch))
    top.shapes(legend_text).insert(text(name, TEXT_HEIGHT, x + swatch + um(0.4 * TEXT_HEIGHT), y))
    x += entry_width

# ======================================================================
# Image
# ======================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)

def show(layer_index, colour):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layer_index).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Later layers are drawn over earlier ones.
view.clear_layers()
show(other_layer, OTHER_COLOUR)
for name in UNIT_NAMES:
    show(unit_layers[name], dict(UNITS)[name])
show(core_layer, CORE_COLOUR)
show(die_layer, 0x000000)
show(macro_layer, MACRO_COLOUR)
show(trunk_layer, TRUNK_COLOUR)
show(buffer_layer, TRUNK_COLOUR)
show(pin_layer, PIN_COLOUR)
# Texts are drawn in the text colour, and their origin dot in the
# layer colour, which is therefore the background.
show(label_back, 0xffffff)
show(label_layer, 0xffffff)
show(legend_text, 0xffffff)

view.max_hier()
frame = top.bbox().enlarged(um(20), um(20))
view.zoom_box(frame.to_dtype(layout.dbu))
image_file = out
image_width = int(width)
image_height = int(round(image_width * frame.height() / frame.width()))
# Lines and text at twice the screen width, so that they stay legible
# when the picture is shown smaller.
view.save_image_with_options(image_file, image_width, image_height, 2, 1, 0.5, db.DBox(), False)

print("unit image: %d cells named for a unit, %d by connection, %d other, %d trunk wires, %s" % (
    counts["named"], counts["by connection"], counts["other"], trunk_wires, image_file))
