import os
import re
import sys

import pya


# KLayout drops the text of sys.exit("...") and exits with 0, so a failure prints its message and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# CELL SIZES
sizes = {}
blocks = set()
for lef in os.environ["LEFS"].split():
    name = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))

# DEF
with open(os.environ["INPUT_DEF"]) as text:
    design = text.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", design, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design, re.M).groups()]

core = pya.Box()
for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", design, re.M):
    x, y = int(x), int(y)
    core += pya.Box(x, y, x + int(count) * int(step), y + int(sizes[site][1] * units))

blockages = design.split("\nBLOCKAGES", 1)[1].split("\nEND BLOCKAGES")[0]
keepouts = [pya.Box(*[int(value) for value in corners])
            for corners in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages)]
if not keepouts:
    fail("the DEF has no hard placement blockage")

# COMPONENTS
# An instance turned by 90 degrees (E, W, FE, FW) has its LEF width along y.
placed = {}
components = design.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS")[0]
for name, master, x, y, orientation in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    width, height = (int(size * units) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    placed[name] = (master, pya.Box(int(x), int(y), int(x) + width, int(y) + height))
del design

# USED SPARES
used = []
gates = []
with open(os.environ["SPARE_MAPPING"]) as text:
    for line in text:
        words = line.split()
        if words[:1] == ["spare"]:
            used.append(words[1])
        elif words[:1] == ["opened"]:
            gates.append(words[1])
missing = [name for name in used + gates if name not in placed]
if missing:
    fail(f"instances of the mapping not in the DEF: {', '.join(missing)}")
if not used:
    fail("the mapping uses no spare")

# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["die", "core", "macros", "keepout", "spares", "used", "gates"], 1)}

top.shapes(layers["die"]).insert(pya.Box(*die))
top.shapes(layers["core"]).insert(core)
for keepout in keepouts:
    top.shapes(layers["keepout"]).insert(keepout)
for name, (master, box) in placed.items():
    if master in blocks:
        top.shapes(layers["macros"]).insert(box)
    elif name.startswith("spare_"):
        top.shapes(layers["spares"]).insert(box)

# A spare cell is about one pixel at this width, so a used one is drawn as a square of several pixels round its
# centre.
width = int(os.environ["IMAGE_WIDTH"])
pixel_size = (die[2] - die[0]) / width
for names, layer, pixels in ((used, "used", 12), (gates, "gates", 16)):
    markers = pya.Region()
    for name in names:
        centre = placed[name][1].center()
        markers.insert(pya.Box(centre, centre).enlarged(int(pixels * pixel_size / 2)))
    top.shapes(layers[layer]).insert(markers.merged())

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [  # layer, fill, frame, dither pattern, frame width
    ("die", "#ffffff", "#202020", 1, 2),
    ("core", "#ffffff", "#9a9a9a", 1, 1),
    ("macros", "#d4d4d4", "#5a5a5a", 0, 1),
    ("keepout", "#d9a441", "#9a6a10", 5, 2),
    ("spares", "#8c8c8c", "#8c8c8c", 0, 0),
    ("used", "#e3161b", "#7a0000", 0, 1),
    ("gates", "#1f5fd6", "#0a2a70", 0, 1),
]
for layer, fill, frame, pattern, frame_width in styles:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layers[layer])
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)

view.max_hier()
margin = int(12 * pixel_size)
frame = pya.Box(*die).enlarged(margin).to_dtype(layout.dbu)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(os.environ["OUTPUT_IMAGE"], width, height, 0, 0, 0, frame, False)
print(f"{len(used)} used spares and {len(gates)} opened gates among "
      f"{sum(1 for name in placed if name.startswith('spare_'))} spare instances")
