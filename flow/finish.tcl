source flow/setup.tcl
read_db build/flow/6_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/ppu_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set reports build/flow/reports

# ANTENNAS
# ASAP7 states no antenna rules, so the check is run for the record and nothing is repaired.
check_antennas -report_file $reports/route_antennas.rpt

# FENCES
# The bank register fences only guide placement. Repair and hold buffers join no group, and some stand
# inside a fence, which the placement check reads as closed to other cells, so the final database drops
# the fences once no cell moves any more.
set block [ord::get_db_block]
set fences 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr fences
}
puts "Fences: $fences dropped"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v

# REPORTS
# The router's checker runs on the filled layout. Extraction refuses a layout with opens or shorts, and
# the stage then reports on the global route's estimates and says so.
set channel [open $reports/route_drc_final.rpt w]
close $channel
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
set channel [open $reports/route_drc_final.rpt]
puts "Detailed route: [regexp -all -line {^\s*violation} [read $channel]] violations left"
close $channel

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The timer takes extracted parasitics only with -for_timing; without it the reports read bare wires.
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "Parasitics: extraction refused ($message), the reports use global route estimates"
    estimate_parasitics -global_routing
} else {
    puts "Parasitics: extracted"
}
source flow/report_stage.tcl
report_stage route
source flow/clock_report.tcl
