source flow/setup.tcl
read_db build/flow/4_place.odb
read_sdc constraints/ppu_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# Every SRAM clock pin sits behind a clock gate of its own. Held back from the tree builder and put back
# after it, the pins hang on gates that the tree took for registers, and the gate and its wire then clock
# each macro about 200 ps after the registers at SS. Left on, each gate's branch is balanced with the
# registers, so macro_pins_after_tree is 0.
set block [ord::get_db_block]
set macro_clocks {}
if {$macro_pins_after_tree} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                lappend macro_clocks $iterm [$iterm getNet]
                $iterm disconnect
            }
        }
    }
}
puts "Macro clock pins held back: [expr {[llength $macro_clocks] / 2}]"

# TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size

foreach {iterm net} $macro_clocks {
    $iterm connect $net
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets now count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/ppu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# AXI CLOCK ROOT DELAY
# The two trees are built apart, while their crossings are timed at one clk period on the same edge. The axi_clk
# root gets delay buffers until its mean insertion at SS is within the allowed gap of that of clk.
# The clk tree is left as built, so its mean is taken once.
set clk_mean [mean_clock_arrival clk ss]
set root_net [[$block findBTerm axi_clk] getNet]
set gap [expr {$clk_mean - [mean_clock_arrival axi_clk ss]}]
puts [format "Clock insertion before the root delay: clk %.1f ps, axi_clk %.1f ps at SS" $clk_mean [expr {$clk_mean - $gap}]]
set delays 0
while {$gap > $axi_root_aim && $delays < 40} {
    set cell $axi_root_buffer
    if {$gap < 2 * $axi_root_aim} {
        set cell $axi_root_fine_buffer
    }
    set port_box [[$block findBTerm axi_clk] getBBox]
    set x [ord::dbu_to_microns [$port_box xMin]]
    set y [expr {[ord::dbu_to_microns [$port_box yMin]] - 3.0 - 0.5 * $delays}]
    insert_buffer -net [$root_net getName] -buffer_cell $cell -location [list $x $y] \
        -buffer_name axi_clk_delay_$delays -net_name axi_clk_delayed_$delays
    incr delays
    estimate_parasitics -placement
    set gap [expr {$clk_mean - [mean_clock_arrival axi_clk ss]}]
}
if {abs($gap) > $axi_root_gap} {
    error [format "axi_clk %.1f ps ahead of clk after %d delay buffers" $gap $delays]
}
detailed_placement

# TIMING REPAIR
# Re-read once more, because the root delay moved the mean arrival that the port budgets count from.
read_sdc constraints/ppu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db build/flow/5_cts.odb
write_def build/flow/5_cts.def

# REPORTS
estimate_parasitics -placement
set reports build/flow/reports
file mkdir $reports
set insertion [open $reports/cts_insertion.rpt w]
puts $insertion "axi_clk root delay buffers $delays"
# Each SRAM clock pin against the mean arrival at the registers of clk.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        error "no clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}
foreach corner {ss ff} {
    set register_mean [mean_clock_arrival clk $corner]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                puts $insertion [format "%s %-40s %7.1f ps after the registers" $corner [string map {\\ {}} $pin] \
                    [expr {[clock_arrival $pin $corner] - $register_mean}]]
            }
        }
    }
}
foreach corner {ss ff} {
    set line [format "%s mean insertion: clk %.1f ps, axi_clk %.1f ps, tap_tck %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] [mean_clock_arrival tap_tck $corner]]
    puts $insertion $line
    puts "Clock insertion: $line"
}
close $insertion
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay min -scenes ff -from [get_clocks clk] -to [get_clocks axi_clk] -group_path_count 5 \
    -digits 1 > $reports/cts_crossing_hold.rpt
report_checks -path_delay min -scenes ff -from [get_clocks axi_clk] -to [get_clocks clk] -group_path_count 5 \
    -digits 1 >> $reports/cts_crossing_hold.rpt
report_checks -path_delay min -scenes ss -from [get_clocks clk] -to [get_clocks axi_clk] -group_path_count 1 \
    -digits 1 >> $reports/cts_crossing_hold.rpt
report_checks -path_delay min -scenes ss -from [get_clocks axi_clk] -to [get_clocks clk] -group_path_count 1 \
    -digits 1 >> $reports/cts_crossing_hold.rpt
source flow/report_stage.tcl
report_stage cts
