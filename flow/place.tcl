source flow/setup.tcl
read_db build/flow/3_pdn.odb
read_sdc constraints/ppu_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $place_density

# PORT BUFFERS AND REPAIR
# Every port that switches gets its own buffer. scan_en and the other test controls are free in the flow
# constraints, so they get a buffer tree like any other net.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

write_db build/flow/4_place.odb
write_def build/flow/4_place.def
write_verilog build/flow/4_place.v

# REPORTS
# Worst paths per clock at SS, with the scan flops in and the test controls free.
estimate_parasitics -placement
set reports build/flow/reports
file mkdir $reports
report_design_area > $reports/place_area.rpt
report_wns -max > $reports/place_slack.rpt
report_tns -max >> $reports/place_slack.rpt
report_wns -min >> $reports/place_slack.rpt
report_tns -min >> $reports/place_slack.rpt
# Failing setup endpoints of each clock, with their worst and total slack.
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

set summary [open $reports/place_summary.rpt w]
foreach clock {clk axi_clk tap_tck} {
    report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 1 > $reports/place_$clock.rpt
    report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -format end -digits 2 > $reports/place_${clock}_failing.rpt
    puts $summary [failing_summary $reports/place_${clock}_failing.rpt $clock]
}
close $summary
report_checks -path_delay max -scenes ss -through [get_pins -hierarchical */SI] -group_path_count 5 \
    -digits 1 > $reports/place_scan.rpt
report_checks -path_delay min -scenes ff -through [get_pins -hierarchical */SI] -group_path_count 5 \
    -digits 1 >> $reports/place_scan.rpt
report_checks -path_delay max -scenes ss -from [get_clocks clk] -to [get_clocks axi_clk] -group_path_count 5 \
    -digits 1 > $reports/place_crossing.rpt
report_checks -path_delay max -scenes ss -from [get_clocks axi_clk] -to [get_clocks clk] -group_path_count 5 \
    -digits 1 >> $reports/place_crossing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 \
    -to [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input"] \
    > $reports/place_memories.rpt
