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
