# ----------------------------------------------------------------------
# floor_image.py : picture of the release 1.1 ECO's cells on the block
# ----------------------------------------------------------------------
#
# klayout -zz -r eco/floor_image.py -rd def_file=DEF -rd lefs="LEF ..."
#         -rd out=PNG -rd width=PIXELS
#
# Every standard cell of the routed block is drawn in light grey and the
# SRAMs as dark outlines. The cells that eco/floor_splice.tcl created are
# drawn over them as markers by kind: the cone gates (eco_floor_N), the
# fanout buffers (eco_floor_fanout_N), the repeaters (eco_floor_repeater_N)
# and the 16 new flops (the FLOOR copies in reg_port). The script fails
# when a kind has no cell, so a picture of the wrong database is not made.

import collections
import re

import klayout.db as db
import klayout.lay as lay

KINDS = [
    ("cone gates",   re.compile(r"^eco_floor_\d+$"),             0xd62728, 6.0),
    ("fanout buffers", re.compile(r"^eco_floor_fanout_\d+$"),    0x2ca02c, 9.0),
    ("repeaters",    re.compile(r"^eco_floor_repeater_\d+$"),    0xff7f0e, 9.0),
    ("new flops",    re.compile(r"^\\?u_reg_port\.(u_adc_side\.)?floor_level"), 0x1f3fff, 12.0),
]
CELL_COLOUR  = 0xd8d8d8
MACRO_COLOUR = 0x303030
TEXT_HEIGHT  = 56.0

sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:2] == ["END", master]:
            master = None

units = 1000
die = None
components = {}
blocks = set()
component = re.compile(r"^-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
with open(def_file) as handle:
    section = None
    pending = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif stripped.startswith("COMPONENTS"):
            section = "components"
        elif stripped.startswith("END COMPONENTS"):
            section = None
        elif section == "components":
            pending += " " + stripped
            if stripped.endswith(";"):
                match = component.match(pending.strip())
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
                pending = ""
if die is None or not components:
    raise RuntimeError("no die area or no placed component in " + def_file)

def um(value):
    return int(round(value * units))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floor")
layers = {}
def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]

counts = collections.Counter()
markers = []
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        raise RuntimeError("no LEF size for %s (%s)" % (master, name))
    cell_width, cell_height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        cell_width, cell_height = cell_height, cell_width
    outline = db.Box(x, y, x + um(cell_width), y + um(cell_height))
    if master.startswith("RM_IHPSG13"):
        top.shapes(layer("macro")).insert(db.Region(outline) - db.Region(outline.enlarged(-um(4), -um(4))))
        continue
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    top.shapes(layer("cell")).insert(outline)
    for kind, pattern, colour, half in KINDS:
        if pattern.match(name):
            counts[kind] += 1
            markers.append((kind, outline.center(), half))
            break
for kind, pattern, colour, half in KINDS:
    if counts[kind] == 0:
        raise RuntimeError("no %s in %s" % (kind, def_file))
# Larger markers first, so that the small gates stay visible over them.
for kind, centre, half in sorted(markers, key=lambda marker: -marker[2]):
    top.shapes(layer(kind)).insert(db.Box(centre, centre).enlarged(um(half), um(half)))

die_box = db.Box(*die)
top.shapes(layer("die")).insert(db.Region(die_box) - db.Region(die_box.enlarged(-um(2), -um(2))))

# Legend under the die
x = die_box.left
y = die_box.bottom - um(2.0 * TEXT_HEIGHT)
swatch = um(TEXT_HEIGHT)
for kind, pattern, colour, half in KINDS:
    label = "%s (%d)" % (kind, counts[kind])
    top.shapes(layer(kind)).insert(db.Box(x, y, x + swatch, y + swatch))
    top.shapes(layer("text")).insert(db.Text(label, db.Trans(db.Point(x + swatch + um(20), y)), um(TEXT_HEIGHT), -1))
    x += swatch + um(TEXT_HEIGHT * (0.9 * len(label) + 2.0))

# The view settings are those of flow/unit_image.py, repeated here since
# release 1.0's flow scripts stay unchanged.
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
view.clear_layers()

def show(key, colour):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layers[key]).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

show("cell", CELL_COLOUR)
show("macro", MACRO_COLOUR)
show("die", 0x000000)
for kind, pattern, colour, half in KINDS:
    show(kind, colour)
show("text", 0xffffff)

view.max_hier()
frame = top.bbox().enlarged(um(20), um(20))
view.zoom_box(frame.to_dtype(layout.dbu))
image_width = int(width)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(out, image_width, image_height, 2, 1, 0.5, db.DBox(), False)
print("floor image: " + ", ".join("%d %s" % (counts[kind], kind) for kind, _, _, _ in KINDS) + ", " + out)
