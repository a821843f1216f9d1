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
