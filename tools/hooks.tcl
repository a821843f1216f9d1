# Tool hooks for the layout scripts. flow/route.tcl calls these procedures by name; a change of place and
# route tool replaces this file alone.

# ROUTABILITY
# laypnr's check_routability routes a copy of the design without timing and writes each crowded place to
# the report. Returns 1 when the design routes.
proc flow_routability {report} {
    return [check_routability -report_file $report]
}

# TRIALS
# laypnr's trials take a step back with its wiring and parasitics: flow_trial_begin opens one, and
# flow_trial_end keeps it (1) or undoes it (0).
proc flow_trial_begin {} {
    begin_trial
}

proc flow_trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# ROUTED REPAIR
# laypnr's repair_routed_timing repairs on extracted parasitics, routes and extracts again, and takes back
# a round that loses. Margins are in ps; the time limit in seconds holds for all of its routing.
proc flow_repair_routed {rules setup_margin hold_margin time_limit} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -droute_time_limit $time_limit]
}

# laypnr's finish_route mends the markers that a route left, and returns how many remain.
proc flow_finish_route {} {
    set left [finish_route]
    puts "Finish route: $left markers left"
    return $left
}
