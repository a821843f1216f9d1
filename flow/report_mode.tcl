source flow/setup.tcl
read_db build/flow/4_place.odb
set mode $::env(MODE)
read_sdc constraints/ppu_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst setup paths per clock at SS and hold at FF, under this mode's case analysis.
set report build/flow/reports/place_$mode.rpt
puts "Placed timing in mode $mode"
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
foreach clock {clk axi_clk tap_tck} {
    report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 3 -digits 1 >> $report
}
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1 >> $report
