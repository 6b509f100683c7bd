#!/usr/bin/env python3
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Cells are coloured by the unit that their name starts with. Macros are dark, taps and the rest grey.
UNITS = {
    "ingest": "#1f77b4", "estimator": "#2ca02c", "lane0": "#d62728", "lane1": "#ff7f0e",
    "regfile": "#9467bd", "tracker": "#8c564b", "combiner": "#e377c2", "demapper0": "#17becf",
    "demapper1": "#bcbd22", "llr_output": "#7f7f7f", "register_port": "#000080",
}

# CELL SIZES
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    macro = None
    for line in open(lef, errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACED INSTANCES
text = open(def_path).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

layout = db.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(list(UNITS) + ["macro", "other", "outline"])}
top.shapes(layers["outline"]).insert(db.Box(*die))

for name, master, x, y, orient in pattern.findall(components):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + int(width * units_per_um), int(y) + int(height * units_per_um))
    unit = name.replace("\\", "").split(".")[0]
    if master.startswith("fakeram"):
        layer = layers["macro"]
    else:
        layer = layers.get(unit, layers["other"])
    top.shapes(layer).insert(box)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colours = dict(UNITS, macro="#303030", other="#d0d0d0", outline="#000000")
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 2400, 1240)
print(f"wrote {png_path}")
