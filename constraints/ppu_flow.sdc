set ppu_mode flow
set constraints [file dirname [file normalize [info script]]]
source $constraints/ppu_clocks.tcl

# scan_mode, scan_en and scan_mbist_en are left free here, so that synthesis and layout also time and repair
# the shift, capture and memory test paths at speed. Sign-off holds them by case analysis in each mode.

source $constraints/ppu_ports.tcl
source $constraints/ppu_exceptions.tcl
