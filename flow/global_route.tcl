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
# A share of each layer's tracks is kept back for pin access and vias. Without it the global route of R13
# fitted everywhere while the detailed route left 41,900 violations in the band.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON THE GLOBAL ROUTES
# Repairs go inside an incremental route, so that only the nets they touch are routed again. The first
# route still overflows where the band meets the bank channels, and clearing that overflow detours some
# repaired nets, so a round of repair and reroute can lose slack (R12: -20.5, -28.4, then -56.3 ps).
# Each round is a trial of the tool hooks, kept only if it gains.
if {![info exists ::env(FLOW_HOOKS)]} {
    error "FLOW_HOOKS is not set: no trials and no routability check"
}
source $::env(FLOW_HOOKS)
set repair_rounds 3
set best_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "First global route: setup WNS %.1f ps" $best_slack]
for {set round 1} {$round <= $repair_rounds} {incr round} {
    flow_trial_begin
    global_route -start_incremental -allow_congestion
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set slack [expr {1e12 * [sta::worst_slack_cmd max]}]
    if {$slack > $best_slack} {
        flow_trial_end 1
        puts [format "Repair round %d: setup WNS %.1f ps, kept" $round $slack]
        set best_slack $slack
    } else {
        flow_trial_end 0
        puts [format "Repair round %d: setup WNS %.1f ps, taken back" $round $slack]
        break
    }
}

# The routability check of the tool hooks routes a copy without timing and lists each crowded place in
# its report.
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
