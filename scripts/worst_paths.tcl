set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
set out $::env(MARGIN_OUT)
file mkdir $out

# LIBRARIES
# One corner a session, as at sign-off, so that the port budgets take this corner's mean clock arrival.
# The SRAM views are typical only and serve every corner.
set memories {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32}
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory $memories {
    read_liberty $::env(MARGIN_VIEWS)/$memory.lib
}

# LAYOUT AND PARASITICS
read_db $::env(MARGIN_DB)
set spef $::env(MARGIN_SPEF)/$corner.spef
read_spef $spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC measures only once the tree is
# marked as built.
set ::clock_tree_built 1
read_sdc constraints/ppu_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The budgets asked for arrivals, and the timer keeps the nets that it reduced for them. A second read
# gives every net its full parasitics again under the final loads, as the sign-off run does.
read_spef $spef

# ANNOTATION
# A driver without parasitics counts only where its net has a load.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set text [read $channel]
close $channel
set loaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports $name]
    }
    set net [get_nets -of_objects $driver]
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
        incr loaded
    }
}
set channel [open $out/annotation.rpt a]
puts $channel "Unannotated drivers with loads: $loaded"
close $channel

# WORST SLACK
report_worst_slack -max -digits 4 > $out/worst.rpt
report_worst_slack -min -digits 4 >> $out/worst.rpt

# WORST PATHS
# Each path group gives its worst endpoints, so the worst of the whole mode are among them.
foreach side {max min} {
    report_checks -path_delay $side -group_path_count $::env(MARGIN_PATHS) -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout input_pin net} \
        -digits 4 > $out/paths_$side.rpt
}
puts "Worst paths: mode $mode, corner $corner, [file tail $spef]"
