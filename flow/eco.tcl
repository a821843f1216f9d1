source flow/setup.tcl
read_db build/flow/6_2_detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/ppu_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports build/flow/reports
file mkdir $reports

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# REPAIR ON EXTRACTED PARASITICS
# The tree and the repairs before routing were timed on estimates. Extracted, the clock branches and the
# wires into the SRAM pins move hold by tens of picoseconds, so setup, hold and the slew limits are
# repaired once more on the routed database. Each round is routed and extracted again, and a round that
# loses is taken back.
if {![info exists ::env(FLOW_HOOKS)]} {
    error "FLOW_HOOKS is not set: no repair of the routed design"
}
source $::env(FLOW_HOOKS)
flow_repair_routed $platform/rcx_patterns.rules $route_setup_margin $hold_margin $route_time_limit
flow_finish_route

write_db build/flow/6_3_eco.odb
