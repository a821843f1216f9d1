# SPEED GRADES
# One layout is signed off at two grades. The grade comes from PPU_GRADE, and the layout is built for the
# faster one. At 1.6 GHz the port budgets are those of 1.4 GHz scaled with the period.
if {[info exists ::env(PPU_GRADE)]} {
    set ppu_grade $::env(PPU_GRADE)
} else {
    set ppu_grade 1g6
}
switch -- $ppu_grade {
    1g4 {
        set grade_core_period 714.28
        set west_grade_budget 290.0
        set east_grade_budget 360.0
        set axi_grade_budget 640.0
        set crossing_bound 700.0
    }
    1g6 {
        set grade_core_period 625.0
        set west_grade_budget 254.0
        set east_grade_budget 315.0
        set axi_grade_budget 560.0
        set crossing_bound 610.0
    }
    default {
        error "PPU_GRADE must be 1g4 or 1g6, not $ppu_grade"
    }
}

# CLOCKS
# clk and axi_clk share one origin in the SoC (axi_clk is clk divided by two), so they stay synchronous.
# The axi_clk period is exactly twice that of clk, because the timer finds no common period for
# 714.29 and 1428.57 and would then time the crossings against a 0.01 ps window.
if {$ppu_mode eq "shift"} {
    set core_period 5000.0
    set axi_period 5000.0
} else {
    set core_period $grade_core_period
    set axi_period [expr {2.0 * $grade_core_period}]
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
