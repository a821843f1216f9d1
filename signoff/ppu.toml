include = "signoff/ppu.limits.toml"
design = "design.json"
# axi_clk is clk divided by two in the SoC, with the same origin.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/ppu_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ppu_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ppu_mbist.sdc"]

# MACROS
# The Liberty views are run-time copies with the sheet's clock energy (scripts/macro_views.py).
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "build/views/fakeregfile_32x46.lib", typical = "build/views/fakeregfile_32x46.lib", fast = "build/views/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "build/views/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "build/views/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32.lib", fast = "build/views/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.v"]

# TEST LOGIC ADDED IN THE LAYOUT
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
