# Layout picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]

# Read cell sizes from the LEF abstracts
sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# Colour each unit by its instance prefix
units = [
    ("comparator", "#1f77b4"), ("encoder", "#17becf"), ("queue", "#2ca02c"),
    ("matcher", "#98df8a"), ("runs_by_line", "#bcbd22"), ("joiner", "#ff7f0e"),
    ("fragment_table", "#d62728"), ("records", "#9467bd"), ("registers", "#8c564b"),
    ("fanout", "#7f7f7f"),
]
other = "#c7c7c7"
macro_colour = "#404040"

# Read the die and the placed instances from the DEF
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for name, _ in units + [("other", other), ("macro", macro_colour), ("die", "#000000")]:
    layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
scale = 1000.0
in_components = False
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        scale = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        top.shapes(layers["die"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]).enlarged(2000, 2000))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        found = pattern.search(line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        width, height = sizes.get(master, (0.46, 2.72))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) * 1000 / scale
        y0 = int(y) * 1000 / scale
        box = db.Box(x0, y0, x0 + width * 1000, y0 + height * 1000)
        if "sram" in master:
            layer = layers["macro"]
        elif "tap" in master or "fill" in master or "decap" in master:
            continue
        else:
            layer = layers["other"]
            for unit, _ in units:
                if name.startswith(unit) or name.startswith("\\" + unit):
                    layer = layers[unit]
                    break
        top.shapes(layer).insert(box)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, colour in [("die", "#000000"), ("macro", macro_colour), ("other", other)] + units:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (list(layers).index(name) + 1)
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_path, 1800, 470)
print("wrote %s" % png_path)
