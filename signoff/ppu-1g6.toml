include = ["signoff/ppu-1g6.limits.toml", "signoff/ppu.bumps.toml"]
# Speed grade 1.6 GHz of the same layout as signoff/ppu.toml. The bench runs at the grade's periods.
name = "ppu-1g6"
design = "signoff/ppu-1g6.design.json"
# axi_clk is clk divided by two in the SoC, with the same origin.
related_clocks = [["clk", "axi_clk"]]

[vars]
layout = "build/flow/final"        # DEF and GDS without their suffix; -D layout=... judges another run

[files]
synth = "build/synth/ppu_top.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppu_func.sdc"]
vars = { PPU_GRADE = "1g6" }

[[mode]]
name = "shift"
sdc = ["constraints/ppu_shift.sdc"]
vars = { PPU_GRADE = "1g6" }

[[mode]]
name = "capture"
sdc = ["constraints/ppu_capture.sdc"]
vars = { PPU_GRADE = "1g6" }

[[mode]]
name = "mbist"
sdc = ["constraints/ppu_mbist.sdc"]
vars = { PPU_GRADE = "1g6" }

# GOALS
# The trial window's power at TT, at release 1.1's energy a cycle (42.8 mW at 1.4 GHz) scaled to 1.6 GHz.
[[goal]]
figure = "power_mw"
max = 48.9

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

# SCAN LOCKUPS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from clk flops to axi_clk flops"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "AXI4-Lite byte address bits below the 32-bit word, ignored by the register map"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_seq.done", "u_tap.mbist_ctrl[0]"]
gated_by = ["scan_mbist_en"]
reason = "memory test start from the TAP into clk (u_mbist_start_sync, gated ahead of it by scan_mbist_en) and done back into tap_tck (u_mbist_done_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_done_sync.sync_out"]
reason = "the TAP's synchronized done back into clk (u_mbist_shown_sync); a memory test is launched only once it reads 0 from a sample taken after done fell, so the TAP, which reads done only after two tap_tck edges in a row, can no longer read the results that the launch clears"

[[crossing]]
scheme = "qualified"
from = ["g_rel[*].u_mem_rel.u_mbist.err_addr", "g_rel[*].u_mem_rel.u_mbist.err_bit", "g_rel[*].u_mem_rel.u_mbist.err_element", "g_rel[*].u_mem_rel.u_mbist.fail",
        "g_syn[*].u_mem_syn.u_mbist.err_addr", "g_syn[*].u_mem_syn.u_mbist.err_bit", "g_syn[*].u_mem_syn.u_mbist.err_element", "g_syn[*].u_mem_syn.u_mbist.fail",
        "u_mem_col.u_mbist.err_addr", "u_mem_col.u_mbist.err_bit", "u_mem_col.u_mbist.err_element", "u_mem_col.u_mbist.fail",
        "u_mem_row.u_mbist.err_addr", "u_mem_row.u_mbist.err_bit", "u_mem_row.u_mbist.err_element", "u_mem_row.u_mbist.fail",
        "u_mem_log.u_mbist.err_addr", "u_mem_log.u_mbist.err_bit", "u_mem_log.u_mbist.err_element", "u_mem_log.u_mbist.fail",
        "u_mbist_seq.pass"]
to = ["u_tap.dr_shift"]
reason = "memory test results held still from done until a new test is launched, which waits until the TAP can no longer read done; read into MBIST_STATUS only while the synchronized done has been high on two tap_tck edges in a row"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func", "mbist"]
reason = "core and AXI resets, each into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_mbist_done_sync.first_stage", "u_mbist_done_sync.sync_out"]
modes = ["func", "mbist"]
reason = "the TAP reset clears the done synchronizer of the tap_tck domain"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["func", "mbist"]
reason = "IEEE 1149.1 TRST: asynchronous clear of the TAP controller and its registers, released while tap_tck is stopped or TMS is high"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn", "tap_trst_n", "u_tap.scan_cfg_reg"]
modes = ["capture"]
reason = "in capture the tester drives the resets directly through the scan bypass of the synchronizers, and SCAN_CFG is set through the TAP before capture and held"

# SECOND BENCH
[[extra_bench]]
top = "ppu_scan_tb"
files = ["tb/ppu_scan_tb.sv"]
plusargs = ["+test=scan_list", "+test=tap_update", "+test=stat_reset", "+test=drop_reset", "+test=mbist_reset",
            "+test=mbist_reset_fault +ppu_fault_rel=77 +ppu_fault_bit=40", "+test=mbist_queue", "+test=drop_burst",
            "+test=mbist_done_race +ppu_fault_rel=77 +ppu_fault_bit=40",
            "+test=mbist_done_race_late +ppu_fault_rel=77 +ppu_fault_bit=40"]
