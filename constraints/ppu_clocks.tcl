# CLOCKS
# clk and axi_clk share one origin in the SoC (axi_clk is clk divided by two), so they stay synchronous.
# The axi_clk period is exactly twice that of clk, because the timer finds no common period for
# 714.29 and 1428.57 and would then time the crossings against a 0.01 ps window.
if {$ppu_mode eq "shift"} {
    set core_period 5000.0
    set axi_period 5000.0
} else {
    set core_period 714.28
    set axi_period 1428.56
}
set tap_period 20000.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
create_clock -name tap_tck -period $tap_period [get_ports tap_tck]

# Setup uncertainty is 3% of each period, rounded up to 0.01 ps.
foreach {clock period} [list clk $core_period axi_clk $axi_period tap_tck $tap_period] {
    set_clock_uncertainty -setup [expr {ceil(3.0 * $period) / 100.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the derate of the cells.
set memories [get_lib_cells {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
