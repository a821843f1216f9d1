set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set_thread_count $::env(THREADS)
set work $::env(POWER_DIR)
set views $::env(POWER_VIEWS)
set supply $::env(POWER_SUPPLY)

# LIBRARIES
# SS cells only, and the run-time macro views whose clock energy gives the sheet's power.
set sram_masters {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32}
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $views/$master.lib
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The platform leaves M8 and M9 without resistance, and the grid analysis stops on them. They take M7's
# sheet resistance (0.40 ohm a square at the minimum widths), for want of values of their own.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# BUMPS
# scripts/bump_sources.py writes the feed points of each net's bumps on its M9 straps.
set grid $::env(POWER_GRID)
if {$grid} {
    foreach net_name {VDD VSS} {
        if {![file exists $work/bumps_$net_name.loc]} {
            error "no feed points of $net_name in $work"
        }
    }
}

# CLOCK PORTS
# Their activity comes from the clocks of the mode, never from the dump.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# GROUPS
set group 1
while {[file exists $work/group$group.tsv]} {
    set signals [dict create]
    set table [open $work/group$group.tsv]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] kind name rate
        dict set signals $kind $name $rate
    }
    close $table

    # Registers take the toggle rate of their RTL signal. Those with no counterpart in the dump (scan
    # lockup latches, registers that synthesis renamed) take the mean rate of the matched registers of
    # their own module instance, else the mean of all.
    set register_rates [dict get $signals signal]
    set matched {}
    set unmatched {}
    set scope_sums [dict create]
    set sum 0.0
    foreach inst [all_registers -cells] {
        if {[get_property $inst ref_name] in $sram_masters} continue
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength $outputs] == 0} continue
        regsub {\$_.*$} [string map {\\ {}} [get_full_name $inst]] {} key
        set scope [join [lrange [split $key .] 0 end-1] .]
        if {[dict exists $register_rates $key]} {
            set rate [dict get $register_rates $key]
            lappend matched [list $outputs $rate]
            set sum [expr {$sum + $rate}]
            dict update scope_sums $scope entry {
                if {![info exists entry]} { set entry {0.0 0} }
                set entry [list [expr {[lindex $entry 0] + $rate}] [expr {[lindex $entry 1] + 1}]]
            }
        } else {
            lappend unmatched [list $outputs $scope]
        }
    }
    if {[llength $matched] == 0} {
        error "group $group: no register of the layout has a signal in the dump"
    }
    set mean [expr {$sum / [llength $matched]}]
    foreach entry $matched {
        set_power_activity -pins [lindex $entry 0] -activity [lindex $entry 1] -clock clk
    }
    set left [open $work/unmatched_group$group.txt w]
    foreach entry $unmatched {
        lassign $entry outputs scope
        set rate $mean
        if {[dict exists $scope_sums $scope]} {
            lassign [dict get $scope_sums $scope] scope_sum scope_count
            set rate [expr {$scope_sum / $scope_count}]
        }
        set_power_activity -pins $outputs -activity $rate -clock clk
        puts $left "[get_full_name [lindex $outputs 0]] $rate"
    }
    close $left

    set port_rates [dict get $signals port]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {![dict exists $port_rates $name]} {
            error "group $group: input $name is not in the dump"
        }
        set_power_activity -input_ports $port -activity [dict get $port_rates $name] -clock clk
    }

    dict for {name rate} [dict get $signals pin] {
        set_power_activity -pins [get_pins $name] -activity $rate -clock clk
    }

    # Each clock gate's output, the clock buffers below it and the clock pins that they reach take the
    # gate's rate from the dump. The timer would otherwise clock them on every cycle.
    dict for {name rate} [dict get $signals gate] {
        set frontier [get_pins $name.u_icg/GCLK]
        set_power_activity -pins $frontier -activity $rate -duty 0.5 -clock clk
        while {[llength $frontier]} {
            set next {}
            foreach pin $frontier {
                foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    set_power_activity -pins $load -activity $rate -duty 0.5 -clock clk
                    set inst [get_cells -of_objects $load]
                    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $inst ref_name]]} {
                        set outputs [get_pins -of_objects $inst -filter "direction == output"]
                        set_power_activity -pins $outputs -activity $rate -duty 0.5 -clock clk
                        lappend next {*}$outputs
                    }
                }
            }
            set frontier $next
        }
    }

    # A macro clock pin and the gate output that drives it are set alike, so the gated net and the pin agree.
    dict for {name rate} [dict get $signals clock] {
        set pin [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set_power_activity -pins [concat $pin $driver] -activity $rate -duty 0.5 -clock clk
    }

    # POWER
    set total 0.0
    set macro 0.0
    foreach inst [get_cells *] {
        set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        set total [expr {$total + $watts}]
        if {[get_property $inst ref_name] in $sram_masters} {
            set macro [expr {$macro + $watts}]
        }
    }
    set summary [open $work/power_group$group.tsv w]
    puts $summary "total\t$total"
    puts $summary "macro\t$macro"
    puts $summary "logic\t[expr {$total - $macro}]"
    puts $summary "activity_matched\t[llength $matched]"
    puts $summary "activity_guessed\t[llength $unmatched]"
    puts $summary "register_mean_activity\t$mean"
    close $summary
    puts [format "Group %d: %.2f mW, macros %.2f mW, %d registers from the dump, %d at a mean rate" \
              $group [expr {$total * 1e3}] [expr {$macro * 1e3}] [llength $matched] [llength $unmatched]]

    # IR DROP
    if {!$grid} {
        incr group
        continue
    }
    foreach net_name {VDD VSS} {
        set voltages $work/voltage_group${group}_$net_name.csv
        file delete $voltages
        analyze_power_grid -net $net_name -vsrc $work/bumps_$net_name.loc -voltage_file $voltages
    }
    incr group
}

if {$group == 1} {
    error "no activity table in $work"
}
set done [open $work/analysis.done w]
puts $done [expr {$group - 1}]
close $done
