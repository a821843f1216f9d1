source flow/setup.tcl
read_db build/flow/6_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/ppu_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports build/flow/reports

# DETAILED ROUTE
# The guides of the global route stage come with its database.
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
write_db build/flow/6_2_detail_route.odb

# The router's own count of what is left, for the run record.
set channel [open $reports/route_drc.rpt]
puts "Detailed route: [regexp -all -line {^\s*violation} [read $channel]] violations left by the router"
close $channel
