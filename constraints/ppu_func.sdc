set ppu_mode func
set constraints [file dirname [file normalize [info script]]]
source $constraints/ppu_clocks.tcl

# CASE ANALYSIS
# The test controller holds scan mode low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# No shift in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The memory test is off in functional operation.
set_case_analysis 0 [get_ports scan_mbist_en]

source $constraints/ppu_ports.tcl
source $constraints/ppu_exceptions.tcl
