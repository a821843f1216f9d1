set ppu_mode mbist
set constraints [file dirname [file normalize [info script]]]
source $constraints/ppu_clocks.tcl

# CASE ANALYSIS
# The memory test runs outside scan mode.
set_case_analysis 0 [get_ports scan_mode]
# No shift during the memory test.
set_case_analysis 0 [get_ports scan_en]
# The memory test owns the macros in this mode.
set_case_analysis 1 [get_ports scan_mbist_en]

source $constraints/ppu_ports.tcl
source $constraints/ppu_exceptions.tcl
