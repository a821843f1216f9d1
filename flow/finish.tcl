source flow/setup.tcl
read_db build/flow/6_2_detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/ppu_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set reports build/flow/reports

# ANTENNAS
# ASAP7 states no antenna rules, so the check is run for the record and nothing is repaired.
check_antennas -report_file $reports/route_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v

# REPORTS
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set drc_count [llength [detailed_route -check_only -output_drc $reports/route_drc_final.rpt]]
set channel [open $reports/route_drc_final.rpt]
puts "Detailed route: [regexp -all -line {^\s*violation} [read $channel]] violations left"
close $channel
source flow/report_stage.tcl
report_stage route
