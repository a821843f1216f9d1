source flow/setup.tcl
read_db build/flow/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ppu_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports build/flow/reports
file mkdir $reports

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON THE GLOBAL ROUTES
# Repairs go inside an incremental route, so that only the nets they touch are routed again. A full route
# after them moves nets in the crowded east end and loses over 100 ps there.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The routability check of the tool hooks routes a copy without timing and lists each crowded place in
# its report. Without the hooks the stage stops.
if {![info exists ::env(FLOW_HOOKS)]} {
    error "FLOW_HOOKS is not set: no routability check"
}
source $::env(FLOW_HOOKS)
set routable [flow_routability $reports/route_congestion.rpt]
set overflow 0
if {!$routable} {
    set channel [open $reports/route_congestion.rpt]
    set overflow [regexp -all -line {^\s*violation} [read $channel]]
    close $channel
    set overflow [expr {max($overflow, 1)}]
}
# The timer gives slack in seconds.
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "Global route: %s, %d crowded places, setup WNS %.1f ps" \
    [expr {$routable ? "routable" : "overflow"}] $overflow $setup_slack]
write_db build/flow/6_1_global_route.odb
write_def build/flow/6_1_global_route.def
source flow/report_stage.tcl
report_stage global_route

# Detailed routing only pays once the global route fits and setup is nearly met.
if {$overflow > 0 || $setup_slack < -$route_setup_limit} {
    error [format "not routed in detail: %d overflow markers, setup WNS %.1f ps (limit -%.1f ps)" \
        $overflow $setup_slack $route_setup_limit]
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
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
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set drc [detailed_route -check_only -output_drc $reports/route_drc_final.rpt]
puts "Detailed route: [regexp -all -line {^\s*violation} [read [open $reports/route_drc_final.rpt]]] violations left"
report_stage route
