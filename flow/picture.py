import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: picture.py DEF PNG LEF...
def_path, png_path = sys.argv[1], sys.argv[2]

sizes = {}
for lef in sys.argv[3:]:
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]

# one layer for each unit, named by the first level of the instance path
palette = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f, 0x86bcb6]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
outline = layout.layer(1000, 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    if name.startswith("clkbuf"):
        unit = "clock tree"
    else:
        unit = name.replace("\\/", "/").split("/")[0] if "/" in name else ("macros" if sizes[master][0] > 5 else "top")
        unit = re.sub(r"\[\d+\]|\d+$", "", unit.split(".")[0])
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    top.shapes(layers[unit]).insert(db.DBox(left, bottom, left + width, bottom + height))

scratch = png_path + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
names = {layers[unit]: unit for unit in layers}
legend = []
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    number = int(props.source.split("/")[0])
    if number == 1000:
        props.frame_color, props.fill_color, props.dither_pattern = 0x000000, 0xffffff, 1
    else:
        color = palette[(number - 1) % len(palette)]
        props.frame_color, props.fill_color, props.dither_pattern = color, color, 0
        legend.append("%s #%06x" % (sorted(layers, key=lambda unit: layers[unit])[number - 1], color))
    view.set_layer_properties(node, props)
    node.next()
view.zoom_fit()
view.save_image(png_path, 640, int(640 * (die[3] - die[1]) / (die[2] - die[0])))
print(", ".join(legend))
