import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "ppu_top"
layout_base = os.environ.get("LAYOUT", "build/flow/final")
def_file = layout_base + ".def"
gds_file = layout_base + ".gds"

# The SRAM views ship no drawn layout, so their cells stay empty.
ALLOW_EMPTY = re.compile(r"^(fakeram.*|fakeregfile.*)$")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The technology names its LEF files relative to the flow folder, so they are given here in full.
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_32x46.lef",
        "fakeram7_128x64.lef", "fakeram7_256x32.lef")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell outlines from LEF give way to the drawn cells; the vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds = os.path.join(platform, "gds")
for name in sorted(os.listdir(gds)):
    if name.endswith(".gds"):
        layout.read(os.path.join(gds, name))

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design and not ALLOW_EMPTY.match(cell.name):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

merged.write(gds_file)
print("GDS: %s, %d cells" % (gds_file, merged.cells()))
