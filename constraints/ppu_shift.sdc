set ppu_mode shift
set constraints [file dirname [file normalize [info script]]]
source $constraints/ppu_clocks.tcl

# CASE ANALYSIS
# Scan shift runs in scan mode.
set_case_analysis 1 [get_ports scan_mode]
# Chains shift through the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# The memory test is off during scan.
set_case_analysis 0 [get_ports scan_mbist_en]

source $constraints/ppu_ports.tcl
source $constraints/ppu_exceptions.tcl
