import os
import re

import pya

def_file = "build/flow/6_1_global_route.def"
report_file = "build/flow/reports/route_congestion.rpt"
picture_file = "build/flow/route_congestion.png"
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
units = 1000

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
# Crowded places by the count of violations that the router would meet there
levels = [(100, layout.layer(10, 0)), (400, layout.layer(11, 0)), (1000, layout.layer(12, 0)), (None, layout.layer(13, 0))]

design = open(def_file).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design)
top.shapes(die_layer).insert(pya.Box(*[int(value) for value in die.groups()]))

sizes = {}
for name in ("fakeram_256x64", "fakeregfile_32x46", "fakeram7_128x64", "fakeram7_256x32"):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(os.path.join(lef, name + ".lef")).read())
    sizes[name] = (float(size.group(1)), float(size.group(2)))
for macro in re.finditer(r"- (\S+) (fake\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", design):
    width, height = sizes[macro.group(2)]
    x, y = int(macro.group(3)), int(macro.group(4))
    top.shapes(macro_layer).insert(pya.Box(x, y, x + int(width * units), y + int(height * units)))

crowded = 0
for entry in open(report_file).read().split("violation type:")[1:]:
    count = int(re.search(r"comment: (\d+) violations", entry).group(1))
    box = [float(value) for value in re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry).groups()]
    layer = next(layer for limit, layer in levels if limit is None or count < limit)
    top.shapes(layer).insert(pya.Box(*[int(value * units) for value in box]))
    crowded += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, color in ((2, 0x9acd32), (10, 0xffe680), (11, 0xffa500), (12, 0xff4500), (13, 0x8b0000), (1, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if number == 1 else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture_file, 1600, 1000)
print("Congestion: %d crowded places drawn in %s" % (crowded, picture_file))
