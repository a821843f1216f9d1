set ppu_mode capture
set constraints [file dirname [file normalize [info script]]]
source $constraints/ppu_clocks.tcl

# CASE ANALYSIS
# At-speed capture runs in scan mode, with SCAN_CFG in force.
set_case_analysis 1 [get_ports scan_mode]
# Capture takes the functional data inputs.
set_case_analysis 0 [get_ports scan_en]
# The memory test is off during scan.
set_case_analysis 0 [get_ports scan_mbist_en]

source $constraints/ppu_ports.tcl
source $constraints/ppu_exceptions.tcl
