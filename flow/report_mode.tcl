source flow/setup.tcl
read_db build/flow/4_place.odb
set mode $::env(MODE)
read_sdc constraints/ppu_$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/report_stage.tcl

# Setup per clock at SS and hold at FF, under this mode's case analysis.
set reports build/flow/reports
set report $reports/place_$mode.rpt
puts "Placed timing in mode $mode"
set channel [open $report w]
foreach clock {clk axi_clk tap_tck} {
    report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -format end -digits 2 > $reports/place_${mode}_${clock}_failing.rpt
    puts $channel [failing_summary $reports/place_${mode}_${clock}_failing.rpt $clock]
}
close $channel
report_wns -min >> $report
report_tns -min >> $report
foreach clock {clk axi_clk tap_tck} {
    report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 3 -digits 1 >> $report
}
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1 >> $report

# RESET REACH
# Every endpoint that the asynchronous reset ports reach in this mode, through the asynchronous set and
# clear arcs of the flops too, with the clock that captures there ('-' where a constant stops the path).
# In func and mbist only the synchronizer stages and the first retiming flop may be reached; the scan
# modes bypass the synchronizers by design. scripts/check_reset_reach.py judges the lists.
set sta_preset_clear_arcs_enabled 1
set reach [open $reports/place_${mode}_reset_reach.rpt w]
foreach port {rst_n axi_aresetn} {
    set count 0
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
        puts $reach "$port [get_full_name [get_property $path endpoint]] $clock_name"
        incr count
    }
    puts $reach "# $port $count endpoints"
}
close $reach
set sta_preset_clear_arcs_enabled 0
