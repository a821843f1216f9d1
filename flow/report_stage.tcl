# Reports of a stage at SS for setup and FF for hold, under the flow constraints.
proc failing_summary {file clock} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count 0
    set worst 0.0
    set total 0.0
    foreach line [split $text "\n"] {
        if {[regexp {(-[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
            incr count
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
    }
    format "%-8s %8d failing endpoints  WNS %9.1f ps  TNS %12.1f ps" $clock $count $worst $total
}

# Standard cells by threshold voltage, without taps, fill and macros.
proc vt_count {} {
    set counts {L 0 R 0 SL 0}
    set other 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        } else {
            incr other
        }
    }
    list $counts $other
}

proc report_stage {stage} {
    set reports build/flow/reports
    file mkdir $reports

    lassign [vt_count] counts other
    set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
    set slvt [expr {double([dict get $counts SL]) / $cells}]
    report_design_area > $reports/${stage}_area.rpt
    set area [open $reports/${stage}_area.rpt a]
    puts $area [format "cells %d (LVT %d, RVT %d, SLVT %d, other %d)" $cells \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]
    puts $area [format "SLVT share %.1f %% (limit %.0f %%)" [expr {100 * $slvt}] [expr {100 * $::slvt_limit}]]
    close $area

    report_wns -max > $reports/${stage}_slack.rpt
    report_tns -max >> $reports/${stage}_slack.rpt
    report_wns -min >> $reports/${stage}_slack.rpt
    report_tns -min >> $reports/${stage}_slack.rpt

    set summary [open $reports/${stage}_summary.rpt w]
    foreach clock {clk axi_clk tap_tck} {
        report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 10 \
            -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_$clock.rpt
        report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0 -format end -digits 2 > $reports/${stage}_${clock}_failing.rpt
        puts $summary [failing_summary $reports/${stage}_${clock}_failing.rpt $clock]
    }
    close $summary

    # The worst 20 setup paths over all clocks, one to an endpoint, first as a list and then in full.
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format summary -digits 1 > $reports/${stage}_worst.rpt
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout} -digits 1 >> $reports/${stage}_worst.rpt

    report_checks -path_delay max -scenes ss -through [get_pins -hierarchical */SI] -group_path_count 5 \
        -digits 1 > $reports/${stage}_scan.rpt
    report_checks -path_delay min -scenes ff -through [get_pins -hierarchical */SI] -group_path_count 5 \
        -digits 1 >> $reports/${stage}_scan.rpt
    report_checks -path_delay max -scenes ss -from [get_clocks clk] -to [get_clocks axi_clk] -group_path_count 5 \
        -digits 1 > $reports/${stage}_crossing.rpt
    report_checks -path_delay max -scenes ss -from [get_clocks axi_clk] -to [get_clocks clk] -group_path_count 5 \
        -digits 1 >> $reports/${stage}_crossing.rpt
    report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 \
        -to [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input"] \
        > $reports/${stage}_memories.rpt

    puts "Stage $stage: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps, SLVT [format %.1f [expr {100 * $slvt}]] % of $cells cells"
}
